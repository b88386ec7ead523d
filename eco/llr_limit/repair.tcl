set corners {SS FF}
source flow/settings.tcl
read_db $build/13_eco_route.odb
set ::clock_tree_built 1
source flow/scenes.tcl
source $build/cones.tcl
source eco/llr_limit/touched.tcl

set block [ord::get_db_block]
set reports $build/reports

# parasitics of the routed wires, the new ones included
source flow/extraction.tcl
set routed_spef $build/13_eco_route.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $routed_spef
read_spef $routed_spef

source flow/summary.tcl
source flow/clocks.tcl
source flow/hold_classes.tcl
stage_summary eco_route
hold_classes eco_route FF 20

# Repair may change the ECO's nets alone. Every other net and every start cell is held, so that
# the rest of the layout keeps its routes and its sign-off timing.
set touched [eco_touched_nets $block $eco_endpoints]
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    lappend held_nets [string map {\\ ""} [$net getName]]
}
set held_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match eco_llr_limit_* $name] || [string match {u_llr_limit\\/*} $name]} continue
    lappend held_cells [string map {\\ ""} $name]
}
set_dont_touch [get_nets $held_nets]
set_dont_touch [get_cells $held_cells]
puts "eco repair: [dict size $touched] nets free, [llength $held_nets] nets and [llength $held_cells] cells held"

# cells as routed; every start cell, taps included, is locked through repair and legalization,
# since repair_design otherwise legalizes the taps beside a new buffer
set before {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set before $name [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[string match eco_llr_limit_* $name] || [string match {u_llr_limit\\/*} $name]} continue
    set status($inst) [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}

# The limit nets cross the die from the register file, so they are buffered for slew and load
# before timing repair. Hold is padded as in the 1.0 post-route stage, and setup by 20 ps, since the
# copied LLR cone runs 15 gates deep and only its own cells can be sized.
set hold_margin 12
global_route -start_incremental
repair_design
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin 20
unset_dont_touch [get_nets $held_nets]
unset_dont_touch [get_cells $held_cells]

# new and resized cells placed
detailed_placement
foreach inst [array names status] { $inst setPlacementStatus $status($inst) }
check_placement -verbose

# wires of every net on a new, resized or moved cell routed again
set rerouted {}
set repaired 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set changed 1
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master x y
        set changed [expr {$master ne [[$inst getMaster] getName] || [list $x $y] ne [$inst getLocation]}]
    }
    if {!$changed} continue
    incr repaired
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set rerouted [$net getName] $net
    }
}
set taken [take_up_wires $rerouted]
puts "eco repair: $repaired cells new, resized or moved, [dict size $rerouted] nets touched, $taken wires taken up"
global_route -end_incremental -congestion_report_file $reports/eco_repair_congestion.rpt
detailed_route -output_drc $reports/eco_repair_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

set antennas [check_antennas -report_file $reports/eco_repair_antennas.txt]
if {$antennas} { error "eco repair: $antennas antenna violations" }

write_db $build/14_eco_repair.odb
write_def $build/14_eco_repair.def
