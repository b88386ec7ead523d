source signoff/checks/load.tcl

# memory powers and the drop limit from the locked limits
set limits [open signoff/pdnp.limits.toml]
set text [read $limits]
close $limits
foreach master $macro_masters {
    if {![regexp -line "^macro_mw\\.$master\\s*=\\s*(\[0-9.\]+)" $text -> power($master)]} {
        error "signoff/pdnp.limits.toml gives no power for $master"
    }
}
if {![regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)} $text -> limit]} { error "signoff/pdnp.limits.toml gives no ir_drop_pct" }

# The platform gives M8 and M9 no resistance, so the drop analysis stops without these values.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[info exists power($master)]} { set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power($master) * 1e-3}] }
}

# The supply is set as the corner's libraries give it, so that the drop counts from a known value.
array set supplies {SS 0.63 FF 0.77}
set supply $supplies($corner)
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# fed over the M9 straps, which are the block's supply pins
set reports build/checks/reports
file mkdir $reports
set tag [string tolower $corner]
report_power > $reports/ir_power_$tag.txt
set failed 0
foreach net {VDD VSS} {
    set csv $reports/ir_${net}_$tag.csv
    file delete $csv
    analyze_power_grid -net $net -source_type STRAPS -voltage_file $csv

    set handle [open $csv]
    set header [gets $handle]
    if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} { error "$csv: unknown header '$header'" }
    set nodes 0
    set worst 0.0
    while {[gets $handle line] >= 0} {
        set fields [split $line ,]
        set voltage [lindex $fields end]
        if {[llength $fields] != 6 || ![string is double -strict $voltage]} { error "$csv: unparsed line '$line'" }
        set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
        if {$drop > $worst} { set worst $drop }
        incr nodes
    }
    close $handle
    if {!$nodes} { error "$csv holds no node" }

    set percent [expr {100.0 * $worst / $supply}]
    puts [format "CHECK %s: %d pins, worst drop %.1f mV" $net $nodes [expr {1000.0 * $worst}]]
    puts [format "FIGURE ir_drop_%s_%s_pct %.2f" [string tolower $net] $tag $percent]
    if {$percent > $limit} {
        puts [format "FAIL static IR drop on %s at %s: %.2f %%, limit %s %%" $net $corner $percent $limit]
        set failed 1
    }
}
exit $failed
