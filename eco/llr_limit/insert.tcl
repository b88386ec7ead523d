source flow/settings.tcl
read_db $::env(ECO_START)
source $build/cones.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set prefix eco_llr_limit_

# fillers out, every other start cell locked
set fillers 0
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr fillers
    }
}
set start_cells 0
foreach inst [$block getInsts] {
    set status($inst) [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
    incr start_cells
}
puts "eco insert: $fillers fillers removed, $start_cells start cells locked"

# nets of the new logic
proc eco_net {word} {
    global block prefix
    lassign $word kind name pin
    switch $kind {
        net {
            set net [$block findNet $prefix$name]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block $prefix$name] }
            return $net
        }
        pin {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "eco insert: the layout has no instance $name" }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} { error "eco insert: $name/$pin has no net in the layout" }
            return $net
        }
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} { error "eco insert: the layout has no port $name" }
            return [$bterm getNet]
        }
        default { error "eco insert: no tie cell is planned for $word" }
    }
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# gates of the changed cones
set new_cells {}
foreach gate $eco_gates {
    lassign $gate name cell pins
    set master [$db findMaster $cell]
    if {$master eq "NULL"} { error "eco insert: no cell $cell" }
    set inst [odb::dbInst_create $block $master $prefix$name]
    foreach {pin word} $pins { [$inst findITerm $pin] connect [eco_net $word] }
    lappend new_cells $inst
}

# new registers as scan flops under their own names
set new_flops {}
foreach register $eco_registers {
    lassign $register name cell pins
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $cell -> size vt]} { error "eco insert: register $name is a $cell" }
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    foreach {pin word} $pins {
        if {$pin eq "CLK"} continue
        [$inst findITerm $pin] connect [eco_net $word]
    }
    lappend new_cells $inst
    lappend new_flops $inst
}

# changed registers take their new data; the old cones are swept below
set dead_nets {}
foreach endpoint $eco_endpoints {
    lassign $endpoint name pin word
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco insert: the layout has no instance $name" }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [eco_net $word]
    if {$old ne "NULL"} { lappend dead_nets $old }
}

# dead logic: gates whose outputs reach nothing, back along their inputs
proc output_used {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} { return 1 }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst && [$other isInputSignal]} { return 1 }
        }
    }
    return 0
}
set swept 0
set swept_nets 0
set swept_names {}
while {[llength $dead_nets]} {
    set net [lindex $dead_nets 0]
    set dead_nets [lrange $dead_nets 1 end]
    if {[catch {$net getName}]} continue
    if {[llength [$net getBTerms]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        if {![llength [$net getITerms]] && ![$net isSpecial]} {
            odb::dbNet_destroy $net
            incr swept_nets
        }
        continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    if {[output_used $inst]} continue
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net eq "NULL" || [$pin_net isSpecial]} continue
        if {[$iterm isInputSignal]} { lappend inputs $pin_net } else { lappend outputs $pin_net }
    }
    lappend swept_names [$inst getName]
    odb::dbInst_destroy $inst
    incr swept
    foreach output $outputs {
        if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
            odb::dbNet_destroy $output
            incr swept_nets
        }
    }
    lappend dead_nets {*}$inputs
}
set file [open $build/swept.txt w]
puts $file [join [lsort $swept_names] \n]
close $file
puts "eco insert: [llength $eco_gates] gates and [llength $new_flops] flops added, $swept dead gates and $swept_nets nets removed"

# clock domain of a flop, behind the buffers of its tree
proc clock_source {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set name [[$inst getMaster] getName]
        if {[string match ICG* $name]} { return [$inst getName] }
        if {![string match BUF* $name] && ![string match INV* $name]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}
set quarter_gate [string map {/ \\/} u_clkgen/u_icg_qtr/u_gate]
set quarter_flops {}
set sova_flops {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match SDFH* $name] || [lsearch -exact $new_flops $inst] >= 0} continue
    if {[clock_source $inst] eq $quarter_gate} { lappend quarter_flops $inst }
    if {[string match {u_sova\\/llr_data*} [$inst getName]]} { lappend sova_flops $inst }
}
if {![llength $quarter_flops] || ![llength $sova_flops]} { error "eco insert: no clk_qtr flops or LLR registers found" }

# The limit register stands beside the LLR output registers, so that only a short hop is a
# clk_qtr to clk_sym path.
set x 0
set y 0
foreach flop $sova_flops {
    lassign [center $flop] fx fy
    incr x $fx
    incr y $fy
}
set x [expr {$x / [llength $sova_flops]}]
set y [expr {$y / [llength $sova_flops]}]
foreach flop $new_flops {
    $flop setLocation $x $y
    $flop setPlacementStatus PLACED
}

# other new cells at the mean of their placed neighbours, a few rounds
foreach inst $new_cells {
    if {[lsearch -exact $new_flops $inst] < 0} { set position($inst) {} }
}
for {set round 0} {$round < 20} {incr round} {
    foreach inst [array names position] {
        set sx 0
        set sy 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set others [$net getITerms]
            # a net of many pins pulls only through its driver
            if {[llength $others] > 24} {
                set driver [$net getFirstOutput]
                set others [expr {$driver eq "NULL" ? {} : [list $driver]}]
            }
            foreach other $others {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[info exists position($neighbour)]} {
                    if {$position($neighbour) eq ""} continue
                    lassign $position($neighbour) nx ny
                } else {
                    lassign [center $neighbour] nx ny
                }
                incr sx $nx
                incr sy $ny
                incr count
            }
        }
        if {$count} { set position($inst) [list [expr {$sx / $count}] [expr {$sy / $count}]] }
    }
}
foreach inst [array names position] {
    if {$position($inst) eq ""} { error "eco insert: [$inst getName] has no placed neighbour" }
    $inst setLocation {*}$position($inst)
    $inst setPlacementStatus PLACED
}

# new flops join the nearest clk_qtr leaf and scan_en branch
proc nearest {inst candidates} {
    lassign [center $inst] x y
    set best ""
    set best_distance 0
    foreach candidate $candidates {
        lassign [center $candidate] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}
foreach flop $new_flops {
    lassign [nearest $flop $quarter_flops] leaf distance
    [$flop findITerm CLK] connect [[$leaf findITerm CLK] getNet]
    [$flop findITerm SE] connect [[$leaf findITerm SE] getNet]
    puts [format "eco insert: %s clocked with %s, %.1f um away" [$flop getName] [$leaf getName] [expr {$distance / 1000.0}]]
}

# The new flops form a run of their own inside a clk_qtr segment, between the nearest pair of
# clk_qtr flops that one wire joins.
set links {}
foreach flop $quarter_flops {
    set net [[$flop findITerm SI] getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$driver getMTerm] eq "NULL" || [[$driver getMTerm] getName] ne "QN"} continue
    if {[lsearch -exact $quarter_flops [$driver getInst]] < 0} continue
    lappend links $flop
}
lassign [nearest [lindex $new_flops 0] $links] next distance
set join_net [[$next findITerm SI] getNet]
set previous [[$join_net getFirstOutput] getInst]
[$next findITerm SI] disconnect
set chain_net $join_net
foreach flop $new_flops {
    [$flop findITerm SI] connect $chain_net
    set chain_net [[$flop findITerm QN] getNet]
}
[$next findITerm SI] connect $chain_net
puts "eco insert: scan run of [llength $new_flops] flops between [$previous getName] and [$next getName]"

# legal sites for the new cells alone
detailed_placement
foreach inst [$block getInsts] {
    if {[info exists status($inst)]} { $inst setPlacementStatus $status($inst) }
}
check_placement -verbose

foreach inst $new_cells {
    if {[$inst getPlacementStatus] ne "PLACED"} { error "eco insert: [$inst getName] is not placed" }
}
global_connect
write_db $build/12_eco_insert.odb
write_def $build/12_eco_insert.def
