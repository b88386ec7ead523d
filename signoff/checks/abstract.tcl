foreach name {CHECK_CORNER CHECK_DATABASE CHECK_SPEF CHECK_POINTS CHECK_ARCS} {
    if {![info exists ::env($name)]} {
        puts "FAIL $name is not set"
        exit 1
    }
}
foreach file [list $::env(CHECK_DATABASE) $::env(CHECK_SPEF) $::env(CHECK_POINTS)] {
    if {![file exists $file]} {
        puts "FAIL $file is missing"
        exit 1
    }
}

set corners $::env(CHECK_CORNER)
source flow/settings.tcl
read_db $::env(CHECK_DATABASE)
read_spef $::env(CHECK_SPEF)

# functional constraints without the port driver, as the timing views were written
set source [open $constraints]
set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell\s}]
close $source
set undriven [file dirname $::env(CHECK_ARCS)]/undriven_func_$corners.sdc
file mkdir [file dirname $undriven]
set file [open $undriven w]
puts $file [join $lines \n]
close $file

set ::clock_tree_built 1
read_sdc $undriven
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

proc ps {seconds} { expr {$seconds * 1e12} }

# port transitions and loads at each table point
set points {}
set source [open $::env(CHECK_POINTS)]
foreach line [split [read $source] \n] {
    switch -- [lindex $line 0] {
        POINT { lappend points [lindex $line 1] }
        TRANSITION - LOAD { dict set settings [lindex $line 1] [lindex $line 0] [lindex $line 2] [lindex $line 3] }
        "" {}
        default {
            puts "FAIL $::env(CHECK_POINTS): unparsed line '$line'"
            exit 1
        }
    }
}
close $source
if {![llength $points]} {
    puts "FAIL $::env(CHECK_POINTS) holds no point"
    exit 1
}

proc set_point {point} {
    foreach {port value} [dict get $::settings $point TRANSITION] {
        set_input_transition $value [get_ports $port]
    }
    foreach {port value} [dict get $::settings $point LOAD] {
        set_load $value [get_ports $port]
    }
}

# The views give each input check as the data delay from the pin less the capture clock's latency, plus
# the register's own setup or hold, all with the derates of the constraints. A max_delay that ignores
# the clock latency still counts it there, so the latency is taken from the clock arrival either way.
# The outputs carry the point's load, as in the parent, although the view gives the load to clock-to-output alone.
set arcs {}
foreach point $points {
    set_point $point
    foreach port [all_inputs -no_clocks] {
        set pin [get_full_name $port]
        foreach edge {rise fall} {
            foreach {check delay} {setup max hold min} {
                set worst {}
                foreach end [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1] {
                    if {[$end is_output_delay]} {
                        puts "FAIL $pin reaches output [get_full_name [$end pin]], an arc that is not compared"
                        exit 1
                    }
                    set clock [get_name [$end target_clk]]
                    set latency [ps [expr {[$end target_clk_arrival] - [$end target_clk_time]}]]
                    set data [ps [expr {[$end data_arrival_time] - [[lindex [$end points] 0] arrival]}]]
                    set margin [ps [$end margin]]
                    set value [expr {$check eq "setup" ? $data - $latency + $margin : $latency - $data + $margin}]
                    if {$worst eq "" || $value > [lindex $worst 1]} { set worst [list $clock $value] }
                }
                if {$worst ne ""} { lappend arcs [list $point $check $pin $edge {*}$worst] }
            }
        }
    }
}

# Clock-to-output is written without derates, which the parent applies to the arcs itself.
unset_timing_derate
foreach point $points {
    set_point $point
    foreach port [all_outputs] {
        set pin [get_full_name $port]
        foreach edge {rise fall} {
            foreach {check delay} {late max early min} {
                set worst {}
                foreach end [find_timing_paths -${edge}_to $port -path_delay $delay -group_path_count 1] {
                    if {![$end is_output_delay]} continue
                    set clock [get_name [$end source_clk]]
                    set value [ps [$end data_arrival_time]]
                    if {$worst eq "" || ($check eq "late" ? $value > [lindex $worst 1] : $value < [lindex $worst 1])} {
                        set worst [list $clock $value]
                    }
                }
                if {$worst ne ""} {
                    lappend arcs [list $point $check $pin $edge {*}$worst]
                    set transition [get_property $port slew_[expr {$check eq "late" ? "max" : "min"}]_$edge]
                    lappend arcs [list $point ${check}_transition $pin $edge [lindex $worst 0] $transition]
                }
            }
        }
    }
}

set file [open $::env(CHECK_ARCS) w]
foreach arc $arcs { puts $file [format "ARC %s %s %s %s %s %.3f" {*}$arc] }
close $file
puts "CHECK [llength $arcs] arcs of the routed block at $corners and [llength $points] points in $::env(CHECK_ARCS)"
