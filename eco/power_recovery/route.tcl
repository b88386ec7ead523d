set corners {SS FF}
source flow/settings.tcl
read_db $build/18_pr_vt.odb
set ::clock_tree_built 1
source flow/scenes.tcl
source eco/llr_limit/touched.tcl

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Threshold swaps keep each footprint, so only the gates are placed again, with every start cell
# still locked. The start cells then take back their 1.1 status.
detailed_placement
check_placement -verbose
set file [open $build/start_status.txt]
set restored 0
while {[gets $file line] >= 0} {
    lassign $line name status
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    $inst setPlacementStatus $status
    incr restored
}
close $file
puts "pr route: $restored start cells restored to their status"

# nets of the new cells routed again: feed, gated clock, enable and its inputs, scan enable
set touched {}
foreach memory {u_loader/u_coef_ram0 u_loader/u_coef_ram1} {
    foreach cell {u_gate u_enable} {
        set inst [$block findInst $memory/u_clock_gate/$cell]
        if {$inst eq "NULL"} { error "pr route: no $cell in $memory" }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
}
set taken [take_up_wires $touched]
puts "pr route: [dict size $touched] nets touched, $taken wires taken up: [dict keys $touched]"
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/pr_route_congestion.rpt
detailed_route -output_drc $reports/pr_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

set antennas [check_antennas -report_file $reports/pr_route_antennas.txt]
if {$antennas} { error "pr route: $antennas antenna violations" }

write_db $build/19_pr_route.odb
write_def $build/19_pr_route.def
