# the worst hold ends of one corner in both modes, sorted by class
proc hold_class {start end} {
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    set end_cell [get_cells -quiet -of_objects $end]
    set start_cell [get_cells -quiet -of_objects $start]
    if {[get_property -quiet $start is_port] || $start_cell eq ""} { return "port input" }
    if {$end_cell eq ""} { return "port output" }
    foreach cell [list $start_cell $end_cell] {
        if {[string match fake* [get_property $cell ref_name]]} { return "memory pin" }
    }
    if {[get_property $end lib_pin_name] eq "SI"} { return "scan join" }
    return "register to register"
}

proc hold_classes {stage corner count} {
    global build
    set file [open $build/reports/${stage}_hold_classes_$corner.txt w]
    foreach mode {func shift} {
        set scene ${mode}_$corner
        set ends [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000 -endpoint_path_count 1 \
            -sort_by_slack]
        if {![llength $ends]} { error "hold_classes: no hold end in $scene" }
        array unset worst
        array unset number
        set rank 0
        foreach path_end $ends {
            set start [get_property $path_end startpoint]
            set end [get_property $path_end endpoint]
            set slack [get_property $path_end slack]
            if {![string is double -strict $slack]} { error "hold_classes: slack '$slack' at [get_full_name $end]" }
            set class [hold_class $start $end]
            if {![info exists worst($class)]} {
                set worst($class) $slack
                set number($class) 0
            }
            if {[incr rank] <= $count} {
                puts $file [format "%s %8.2f  %-20s %s -> %s" $scene $slack $class [get_full_name $start] [get_full_name $end]]
                incr number($class)
            }
        }
        # the count among the worst ends, and the worst of each class among all that were read
        foreach class [lsort [array names worst]] {
            set line [format "CLASS %s %-20s %3d of the worst %d, worst %.2f ps" $scene $class $number($class) $count \
                $worst($class)]
            puts $file $line
            puts $line
        }
    }
    close $file
}
