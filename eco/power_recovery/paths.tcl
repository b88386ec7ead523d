set corners {SS FF}
source flow/settings.tcl
set database $::env(PR_PATHS_DATABASE)
read_db $database.odb
set ::clock_tree_built 1
source flow/scenes.tcl
read_spef $database.spef
set report $::env(PR_PATHS_REPORT)

# endpoints near their limit, setup at SS and hold at FF, in both modes
set file [open $report w]
puts $file "database $database.odb"
set scenes {}
foreach scene [sta::scenes] { dict set scenes [$scene name] $scene }
foreach {scene delay} {func_SS max shift_SS max func_FF min shift_FF min} {
    set worst [sta::time_sta_ui [sta::worst_slack_scene [dict get $scenes $scene] $delay]]
    foreach bound {10 20 50} {
        set ends [llength [find_timing_paths -path_delay $delay -scenes $scene -slack_max $bound \
            -group_path_count 1000000 -endpoint_path_count 1]]
        puts $file [format "%-8s %s worst %6.1f ps, %5d endpoints under %d ps" $scene $delay $worst $ends $bound]
    }
}
close $file

# the worst paths
report_checks -path_delay max -scenes {func_SS shift_SS} -group_path_count 5 -format full_clock_expanded >> $report
report_checks -path_delay min -scenes {func_FF shift_FF} -group_path_count 5 -format full_clock_expanded >> $report
