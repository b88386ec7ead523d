source flow/settings.tcl
read_db $build/3_scan_swap.odb
source flow/timing.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]

# detector ends and the active coefficients in their planned places
# The registers of the front end, the ACS and the soft-output unit start spread over their regions, and
# the bank's active copy at the centre of the branch-metric array, which it feeds across about 150 um.
# The memories take the south edge up to about 0.4 of the height in the west and east thirds.
set plan {
    u_frontend {0.00 0.45 0.12 0.92}
    u_acs      {0.72 0.40 0.83 0.85}
    u_sova     {0.83 0.32 1.00 1.00}
    active     {0.36 0.55 0.46 0.80}
}
set counts {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "NONE" || [$inst getGroup] ne "NULL"} continue
    set name [string map {\\ ""} [$inst getName]]
    set unit [lindex [split $name /] 0]
    if {[string match u_bank/active* $name]} { set unit active }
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
