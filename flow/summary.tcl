# figures and worst paths of a stage, for each scene
proc stage_summary {stage} {
    global build
    set reports $build/reports
    file mkdir $reports

    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set slvt 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        incr cells
        if {[string match *_SL [$master getName]]} { incr slvt }
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    set figures [list "cells $cells" [format "slvt_share %.3f" [expr {double($slvt) / $cells}]] \
        [format "cell_area_um2 %.1f" $area]]
    foreach scene [sta::scenes] {
        set name [$scene name]
        lappend figures [format "%s_setup_ps %.1f" $name [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
        lappend figures [format "%s_tns_ps %.1f" $name [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
        lappend figures [format "%s_hold_ps %.1f" $name [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
    set file [open $reports/${stage}_summary.txt w]
    puts $file [join $figures \n]
    close $file
    puts [join $figures \n]

    set scenes [lmap scene [sta::scenes] { $scene name }]
    report_checks -path_delay max -scenes [lsearch -all -inline $scenes *_SS] -group_path_count 5 \
        -format full_clock_expanded > $reports/${stage}_setup.txt
    report_checks -path_delay min -scenes $scenes -group_path_count 5 \
        -format full_clock_expanded > $reports/${stage}_hold.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
}
