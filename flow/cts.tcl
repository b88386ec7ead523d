set corners {SS FF}
source flow/settings.tcl
read_db $build/6_place_detail.odb
source flow/scenes.tcl

set block [ord::get_db_block]

# memories off the tree
# The tree builder would give the memories a tree of their own, clocked well ahead of the
# registers, so their clock pins are taken off here and hung on the register tree after it.
set memory_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set roots {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        lappend roots [$iterm getNet]
        $iterm disconnect
    }
    set root [lsort -unique $roots]
    if {[llength $root] != 1} { error "cts: the clock pins of [$inst getName] are on [llength $root] nets" }
    lappend memory_pins $inst $root
}

# tree
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    -max_skew 40

# memories onto the register tree
# Each memory gets a buffer of its own, fed from the net that feeds the nearest leaf buffer of
# its clock, so its pins arrive at the level of the registers and load no leaf.
proc leaf_buffers {net} {
    set leaves {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set output [$inst findITerm Y]
            set registers 0
            foreach load [[$output getNet] getITerms] {
                if {[string match SDFH* [[[$load getInst] getMaster] getName]]} { incr registers }
            }
            if {$registers} { lappend leaves $inst } else { lappend queue [$output getNet] }
        }
    }
    return $leaves
}
proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set memory_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
foreach {memory root} $memory_pins {
    set pins [lmap iterm [$memory getITerms] { if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue; set iterm }]
    lassign [[lindex $pins 0] getAvgXY] found x y
    set best ""
    foreach leaf [leaf_buffers $root] {
        lassign [center $leaf] leaf_x leaf_y
        set length [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $length < $shortest} {
            set best $leaf
            set shortest $length
        }
    }
    set name [$memory getName]_clock
    set buffer [odb::dbInst_create $block $memory_buffer ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    foreach pin $pins { $pin connect $net }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "memory %s fed beside leaf %s, %.1f um away" [$memory getName] [$best getName] [expr {$shortest / 1000.0}]]
}
global_connect
detailed_placement

# constraints again with the tree built, so that port budgets count from the mean clock arrival
set ::clock_tree_built 1
read_sdc -mode func $constraints
read_sdc -mode shift $shift_constraints
estimate_parasitics -placement

# setup at the slow corner, hold at both
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source flow/summary.tcl
source flow/clocks.tcl
stage_summary cts
clock_report cts
write_db $build/7_cts.odb
write_def $build/7_cts.def
