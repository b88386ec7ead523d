foreach name {PAIR_NETLIST PAIR_BLOCK_LEF PAIR_DIR} {
    if {![info exists ::env($name)]} {
        puts "FAIL $name is not set"
        exit 1
    }
}
foreach file [list $::env(PAIR_NETLIST) $::env(PAIR_BLOCK_LEF)] {
    if {![file exists $file]} {
        puts "FAIL $file is missing"
        exit 1
    }
}
set out $::env(PAIR_DIR)
file mkdir $out

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(PAIR_BLOCK_LEF)
read_verilog $::env(PAIR_NETLIST)
link_design pdnp_dual_pair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster pdnp]
set block_width [expr {[$master getWidth] / double($dbu)}]
set block_height [expr {[$master getHeight] / double($dbu)}]

# die
# The lower copy stands at the bottom and the upper one above it, both R0, so that the upper copy's
# wr_out pins face the lower one's wr_in pins across the channel. Every origin lies on 0.192 um, the
# common step of the M4 to M7 tracks, so the blocks' pins stay on the parent's tracks. The channel is
# 10 um where the block's height allows it, else the next larger height on that step.
set step 0.192
proc on_step {value} { expr {$::step * ceil($value / $::step - 1e-9)} }
set channel_target 10.0
set margin [on_step 20.0]
set lower_y $margin
set upper_y [on_step [expr {$lower_y + $block_height + $channel_target}]]
set channel [expr {$upper_y - $lower_y - $block_height}]
set die_width [on_step [expr {$margin + $block_width + $margin}]]
set die_height [on_step [expr {$upper_y + $block_height + $margin}]]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 1.08 1.08 [expr {$die_width - 1.08}] [expr {$die_height - 1.08}]]
source $platform/openRoad/make_tracks.tcl

place_macro -macro_name u_lower -location [list $margin $lower_y] -orientation R0 -exact
place_macro -macro_name u_upper -location [list $margin $upper_y] -orientation R0 -exact
foreach name {u_upper u_lower} { [$block findInst $name] setPlacementStatus FIRM }
puts "CHECK parent die [format %.3f $die_width] x [format %.3f $die_height] um, lower copy at y [format %.3f $lower_y],\
upper copy at y [format %.3f $upper_y], channel [format %.3f $channel] um"
if {abs($channel - $channel_target) > 1e-6} {
    puts "CHECK the block is [format %.3f $block_height] um high, so a channel of exactly\
[format %.1f $channel_target] um would put the upper copy off the track step"
}

proc centre_x {iterm} {
    set box [$iterm getBBox]
    expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}
}

# write bus columns
# Each wr_out bit of the upper copy must stand over its wr_in bit of the lower copy, at most one M7
# track apart, so that the bus crosses the channel without turning.
set pitch [expr {[[[ord::get_db_tech] findLayer M7] getPitch] / double($dbu)}]
set bits 0
set off_column 0
set column_offset 0.0
foreach iterm [[$block findInst u_upper] getITerms] {
    if {![regexp {^wr_out\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} continue
    incr bits
    set sink [$block findITerm "u_lower/wr_in\[$bit\]"]
    if {$sink eq "NULL"} {
        puts "FAIL u_lower has no pin wr_in\[$bit\]"
        exit 1
    }
    set offset [expr {abs([centre_x $sink] - [centre_x $iterm])}]
    set column_offset [expr {max($column_offset, $offset)}]
    if {$offset > $pitch + 1e-6} {
        puts "FAIL wr_in\[$bit\] of u_lower lies [format %.3f $offset] um beside wr_out\[$bit\] of u_upper,\
more than one M7 track ([format %.3f $pitch] um)"
        incr off_column
    }
}
if {$bits == 0} {
    puts "FAIL u_upper has no wr_out pin"
    exit 1
}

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

# parent pins
# A port of a north or south block pin is placed on the die edge straight across from it, on the
# pin's own layer. The shared clk_wr and rst_wr_n enter at the west edge level with the channel, so
# that they reach the lower copy's pins through it. The rest follow their block pin's edge.
set shared_y [expr {$lower_y + $block_height + $channel / 2.0}]
place_pin -pin_name clk_wr -layer M4 -location [list 0 $shared_y] -force_to_die_boundary
place_pin -pin_name rst_wr_n -layer M4 -location [list 0 [expr {$shared_y - 0.192}]] -force_to_die_boundary

set west {}
set east {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in {clk_wr rst_wr_n}} continue
    set iterms [[$bterm getNet] getITerms]
    if {[llength $iterms] != 1} {
        puts "FAIL parent port $name reaches [llength $iterms] block pins"
        exit 1
    }
    set iterm [lindex $iterms 0]
    set pin [$iterm getBBox]
    set outline [[$iterm getInst] getBBox]
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    if {[$pin xMin] == [$outline xMin]} {
        lappend west $name
    } elseif {[$pin xMax] == [$outline xMax]} {
        lappend east $name
    } elseif {[$pin yMax] == [$outline yMax]} {
        place_pin -pin_name $name -layer [$layer getName] -location [list [centre_x $iterm] $die_height] -force_to_die_boundary
    } elseif {[$pin yMin] == [$outline yMin]} {
        place_pin -pin_name $name -layer [$layer getName] -location [list [centre_x $iterm] 0] -force_to_die_boundary
    } else {
        puts "FAIL [[$iterm getInst] getName]/[[$iterm getMTerm] getName] lies on no edge of its block"
        exit 1
    }
}
if {[llength $west]} { set_io_pin_constraint -pin_names $west -region left:* }
if {[llength $east]} { set_io_pin_constraint -pin_names $east -region right:* }
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2

# route
set_routing_layers -signal M2-M7
global_route -congestion_report_file $out/congestion.rpt -allow_congestion
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
write_db $out/pdnp_dual_pair.odb
write_def $out/pdnp_dual_pair.def

# extraction
source flow/extraction.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/pdnp_dual_pair.spef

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

puts "CHECK $nets signal nets, $bits bits of the write bus, block power pins left unconnected"
puts "FIGURE pair_nets $nets"
puts "FIGURE pair_router_violations $violations"
puts "FIGURE pair_nets_unrouted $unrouted"
puts "FIGURE pair_wiring_faults $faults"
puts "FIGURE pair_channel_um [format %.3f $channel]"
puts "FIGURE pair_bus_bits_off_column $off_column"
puts "FIGURE pair_bus_column_offset_um [format %.3f $column_offset]"
if {$violations > 0} { puts "FAIL $violations router violations in the pair, listed in $out/route_drc.rpt" }
if {$faults > 0} { puts "FAIL $faults wiring faults in the pair" }
if {$violations > 0 || $unrouted > 0 || $faults > 0 || $off_column > 0 || $nets == 0} { exit 1 }
