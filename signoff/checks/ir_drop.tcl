source signoff/checks/load.tcl

# memory powers and the drop limit from the locked limits
set limits_file [expr {[info exists ::env(CHECK_LIMITS)] ? $::env(CHECK_LIMITS) : "signoff/pdnp.limits.toml"}]
set limits [open $limits_file]
set text [read $limits]
close $limits
foreach master $macro_masters {
    if {![regexp -line "^macro_mw\\.$master\\s*=\\s*(\[0-9.\]+)" $text -> power($master)]} {
        error "$limits_file gives no power for $master"
    }
}
if {![regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)} $text -> limit]} { error "$limits_file gives no ir_drop_pct" }

# The platform gives M8 and M9 no resistance, and the drop analysis stops without one. They take
# the sheet resistance of M7, 0.401 ohm a square (setRC.tcl's 12.53 ohm/um at the 32 nm width),
# which is also the value that the sign-off's drop analysis uses on M8 and M9 for this kit.
foreach layer {M8 M9} { [[ord::get_db_tech] findLayer $layer] setResistance 0.401 }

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
# The drop is found once without activity and once with the workload's activity from a
# simulation of the same netlist, which is the figure that the limit applies to.
set reports [expr {[info exists ::env(CHECK_REPORTS)] ? $::env(CHECK_REPORTS) : "build/checks/reports"}]
file mkdir $reports
set tag [string tolower $corner]
set activity $::env(CHECK_ACTIVITY)
if {![file exists $activity]} { error "no activity file $activity" }

proc drop {net label} {
    global reports tag supply
    set csv $reports/ir_${net}_${tag}_$label.csv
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
    puts [format "CHECK %s %s: %d pins, worst drop %.1f mV" $net $label $nodes [expr {1000.0 * $worst}]]
    return [expr {100.0 * $worst / $supply}]
}

proc total_power {file} {
    report_power > $file
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
        error "$file: no Total line"
    }
    return $total
}

# without activity, as a second figure
set total [total_power $reports/ir_power_${tag}_vectorless.txt]
puts [format "CHECK power without activity %.2f mW by the libraries" [expr {1000.0 * $total}]]
foreach net {VDD VSS} {
    puts [format "FIGURE ir_drop_%s_%s_vectorless_pct %.2f" [string tolower $net] $tag [drop $net vectorless]]
}

# the workload
# The layout netlist is flat, and the activity file names its nets below the bench's instance of
# the block. Each net's toggle count and high time go to every pin on the net.
proc read_activity {file scope} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp {\(DURATION\s+(\d+)\)} $text -> duration] || !$duration} { error "$file: no duration" }
    if {![regexp {\(TIMESCALE\s+1\s+ps\)} $text]} { error "$file: time scale is not 1 ps" }
    set start [string first "(INSTANCE [lindex $scope end]" $text]
    if {$start < 0} { error "$file: no instance [lindex $scope end]" }
    # cycles of clk_sym as the constraints give its period, in ps as the activity file's time scale
    set period [get_property [get_clocks clk_sym] period]
    if {!($period > 100.0 && $period < 10000.0)} { error "clk_sym period $period is not in ps" }
    set periods [expr {$duration / $period}]
    set nets 0
    set unmatched 0
    # only the nets of the block itself, not those inside the memories' models
    set depth 0
    foreach line [split [string range $text $start end] \n] {
        set line [string trim $line]
        if {[string match "(INSTANCE *" $line] || $line eq "(NET"} {
            incr depth
            continue
        }
        if {$line eq ")" && [incr depth -1] <= 0} break
        if {$depth != 2} continue
        if {![regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX \d+\) \(TC (\d+)\)\)$} $line -> name low high toggles]} continue
        incr nets
        set net [get_nets -quiet $name]
        if {$net eq ""} {
            if {[incr unmatched] <= 5} { puts "CHECK no net $name in the layout netlist" }
            continue
        }
        set pins [get_pins -quiet -of_objects $net]
        if {![llength $pins]} continue
        set duty [expr {$low + $high ? double($high) / ($low + $high) : 0.5}]
        set_power_activity -pins $pins -activity [expr {$toggles / $periods}] -duty $duty -clock clk_sym
    }
    puts [format "CHECK activity of %d nets over %.0f clk_sym cycles of %.0f ps, %d not in the layout netlist" $nets $periods $period $unmatched]
    if {$nets < 1000 || $unmatched > 0.01 * $nets} { error "$file: $unmatched of $nets nets not found" }
}
read_activity $activity {pdnp_tb dut}
set total [total_power $reports/ir_power_${tag}_workload.txt]
puts [format "CHECK power with the workload %.2f mW by the libraries" [expr {1000.0 * $total}]]
puts [format "FIGURE power_%s_mw %.2f" $tag [expr {1000.0 * $total}]]
set failed 0
foreach net {VDD VSS} {
    set percent [drop $net workload]
    puts [format "FIGURE ir_drop_%s_%s_pct %.2f" [string tolower $net] $tag $percent]
    if {$percent > $limit} {
        puts [format "FAIL static IR drop on %s at %s: %.2f %%, limit %s %%" $net $corner $percent $limit]
        set failed 1
    }
}
exit $failed
