set corners {SS FF}
source flow/settings.tcl
read_db $build/10_route_eco.odb
set ::clock_tree_built 1
source flow/scenes.tcl

# Swaps keep every wire, so the parasitics of the routed block hold throughout.
read_spef $build/10_route_eco_routed.spef

set db [ord::get_db]
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# The margin is that of release 1.2's recovery. On each layout the flow's extracted SS slack is compared
# with the sign-off's, endpoint by endpoint, to confirm that it covers the difference.
set margin 5.0
set steps {150 80 50 30 20 12 6}
set next_vt {SL L L R}

# cells of the port paths: inputs to their first registers, last registers to outputs. Both modes
# hold scan_en by case analysis, so it has no timed path, but its buffers and inverters keep their drive.
set clock_ports {clk_sym clk_wr clk_ring scan_en}
set port_cells {}
set queue {}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] in $clock_ports || [$bterm getNet] eq "NULL" || [[$bterm getNet] isSpecial]} continue
    if {[$bterm getIoType] ni {INPUT OUTPUT}} continue
    lappend queue [list [$bterm getIoType] [$bterm getNet]]
}
while {[llength $queue]} {
    lassign [lindex $queue end] direction net
    set queue [lrange $queue 0 end-1]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$direction eq "INPUT" && ![$iterm isInputSignal]} continue
        if {$direction eq "OUTPUT" && ![$iterm isOutputSignal]} continue
        if {[dict exists $port_cells $inst] || [[$inst getMaster] isBlock]} continue
        dict set port_cells $inst 1
        if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$inst getMaster] getName]]} continue
        foreach other [$inst getITerms] {
            set other_net [$other getNet]
            if {$other_net eq "NULL" || [$other_net isSpecial]} continue
            if {$direction eq "INPUT" && [$other isOutputSignal]} { lappend queue [list INPUT $other_net] }
            if {$direction eq "OUTPUT" && [$other isInputSignal]} { lappend queue [list OUTPUT $other_net] }
        }
    }
}

set nets [list [[$block findBTerm scan_en] getNet]]
for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        dict set port_cells $inst 1
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
    }
}

# candidates: every SLVT and LVT standard cell outside the clock tree and off the port paths
set candidates {}
set skipped [dict create clock 0 port 0 synchronizer 0 kept 0 other 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    if {[$master getType] ne "CORE" || ![regexp {^(.*_ASAP7_75t_)(SL|L)$} $cell -> stem vt]} continue
    if {[$inst isDoNotTouch]} { dict incr skipped kept; continue }
    if {[string match ICG* $cell] || [string match TIE* $cell]} { dict incr skipped clock; continue }
    set clock_driver 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock_driver 1 }
    }
    if {$clock_driver} { dict incr skipped clock; continue }
    if {[dict exists $port_cells $inst]} { dict incr skipped port; continue }
    if {[string match {*u_sync*} [$inst getName]]} { dict incr skipped synchronizer; continue }
    set twin [$db findMaster $stem[dict get $next_vt $vt]]
    if {$twin eq "NULL"} { dict incr skipped other; continue }
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { lappend outputs [get_pins [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]] }
    }
    dict set candidates $inst [list $master $twin $outputs]
}
puts "recover: [dict size $candidates] candidates, skipped $skipped"

proc cell_slack {inst} {
    global candidates
    set worst 1e9
    foreach pin [lindex [dict get $candidates $inst] 2] {
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc worst_setup {} { sta::time_sta_ui [sta::worst_slack_cmd max] }
proc worst_hold {} { sta::time_sta_ui [sta::worst_slack_cmd min] }

set names {}
dict for {inst entry} $candidates { dict set names [string map {\\ ""} [$inst getName]] $inst }
set before_setup [worst_setup]
set before_hold [worst_hold]
puts [format "recover: before, setup %.1f ps, hold %.1f ps" $before_setup $before_hold]

proc side_swaps {path round} {
    global swapped names
    set found {}
    foreach pin [$path pins] {
        set net [$pin net]
        if {$net eq "NULL"} continue
        foreach other [get_pins -quiet -of_objects $net] {
            set name [get_full_name [$other instance]]
            if {![dict exists $names $name]} continue
            set inst [dict get $names $name]
            if {[dict exists $swapped $inst] && [string match $round [dict get $swapped $inst]]} { lappend found [list 0 $inst] }
        }
    }
    return $found
}

# Rounds, SLVT cells first since they give most: swap where the cell's slack exceeds the margin by
# the round's step, then on every path that fell below the margin undo the round's swaps, or the
# earlier ones of the same threshold where the round has none on it. LVT flops stay, since their
# clock pins load the frozen tree and the SLVT swaps would pay for the skew.
set swapped {}
set retired {}
foreach from_vt {SL L} {
    foreach step $steps {
        set batch {}
        dict for {inst entry} $candidates {
            if {[dict exists $swapped $inst] || [dict exists $retired $inst]} continue
            if {![string match *_$from_vt [[lindex $entry 0] getName]]} continue
            if {$from_vt eq "L" && [regexp {^(DFF|SDF)} [[lindex $entry 0] getName]]} continue
            if {[cell_slack $inst] >= $margin + $step} { lappend batch $inst }
        }
        set round "$from_vt$step"
        foreach inst $batch {
            if {![$inst swapMaster [lindex [dict get $candidates $inst] 1]]} { error "recover: [$inst getName] did not swap" }
            dict set swapped $inst $round
        }
        set undone 0
        for {set pass 0} {$pass < 80} {incr pass} {
            set reverted 0
            foreach path_end [find_timing_paths -path_delay max -slack_max [expr {$margin - 0.001}] -group_path_count 100000 -endpoint_path_count 1] {
                set current {}
                set earlier {}
                set previous ""
                foreach pin [[$path_end path] pins] {
                    set name [get_full_name [$pin instance]]
                    set arrival [get_property $pin arrival_max]
                    if {[dict exists $names $name] && [dict exists $swapped [dict get $names $name]] && $previous ne ""} {
                        set inst [dict get $names $name]
                        set delay [expr {$arrival - $previous}]
                        if {[dict get $swapped $inst] eq $round} { lappend current [list $delay $inst] } else { lappend earlier [list $delay $inst] }
                    }
                    set previous $arrival
                }
                # The slowest swap of the round on the path goes back first. A path with none of them
                # lost its slack to the round's swaps that load it, which go back together.
                set choice [lrange [lsort -real -decreasing -index 0 $current] 0 0]
                if {![llength $choice]} { set choice [side_swaps [$path_end path] $round] }
                if {![llength $choice] && [llength $earlier]} { set choice [lrange [lsort -real -decreasing -index 0 $earlier] 0 0] }
                if {[llength $choice] && ![string match $from_vt* [dict get $swapped [lindex $choice 0 1]]]} continue
                foreach item $choice {
                    set inst [lindex $item 1]
                    if {![dict exists $swapped $inst]} continue
                    $inst swapMaster [lindex [dict get $candidates $inst] 0]
                    dict unset swapped $inst
                    dict set retired $inst 1
                    incr reverted
                }
            }
            if {!$reverted} break
            incr undone $reverted
        }
        puts [format "recover: %s to higher Vt, step %3d ps, %5d swapped, %4d undone in %d passes, setup %.1f ps, total %d" \
            $from_vt $step [llength $batch] $undone $pass [worst_setup] [dict size $swapped]]
    }
}

# paths still below the margin give back their slowest swap of any round
set undone 0
for {set pass 0} {$pass < 40} {incr pass} {
    set reverted 0
    foreach path_end [find_timing_paths -path_delay max -slack_max [expr {$margin - 0.001}] -group_path_count 100000 -endpoint_path_count 1] {
        set found {}
        set previous ""
        foreach pin [[$path_end path] pins] {
            set name [get_full_name [$pin instance]]
            set arrival [get_property $pin arrival_max]
            if {[dict exists $names $name] && [dict exists $swapped [dict get $names $name]] && $previous ne ""} {
                lappend found [list [expr {$arrival - $previous}] [dict get $names $name]]
            }
            set previous $arrival
        }
        set choice [lrange [lsort -real -decreasing -index 0 $found] 0 0]
        if {![llength $choice]} { set choice [side_swaps [$path_end path] *] }
        foreach item $choice {
            set inst [lindex $item 1]
            if {![dict exists $swapped $inst]} continue
            $inst swapMaster [lindex [dict get $candidates $inst] 0]
            dict unset swapped $inst
            incr reverted
        }
    }
    if {!$reverted} break
    incr undone $reverted
}
puts [format "recover: %d swaps undone in %d passes for the margin, setup %.1f ps" $undone $pass [worst_setup]]

# slew and load limits: undo a swapped driver of any net over them
with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
set electrical 0
foreach line [split $text \n] {
    if {![string match *VIOLATED* $line]} continue
    set pin [get_pins -quiet [lindex $line 0]]
    if {$pin eq ""} continue
    set name [get_full_name [$pin instance]]
    if {[dict exists $names $name] && [dict exists $swapped [dict get $names $name]]} {
        set inst [dict get $names $name]
        $inst swapMaster [lindex [dict get $candidates $inst] 0]
        dict unset swapped $inst
        incr electrical
    }
}
puts "recover: $electrical swaps undone for slew or load"

# swaps by class, for the run record and the gain estimate
set file [open $reports/recover_swaps.txt w]
set classes {}
dict for {inst step} $swapped {
    set from [[lindex [dict get $candidates $inst] 0] getName]
    set to [[$inst getMaster] getName]
    puts $file "[string map {\\ ""} [$inst getName]] $to $from"
    dict incr classes [regsub {^.*_} $from {}]_to_[regsub {^.*_} $to {}]
}
close $file
puts "recover: swaps $classes"
puts [format "recover: after, setup %.1f ps, hold %.1f ps" [worst_setup] [worst_hold]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/recover_electrical.txt

write_db $build/10_recover.odb
write_def $build/10_recover.def

source flow/summary.tcl
source flow/clocks.tcl
source flow/hold_classes.tcl
stage_summary recover
hold_classes recover FF 20
