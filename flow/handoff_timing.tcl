# one mode and one corner a session
lassign [split $::env(HANDOFF_SCENE) _] mode corner
if {$mode ni {func shift}} { error "no mode $mode" }
set corners $corner
source flow/settings.tcl
set scene "$mode at $corner"
set reports $::env(HANDOFF_REPORTS)
file mkdir $reports

set database $::env(HANDOFF_DATABASE)
if {![file exists $database]} { error "no database $database" }
set spef [file rootname $database].spef
if {![file exists $spef]} { error "no parasitics $spef" }
read_db $database
read_spef $spef

# The budgets take their reference pins from the routed tree, so the constraints are read after the
# parasitics, which are read once more because a load set after them is timed wrongly.
set sdc [expr {$mode eq "func" ? $constraints : $shift_constraints}]
if {[info exists ::env(HANDOFF_SDC)] && $::env(HANDOFF_SDC) ne ""} { set sdc $::env(HANDOFF_SDC) }
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

set clock_names {clk_sym clk_half clk_qtr clk_wr clk_ring}
foreach clock $clock_names {
    if {![llength [get_clocks -quiet $clock]]} { error "$sdc defines no clock $clock" }
}

proc ps {value} {
    if {![string is double -strict $value]} { error "'$value' is no time" }
    format %.1f $value
}

proc worst_end {ends} {
    set worst ""
    foreach end $ends {
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} { set worst $end }
    }
    return $worst
}

# the worst slack, the total of the negative slacks and the failing endpoints of some paths
proc figures {args} {
    set worst [worst_end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]]
    if {$worst eq ""} { return {} }
    set total 0.0
    set failing 0
    foreach end [find_timing_paths {*}$args -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
        set slack [get_property $end slack]
        if {$slack >= 0} continue
        set total [expr {$total + $slack}]
        incr failing
    }
    list [ps [get_property $worst slack]] [ps $total] $failing
}

proc write_report {name lines} {
    global reports
    set file [open $reports/$name w]
    puts $file [join $lines \n]
    close $file
}

set header [list "[file tail $database], $scene, constraints $sdc, parasitics $spef" \
    "Times are in ps, with the derates and the uncertainty of the constraints."]

# timing summary
set lines [list "Timing summary, $scene" {*}$header ""]
set setup [list [ps [sta::time_sta_ui [sta::worst_slack_cmd max]]] [ps [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]]
set hold [list [ps [sta::time_sta_ui [sta::worst_slack_cmd min]]] [ps [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]]
lappend lines [format "%-18s %10s %10s %10s %10s" "" "setup WNS" "setup TNS" "hold WNS" "hold TNS"] \
    [format "%-18s %10s %10s %10s %10s" all {*}$setup {*}$hold] ""

lappend lines "By path group (a clock's group holds the paths that it captures)" \
    [format "%-18s %10s %10s %8s %10s %10s %8s" group "setup WNS" "setup TNS" failing "hold WNS" "hold TNS" failing]
foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} continue
    set late [figures -path_group [list $group] -path_delay max]
    set early [figures -path_group [list $group] -path_delay min]
    if {$group in $clock_names && ![llength $late]} { error "no setup path in the group of $group" }
    if {![llength $late]} { set late {- - -} }
    if {![llength $early]} { set early {- - -} }
    lappend lines [format "%-18s %10s %10s %8s %10s %10s %8s" $group {*}$late {*}$early]
}

lappend lines "" "By launch and capture clock" \
    [format "%-22s %10s %10s %8s %10s %10s %8s" "launch -> capture" "setup WNS" "setup TNS" failing "hold WNS" "hold TNS" failing]
set joined 0
foreach launch $clock_names {
    foreach capture $clock_names {
        set through [list -from [get_clocks $launch] -to [get_clocks $capture]]
        set late [figures {*}$through -path_delay max]
        set early [figures {*}$through -path_delay min]
        if {![llength $late] && ![llength $early]} continue
        if {![llength $late]} { set late {- - -} }
        if {![llength $early]} { set early {- - -} }
        lappend lines [format "%-22s %10s %10s %8s %10s %10s %8s" "$launch -> $capture" {*}$late {*}$early]
        incr joined
    }
}
if {!$joined} { error "no path between any two clocks" }
write_report timing_$mode\_$corner.txt $lines

# interfaces
set interfaces {
    samples      input  {smp_valid smp_data[*]}
    LLRs         output {llr_valid llr_data[*] llr_hard[*]}
    pass-through input  {wr_in[*]}
    pass-through output {wr_out[*]}
    ring         input  {ring_in_valid ring_in_data[*] ring_node_id[*]}
    ring         output {ring_out_valid ring_out_data[*]}
    scan         input  {scan_in[*]}
    scan         output {scan_out[*]}
    resets       input  {rst_sym_n rst_wr_n rst_ring_n}
}
# scan_in is held low in functional mode, and the resets have no hold check.
set untimed {func,scan,input,setup func,scan,input,hold *,resets,input,hold}
set unlisted {clk_sym clk_wr clk_ring scan_en VDD VSS}

foreach {name direction patterns} $interfaces {
    foreach port [get_ports $patterns] { set listed([get_full_name $port]) 1 }
}
foreach port [get_ports *] {
    set port_name [get_full_name $port]
    if {$port_name ni $unlisted && ![info exists listed($port_name)]} { error "port $port_name is on no interface" }
}

# figures of the report text of one path
proc path_figures {text} {
    set budget ""
    set bound ""
    set reference ""
    set last_pin ""
    foreach line [split $text \n] {
        if {[regexp {^\s*(-?[\d.]+)\s+-?[\d.]+\s+(?:[v^]\s+)?(input|output) external delay} $line -> delay]} {
            set budget [expr {abs($delay)}]
            set reference $last_pin
            continue
        }
        if {[regexp {^\s*-?[\d.]+\s+-?[\d.]+\s+[v^]\s+(\S+)} $line -> pin]} { set last_pin $pin }
        if {[regexp {^\s*(-?[\d.]+)\s+-?[\d.]+\s+(max|min)_delay} $line -> delay kind]} { set bound "$kind $delay" }
        if {![info exists arrival]} { regexp {^\s*(-?[\d.]+)\s+data arrival time} $line -> arrival }
        if {![info exists required]} { regexp {^\s*(-?[\d.]+)\s+data required time} $line -> required }
        regexp {^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack
    }
    foreach value {budget arrival required slack} {
        if {![info exists $value] || ![string is double -strict [set $value]]} { error "no $value in the path report:\n$text" }
    }
    list $budget $bound $reference $arrival $required $slack
}

set lines [list "Interface paths, $scene" {*}$header \
    "The budget is the input or output delay, counted from the clock arrival at the reference pin." ""]
set details {}
foreach {name direction patterns} $interfaces {
    foreach check {setup hold} {
        set delay [expr {$check eq "setup" ? "max" : "min"}]
        set worst {}
        foreach port [get_ports $patterns] {
            set side [expr {$direction eq "input" ? "-from" : "-to"}]
            set end [worst_end [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]]
            if {$end ne ""} { lappend worst [list [get_property $end slack] $port $end] }
        }
        set title "$name, ${direction}s, $check"
        if {![llength $worst]} {
            set skip 0
            foreach pattern $untimed {
                if {[string match $pattern $mode,$name,$direction,$check]} { set skip 1 }
            }
            if {!$skip} { error "no $check path at the $name ${direction}s in $mode mode" }
            lappend lines $title "  not timed in this mode" ""
            continue
        }
        set worst [lsort -real -index 0 $worst]
        lappend lines $title [format "  %-16s %-9s %8s %8s %9s %9s %8s  %s" port clock budget bound arrival required slack register]
        set references {}
        foreach entry [lrange $worst 0 4] {
            lassign $entry slack port end
            set port_name [get_full_name $port]
            if {$direction eq "input"} {
                set register [get_full_name [get_property $end endpoint]]
                set clock [get_name [$end source_clk]]
                set report [list report_checks -from $port -to [get_property $end endpoint] -path_delay $delay \
                    -format full_clock_expanded -digits 2]
            } else {
                set register [get_full_name [get_property $end startpoint]]
                set clock [get_name [$end target_clk]]
                set report [list report_checks -to $port -path_delay $delay -format full_clock_expanded -digits 2]
            }
            with_output_to_variable text $report
            lassign [path_figures $text] budget bound reference path_arrival required path_slack
            if {abs($path_slack - $slack) > 0.01} { error "the report of $port_name gives slack $path_slack, not $slack" }
            lappend lines [format "  %-16s %-9s %8.1f %8s %9.1f %9.1f %8.1f  %s" $port_name $clock $budget \
                [expr {$bound eq "" ? "-" : [lindex $bound 1]}] $path_arrival $required $slack $register]
            if {$reference ne "" && $reference ni $references} { lappend references $reference }
            if {$entry eq [lindex $worst 0]} { lappend details "$title, worst path" $text }
        }
        lappend lines [format "  %d ports timed, worst slack %.1f" [llength $worst] [lindex $worst 0 0]]
        foreach reference $references { lappend lines "  reference pin $reference" }
        lappend lines ""
    }
}
lappend lines "Worst path of each interface" "" {*}$details
write_report interfaces_$mode\_$corner.txt $lines

# clocks, without the derates as in the project checks
foreach clock $clock_names { set reference_pin($clock) [get_full_name [lindex [at_mean_arrival $clock] 3]] }
unset_timing_derate
source signoff/checks/sinks.tcl

proc spread {pins} {
    global arrival
    set times [lmap pin $pins { set arrival($pin) }]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    list [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]
}

set lines [list "Clock arrivals, $scene" "[file tail $database], constraints $sdc, parasitics $spef" \
    "Arrivals are late rising arrivals at the clock pins in ps, without the derates. Insertion delay is the latest" \
    "arrival at a register or memory, and skew the latest less the earliest." "" \
    [format "%-9s %8s %9s %8s %9s %9s %9s %9s %7s" clock period registers memories earliest mean latest insertion skew]]
foreach sink $sinks { lappend members($domain($sink)) $sink }
foreach instance [[ord::get_db_block] getInsts] {
    if {![[$instance getMaster] isBlock]} continue
    set name [string map {\\ ""} [$instance getName]]
    if {![info exists clock_pins($name)]} { error "memory $name has no clock sink" }
    foreach pin $clock_pins($name) { lappend memory_pins($domain($pin)) $pin }
}
foreach clock $clock_names {
    if {![info exists members($clock)]} { error "$clock reaches no register" }
    lassign [spread $members($clock)] earliest mean latest
    set clock_mean($clock) $mean
    set memories [expr {[info exists memory_pins($clock)] ? [llength $memory_pins($clock)] : 0}]
    set period [sta::time_sta_ui [[lindex [get_clocks $clock] 0] period]]
    lappend lines [format "%-9s %8.1f %9d %8d %9.1f %9.1f %9.1f %9.1f %7.1f" $clock $period \
        [expr {[llength $members($clock)] - $memories}] $memories $earliest $mean $latest $latest [expr {$latest - $earliest}]]
}

lappend lines "" "Earliest and latest sink of each clock"
foreach clock $clock_names {
    set ranked [lsort -real -index 1 [lmap pin $members($clock) { list $pin $arrival($pin) }]]
    lappend lines [format "  %-9s %9.1f  %s" $clock [lindex $ranked 0 1] [lindex $ranked 0 0]] \
        [format "  %-9s %9.1f  %s" "" [lindex $ranked end 1] [lindex $ranked end 0]]
}

lappend lines "" "Memory clock pins" [format "  %-9s %9s %9s  %s" clock arrival "from mean" pin]
set memory_count 0
foreach clock $clock_names {
    if {![info exists memory_pins($clock)]} continue
    foreach pin $memory_pins($clock) {
        lappend lines [format "  %-9s %9.1f %+9.1f  %s" $clock $arrival($pin) [expr {$arrival($pin) - $clock_mean($clock)}] $pin]
        incr memory_count
    }
}
if {!$memory_count} { error "no memory clock pin" }

# the registers that each interface's ports reach without another register between
lappend lines "" "Port registers" \
    [format "  %-26s %-9s %9s %9s %9s %9s %9s" interface clock registers earliest mean latest "from mean"]
foreach {name direction patterns} $interfaces {
    set found {}
    foreach port [get_ports $patterns] {
        if {$direction eq "input"} {
            foreach end [get_fanout -from $port -endpoints_only -flat -trace_arcs all] {
                if {[get_property $end is_port]} continue
                set instance [get_full_name [get_property $end instance]]
                if {[info exists clock_pins($instance)]} { lappend found {*}$clock_pins($instance) }
            }
        } else {
            foreach start [get_fanin -to $port -startpoints_only -flat -trace_arcs all] {
                if {![get_property $start is_port] && [info exists arrival([get_full_name $start])]} {
                    lappend found [get_full_name $start]
                }
            }
        }
    }
    set by_clock {}
    foreach pin [lsort -unique $found] { dict lappend by_clock $domain($pin) $pin }
    if {![dict size $by_clock]} { error "the $name ${direction}s reach no register" }
    dict for {clock pins} $by_clock {
        lassign [spread $pins] earliest mean latest
        lappend lines [format "  %-26s %-9s %9d %9.1f %9.1f %9.1f %+9.1f" "$name ${direction}s" $clock [llength $pins] \
            $earliest $mean $latest [expr {$mean - $clock_mean($clock)}]]
    }
}

lappend lines "" "Reference pins of the port budgets" [format "  %-9s %9s  %s" clock arrival pin]
foreach clock $clock_names {
    if {![info exists arrival($reference_pin($clock))]} { error "the reference pin of $clock, $reference_pin($clock), is no sink" }
    lappend lines [format "  %-9s %9.1f  %s" $clock $arrival($reference_pin($clock)) $reference_pin($clock)]
}
write_report clocks_$mode\_$corner.txt $lines
puts "HANDOFF timing, interfaces and clocks of $scene written to $reports"
