# the worst paths through the ECO's logic, setup at SS and hold at FF, one corner a session
set corners $::env(ECO_CORNER)
source flow/settings.tcl
read_db $build/15_eco_final.odb
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $build/15_eco_final.spef

set delay [expr {$corners eq "SS" ? "max" : "min"}]
set classes [list \
    "limit write, register file to LLR_LIMIT" {-to u_llr_limit/*/D} \
    "limit read-back, LLR_LIMIT to register file" {-from u_llr_limit/* -to u_regs/*/D} \
    "limit into the LLR registers" {-from u_llr_limit/* -to u_sova/llr_data*/D} \
    "LLR cone, soft-output unit to the LLR registers" {-from u_sova/* -to u_sova/llr_data*/D} \
    "register file read mux" {-to u_regs/answer_*/D} \
]
set summary [open $build/reports/eco_paths_$corners.txt w]
set details [open $build/reports/eco_paths_${corners}_full.txt w]
foreach {class selection} $classes {
    set path [lindex [find_timing_paths -path_delay $delay {*}$selection -group_path_count 1] 0]
    if {$path eq ""} { error "eco paths: no path for $class" }
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $summary [format "%-48s %8.1f ps  %s -> %s" $class $slack $start $end]
    puts $details "== $class"
    puts $details [sta::with_output_to_variable text { report_checks -path_delay $delay {*}$selection -format full_clock_expanded }]
}
close $summary
close $details
