source flow/settings.tcl
read_db $build/5_scan_stitch.odb
source flow/timing.tcl

# port buffers
# Every switching port must meet a buffer. Each new buffer joins the fence of the registers that it
# serves, so that the port registers stay beside their pins.
buffer_ports
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]] || [$buffer getGroup] ne "NULL"} continue
    set groups {}
    foreach iterm [$buffer getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        if {[$iterm getNet] eq $net || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
            if {[$other getInst] ne $buffer} { lappend groups [[$other getInst] getGroup] }
        }
    }
    set groups [lsort -unique $groups]
    if {[llength $groups] == 1 && $groups ne "NULL"} { $groups addInst $buffer }
}

# electrical repair, then setup at the slow corner
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# reports
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/place_paths.txt
report_checks -path_delay max -group_path_count 1 -format end > $reports/place_groups.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_design_area > $reports/place_area.txt

set block [ord::get_db_block]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}
set figures [list "cells $cells" \
    [format "slvt_share %.3f" [expr {double($slvt) / $cells}]] \
    [format "wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
    [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]]
set summary [open $reports/place_summary.txt w]
puts $summary [join $figures \n]
close $summary
puts [join $figures \n]

write_db $build/6_place_detail.odb
write_def $build/6_place_detail.def
