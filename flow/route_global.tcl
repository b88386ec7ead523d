set corners {SS FF}
source flow/settings.tcl
read_db $build/7_cts.odb
set ::clock_tree_built 1
source flow/scenes.tcl

# the signal layers lose a share of their tracks to the supply straps and to pin access
set_global_routing_layer_adjustment M2-M7 0.25
set reports $build/reports
global_route -verbose -congestion_report_file $reports/route_global_congestion.rpt

# repair on the routes' parasitics
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_global_congestion_repaired.rpt
check_placement -verbose

# The kit has no antenna rules, so this only confirms that nothing is found.
set antennas [check_antennas -report_file $reports/route_global_antennas.txt]
if {$antennas} { error "route_global: $antennas antenna violations" }

estimate_parasitics -global_routing
source flow/summary.tcl
source flow/clocks.tcl
stage_summary route_global
clock_report route_global
write_db $build/8_route_global.odb
write_def $build/8_route_global.def
