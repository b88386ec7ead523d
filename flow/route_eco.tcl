set corners {SS FF}
source flow/settings.tcl
read_db $build/9_route_detail.odb
set ::clock_tree_built 1
source flow/scenes.tcl

set block [ord::get_db_block]
set reports $build/reports

# parasitics of the routed wires
source flow/extraction.tcl
set routed_spef $build/10_route_eco_routed.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $routed_spef
read_spef $routed_spef

source flow/summary.tcl
source flow/clocks.tcl
source flow/hold_classes.tcl
stage_summary route_eco_before
hold_classes route_eco_before FF 20

# cells as routed
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# repair
# Detailed routing took about 5 ps of hold from the margin kept at global route, so the ends
# are padded to 12 ps here to leave about 10 ps after the changed nets are routed again.
# The memories' hold times come from typical-only views; none of their pins is among the
# worst ends, so they share the margin of the registers.
set hold_margin 12
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin 0

# new and resized cells placed, the rest held where they are routed
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master x y
        if {$master eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
            continue
        }
    }
    lappend moved $inst
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

# wires of every net on a new, resized or moved cell routed again
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set changed 1
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master x y
        set changed [expr {$master ne [[$inst getMaster] getName] || [list $x $y] ne [$inst getLocation]}]
    }
    if {!$changed} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
set rewired 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rewired
    }
}
puts [format "route_eco: %d cells new, resized or moved, %d nets touched, %d wires taken up" \
    [llength $moved] [dict size $touched] $rewired]
global_route -end_incremental -congestion_report_file $reports/route_eco_congestion.rpt
detailed_route -output_drc $reports/route_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

set antennas [check_antennas -report_file $reports/route_eco_antennas.txt]
if {$antennas} { error "route_eco: $antennas antenna violations" }

write_db $build/10_route_eco.odb
write_def $build/10_route_eco.def

# timing after the new routes
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $routed_spef
read_spef $routed_spef
stage_summary route_eco
clock_report route_eco
hold_classes route_eco FF 20
