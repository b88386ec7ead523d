# the worst setup path of each class at SS, one corner a session
# PATH_CLASSES_STAGE names an earlier database (such as 6_place_detail), timed with ideal clocks and
# placement parasitics; by default the final database is timed with its tree and its extracted SPEF.
set corners SS
source flow/settings.tcl
if {[info exists ::env(PATH_CLASSES_STAGE)]} { set stage $::env(PATH_CLASSES_STAGE) } else { set stage 11_final }
read_db $build/$stage.odb
set reports $build/reports
if {$stage eq "11_final"} {
    set ::clock_tree_built 1
    read_sdc $constraints
    set_propagated_clock [all_clocks]
    source $platform/setRC.tcl
    read_spef $build/11_final.spef
    set prefix final
} else {
    read_sdc $constraints
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set prefix $stage
}

set classes [list \
    "ACS loop" {-from u_acs/path_metric* -to u_acs/path_metric*} \
    "branch metric to ACS" {-from u_bm_array/* -to u_acs/*} \
    "hypothesis unit" {-from u_bm_array/* -to u_bm_array/*} \
    "coefficient fan-out" {-from u_bank/active* -to u_bm_array/*} \
    "clk_half into clk_sym" {-from clk_half -to clk_sym} \
    "clk_qtr into clk_sym" {-from clk_qtr -to clk_sym} \
    "clk_sym into clk_half" {-from clk_sym -to clk_half} \
    "soft output" {-from u_sova/* -to u_sova/*} \
    "end term" {-from u_sova/* -to u_sova/end_term*} \
    "LLR cone" {-from u_sova/end_term* -to u_sova/llr_data*} \
    "samples in" {-from {smp_valid smp_data*}} \
    "LLRs out" {-to {llr_valid llr_data* llr_hard*}} \
    "pass-through in" {-from wr_in*} \
    "pass-through out" {-to wr_out*} \
]
set summary [open $reports/${prefix}_setup_classes.txt w]
# The paths go to the details file by the timer's own redirection: report_checks writes to the log
# and returns nothing, so its result cannot be written with puts.
set details $reports/${prefix}_setup_classes_paths.txt
close [open $details w]
foreach {class selection} $classes {
    set arguments {}
    foreach {option pattern} $selection {
        if {[string match clk_* $pattern]} {
            lappend arguments $option [get_clocks $pattern]
        } else {
            lappend arguments $option [concat [get_cells -quiet $pattern] [get_ports -quiet $pattern]]
        }
    }
    set ends [find_timing_paths -path_delay max {*}$arguments -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} { error "path_classes: no path for $class" }
    set path_end [lindex $ends 0]
    set line [format "%-24s %8.1f ps  %s -> %s" $class [get_property $path_end slack] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    puts $summary $line
    puts $line
    set channel [open $details a]
    puts $channel "== $class"
    close $channel
    report_checks -path_delay max {*}$arguments -group_path_count 1 -format full_clock_expanded >> $details
}
# endpoints near the limit, beside the classes
set near [find_timing_paths -path_delay max -slack_max 20 -group_path_count 1000000 -endpoint_path_count 1]
set line [format "%-24s %8d endpoints under 20 ps of setup slack" "near the limit" [llength $near]]
puts $summary $line
puts $line
close $summary

# a class whose path did not reach the details file fails the report
set text [read [set channel [open $details]]]
close $channel
set found [regexp -all -line {^Startpoint: } $text]
if {$found != [llength $classes] / 2} {
    error "path_classes: [expr {[llength $classes] / 2}] classes, but $found paths in $details"
}
puts "path_classes: $found paths in $details"
