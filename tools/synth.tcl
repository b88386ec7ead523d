lassign $argv netlist reports threads sdc
set sources [lrange $argv 4 end]
set platform $env(FLOW_HOME)/platforms/asap7

set_thread_count $threads

# slow corner, three thresholds, macros last
set libraries {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        lappend libraries $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}
lappend libraries $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $libraries
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef [list $platform/lef/fakeram_256x64.lef $platform/lef/fakeregfile_64x64.lef]

# flops without a scan twin are barred, and DFFHQN becomes SDFH after the floorplan
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

set_flatten_separator /
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
if {[info exists env(SYNTH_INCLUDES)]} {
    foreach dir $env(SYNTH_INCLUDES) { read_rtl -include $dir }
}
if {[info exists env(SYNTH_PARAMETERS)]} {
    foreach parameter $env(SYNTH_PARAMETERS) { read_rtl -parameter $parameter }
}
read_rtl -top pdnp $sources

# units kept apart only for a count of cells by unit
if {[info exists env(SYNTH_UNITS)]} { set_keep_hierarchy $env(SYNTH_UNITS) }
read_sdc -read_dir /opt/signoff $sdc

synthesize -effort medium -stages [file dirname $netlist]/stages
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_design_area > $reports/synth_area.txt
report_checks -path_count 5 > $reports/synth_paths.txt
write_netlist $netlist
