set corners {SS FF}
source flow/settings.tcl
read_db $build/12_eco_insert.odb
set ::clock_tree_built 1
source flow/scenes.tcl
source $build/cones.tcl
source eco/llr_limit/touched.tcl

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# first routes of the new and reconnected nets, so that repair works on extracted wires
set touched [eco_touched_nets $block $eco_endpoints]
set taken [take_up_wires $touched]
puts "eco route: [dict size $touched] nets touched, $taken wires taken up"
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/eco_route_congestion.rpt
detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

write_db $build/13_eco_route.odb
write_def $build/13_eco_route.def
