source flow/settings.tcl
read_db $build/3_scan_swap.odb
source flow/timing.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]

# detector ends in their planned places
# Without a start the placer mirrored the die, with the front end in the east and the soft-output
# unit in the west. The registers of the front end, the ACS and the soft-output unit therefore start
# spread over their regions, the rest starts among them, and the placer is then free. Seeding the
# other units as well cost 15% more wire for no gain in slack.
set plan {
    u_frontend {0.00 0.55 0.20 0.90}
    u_acs      {0.72 0.45 0.84 0.80}
    u_sova     {0.82 0.45 1.00 1.00}
}
set counts {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "NONE" || [$inst getGroup] ne "NULL"} continue
    set unit [lindex [split [string map {\\ ""} [$inst getName]] /] 0]
    if {![dict exists $plan $unit]} continue
    lassign [dict get $plan $unit] left bottom right top
    # a fixed scatter keeps runs repeatable
    dict incr counts $unit
    set index [dict get $counts $unit]
    set u [expr {fmod($index * 0.6180339887, 1.0)}]
    set v [expr {fmod($index * 0.7548776662, 1.0)}]
    set x [expr {$core_left + ($left + $u * ($right - $left)) * $core_width}]
    set y [expr {$core_bottom + ($bottom + $v * ($top - $bottom)) * $core_height}]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}
puts "placement start: $counts"

global_placement -incremental -timing_driven -density 0.62

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $build/4_place_global.odb
write_def $build/4_place_global.def
