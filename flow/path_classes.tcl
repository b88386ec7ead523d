# the worst setup path of each class at SS, one corner a session
set corners SS
source flow/settings.tcl
read_db $build/11_final.odb
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $build/11_final.spef

set classes [list \
    "ACS loop" {-from u_acs/path_metric* -to u_acs/path_metric*} \
    "branch metric to ACS" {-from u_bm_array/* -to u_acs/*} \
    "hypothesis unit" {-from u_bm_array/* -to u_bm_array/*} \
    "coefficient fan-out" {-from u_bank/active* -to u_bm_array/*} \
    "clk_half into clk_sym" {-from clk_half -to clk_sym} \
    "clk_qtr into clk_sym" {-from clk_qtr -to clk_sym} \
    "clk_sym into clk_half" {-from clk_sym -to clk_half} \
    "soft output" {-from u_sova/* -to u_sova/*} \
    "samples in" {-from {smp_valid smp_data*}} \
    "LLRs out" {-to {llr_valid llr_data* llr_hard*}} \
    "pass-through in" {-from wr_in*} \
    "pass-through out" {-to wr_out*} \
]
set reports $build/reports
set summary [open $reports/final_setup_classes.txt w]
set details [open $reports/final_setup_classes_paths.txt w]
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
    puts $details "== $class"
    puts $details [report_checks -path_delay max {*}$arguments -group_path_count 1 -format full_clock_expanded]
}
close $summary
close $details
