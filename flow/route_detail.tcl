set corners {SS FF}
source flow/settings.tcl
read_db $build/8_route_global.odb
set ::clock_tree_built 1
source flow/scenes.tcl

set reports $build/reports
detailed_route -output_drc $reports/route_detail_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

set antennas [check_antennas -report_file $reports/route_detail_antennas.txt]
if {$antennas} { error "route_detail: $antennas antenna violations" }

write_db $build/9_route_detail.odb
write_def $build/9_route_detail.def
