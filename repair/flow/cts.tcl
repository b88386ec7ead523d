set corners {SS FF}
source flow/settings.tcl
read_db $build/6_place_detail.odb
source flow/scenes.tcl

set block [ord::get_db_block]

# memories off the tree
# The tree builder would give the memories a tree of their own, clocked well ahead of the
# registers, so their clock pins are taken off here and hung on the register tree after it.
# A memory whose clock net is driven by its own clock gate, with no other sink, keeps the gate as
# its clock driver: the gate's clock input is taken off instead, and fed beside a leaf after the tree.
set memory_pins {}
set memory_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set roots {}
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        lappend roots [$iterm getNet]
        lappend pins $iterm
    }
    set root [lsort -unique $roots]
    if {[llength $root] != 1} { error "cts: the clock pins of [$inst getName] are on [llength $root] nets" }
    set driver [$root getFirstOutput]
    set others [lmap iterm [$root getITerms] { if {[$iterm getInst] eq $inst || $iterm eq $driver} continue; set iterm }]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]] && ![llength $others]} {
        set gate [$driver getInst]
        set input [$gate findITerm CLK]
        lappend memory_gates $inst $gate [$input getNet]
        $input disconnect
        puts "cts: [$inst getName] keeps its clock gate [$gate getName] as its clock driver"
        continue
    }
    foreach iterm $pins { $iterm disconnect }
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
# gated memories onto the register tree
# Each gate's clock input is fed from the net that feeds the nearest leaf buffer of its clock, and the
# gate stands at the memory's clock pin. Its cell is then chosen by the clock arrival at the memory's
# pin against that at the registers of the same leaf, at SS and FF.
set gate_trials {}
foreach {memory gate root} $memory_gates {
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
    if {$best eq ""} { error "cts: no leaf buffer on [$root getName] for [$gate getName]" }
    [$gate findITerm CLK] connect [[$best findITerm A] getNet]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    # a register on the same leaf, for the comparison
    set register ""
    foreach load [[[$best findITerm Y] getNet] getITerms] {
        if {[string match SDFH* [[[$load getInst] getMaster] getName]]} { set register [$load getInst]; break }
    }
    lappend gate_trials $memory $gate $register
    puts [format "memory %s clocked by its gate %s, fed beside leaf %s, %.1f um away" [$memory getName] [$gate getName] \
        [$best getName] [expr {$shortest / 1000.0}]]
}
global_connect
detailed_placement

global_connect
detailed_placement

# constraints again with the tree built, so that port budgets count from the mean clock arrival
set ::clock_tree_built 1
read_sdc -mode func $constraints
read_sdc -mode shift $shift_constraints
estimate_parasitics -placement

# the gates' cell: the candidate whose memory pin arrives closest to the registers of its leaf, the
# worse of SS and FF counting
proc clock_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 [get_pins $pin] }
    if {![regexp {\(clk_qtr \^\) r ([-0-9.]+):([-0-9.]+)} $text all early late]} { error "cts: no clk_qtr arrival at $pin" }
    expr {($early + $late) / 2.0}
}
set choices [open $build/reports/cts_gate_choice.txt w]
foreach {memory gate register} $gate_trials {
    set pin "[$memory getName]/[lindex [lmap iterm [$memory getITerms] { if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue; [$iterm getMTerm] getName }] 0]"
    set best ""
    foreach vt {R L SL} {
        foreach size {x5 x5p33DC x6p67DC x8DC} {
            set cell ICG${size}_ASAP7_75t_$vt
            $gate swapMaster [[ord::get_db] findMaster $cell]
            estimate_parasitics -placement
            set worst 0
            set line [format "%-26s %-22s" [string map {\\ ""} [$memory getName]] $cell]
            foreach scene {func_SS func_FF} {
                set gap [expr {[clock_arrival $pin $scene] - [clock_arrival [$register getName]/CLK $scene]}]
                append line [format " %s %+7.1f ps" $scene $gap]
                if {abs($gap) > abs($worst)} { set worst $gap }
            }
            puts $choices $line
            if {$best eq "" || abs($worst) < abs([lindex $best 1])} { set best [list $cell $worst] }
        }
    }
    $gate swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    puts $choices [format "%-26s chosen %s, %+.1f ps at the worse corner" [string map {\\ ""} [$memory getName]] {*}$best]
}
close $choices
detailed_placement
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
