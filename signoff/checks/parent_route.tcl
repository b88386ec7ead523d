foreach name {CHECK_PARENT_NETLIST CHECK_BLOCK_LEF CHECK_PARENT_DIR} {
    if {![info exists ::env($name)]} {
        puts "FAIL $name is not set"
        exit 1
    }
}
foreach file [list $::env(CHECK_PARENT_NETLIST) $::env(CHECK_BLOCK_LEF)] {
    if {![file exists $file]} {
        puts "FAIL $file is missing"
        exit 1
    }
}
set out $::env(CHECK_PARENT_DIR)
file mkdir $out

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(CHECK_BLOCK_LEF)
read_verilog $::env(CHECK_PARENT_NETLIST)
link_design pdnp_pair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster pdnp]
set block_width [expr {[$master getWidth] / double($dbu)}]
set block_height [expr {[$master getHeight] / double($dbu)}]

# die
# Both copies stand side by side, the LLR edge of the first facing the sample edge of the second. Their
# origins lie on 0.192 um, the common step of the M4 to M7 tracks, so the block's pins stay on the
# parent's tracks.
set step 0.192
proc on_step {value} { expr {$::step * ceil($value / $::step - 1e-9)} }
set margin [on_step 20.0]
set second [on_step [expr {$margin + $block_width + 20.0}]]
set die_width [on_step [expr {$second + $block_width + $margin}]]
set die_height [on_step [expr {$margin + $block_height + $margin}]]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 1.08 1.08 [expr {$die_width - 1.08}] [expr {$die_height - 1.08}]]
source $platform/openRoad/make_tracks.tcl

place_macro -macro_name u_actuator0 -location [list $margin $margin] -orientation R0 -exact
place_macro -macro_name u_actuator1 -location [list $second $margin] -orientation R0 -exact
foreach name {u_actuator0 u_actuator1} { [$block findInst $name] setPlacementStatus FIRM }

# node number ties, each a few microns west of the pin it drives
foreach inst [$block getInsts] {
    if {![regexp {^u_tie_(\w+)_(\d+)$} [$inst getName] -> owner bit]} continue
    set iterm [$block findITerm "u_$owner/ring_node_id\[$bit\]"]
    if {$iterm eq "NULL"} {
        puts "FAIL u_$owner has no pin ring_node_id\[$bit\]"
        exit 1
    }
    set box [$iterm getBBox]
    set x [expr {[$box xMin] - round((2.0 + 0.6 * $bit) * $dbu)}]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus PLACED
}
detailed_placement
check_placement

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2
puts "CHECK parent die [format %.3f $die_width] x [format %.3f $die_height] um, copies at x [format %.3f $margin] and [format %.3f $second] um"

# route
set_routing_layers -signal M2-M7
global_route -congestion_report_file $out/congestion.rpt -allow_congestion
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
write_db $out/pdnp_pair.odb
write_def $out/pdnp_pair.def

# figures
if {![file exists $out/route_drc.rpt]} {
    puts "FAIL the router wrote no violation report"
    exit 1
}
set report [open $out/route_drc.rpt]
set violations [llength [regexp -all -inline -line {^\s*violation type:} [read $report]]]
close $report

set unrouted 0
set nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr nets
    if {[$net getWire] eq "NULL"} {
        puts "FAIL net [$net getName] has no wire"
        incr unrouted
    }
}
set faults [check_wiring]

puts "CHECK $nets signal nets, block power pins left unconnected"
puts "FIGURE parent_nets $nets"
puts "FIGURE parent_router_violations $violations"
puts "FIGURE parent_nets_unrouted $unrouted"
puts "FIGURE parent_wiring_faults $faults"
if {$violations > 0} { puts "FAIL $violations router violations in the parent, listed in $out/route_drc.rpt" }
if {$faults > 0} { puts "FAIL $faults wiring faults in the parent" }
if {$violations > 0 || $unrouted > 0 || $faults > 0 || $nets == 0} { exit 1 }
