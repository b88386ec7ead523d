set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
set constraints constraints/pdnp_func.sdc
set shift_constraints constraints/pdnp_shift.sdc
set macro_masters {fakeram_256x64 fakeregfile_64x64}

set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} { lappend lef_files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro $macro_masters { lappend lef_files $platform/lef/$macro.lef }

# libraries by corner, the memories' typical views in both
foreach corner {SS FF} {
    set libraries($corner) {}
    foreach vt {LVT RVT SLVT} {
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                       SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
            lappend libraries($corner) $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
        }
    }
    foreach macro $macro_masters { lappend libraries($corner) $platform/lib/NLDM/$macro.lib }
}

# Placement times at the slow corner alone. From the clock tree on, a script sets corners to
# SS and FF before it sources this file, and flow/scenes.tcl gives each mode and corner a scene.
if {![info exists corners]} { set corners SS }
set loaded {}
foreach corner $corners {
    foreach lib $libraries($corner) {
        if {$lib in $loaded} continue
        read_liberty $lib
        lappend loaded $lib
    }
}

# cells
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDFL* DFFHQN*}

# signals on M2 to M7, the supply alone on M8 and M9
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5
set bus_pin_layer M7
