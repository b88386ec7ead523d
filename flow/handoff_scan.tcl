# the chains as the scan check traces them, which also reads the database
set database $::env(HANDOFF_DATABASE)
set ::env(CHECK_DATABASE) $database
set ::env(CHECK_CHAINS) $::env(HANDOFF_CHAINS)
source signoff/checks/scan_chains.tcl
set chained_flops $chained

# the clock port behind each functional clock
read_sdc $constraints
set ports {}
foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} { lappend ports [get_full_name [get_property $clock sources]] }
}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set found {}
    foreach start [get_fanin -to [get_property $clock sources] -startpoints_only -flat -trace_arcs all] {
        if {[get_property $start is_port] && [get_full_name $start] in $ports} { lappend found [get_full_name $start] }
    }
    if {[llength $found] != 1} { error "$name comes from [llength $found] clock ports: $found" }
    set port_of($name) [lindex $found 0]
}

set lines [list "Scan chains of [file tail $database]" \
    "Each chain is traced in the database from scan_in to scan_out through buffers, delay cells and inverters." \
    "A chain with an odd count of inversions gives its bits inverted at scan_out. The clocks are those of the" \
    "functional constraints ($constraints), and the shift clock is the port that drives them in shift mode." "" \
    [format "%5s %-12s %-13s %7s %10s %8s %-9s  %s" chain "scan in" "scan out" length inversions inverts "shift on" "flops by clock"]]
set total 0
for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    set inversions 0
    while 1 {
        lassign [lindex [reached $net] 0] kind target through
        incr inversions $through
        if {$kind eq "port"} break
        lappend flops $target
        incr inversions
        set net [[$target findITerm QN] getNet]
    }
    set counts {}
    foreach flop $flops {
        set name [string map {\\ ""} [$flop getName]]
        set clocks [get_property [get_pins $name/CLK] clocks]
        if {[llength $clocks] != 1} { error "scan flop $name is clocked by [llength $clocks] clocks" }
        dict incr counts [get_name [lindex $clocks 0]]
    }
    set shift [lsort -unique [lmap clock [dict keys $counts] { set port_of($clock) }]]
    if {[llength $shift] != 1} { error "chain $chain shifts on [llength $shift] clock ports: $shift" }
    set ranked [lsort -stride 2 -index 1 -integer -decreasing $counts]
    set by_clock [join [lmap {clock count} $ranked { format "%s %d" $clock $count }] ", "]
    lappend lines [format "%5d %-12s %-13s %7d %10d %8s %-9s  %s" $chain "scan_in\[$chain\]" "scan_out\[$chain\]" \
        [llength $flops] $inversions [expr {$inversions % 2 ? "yes" : "no"}] $shift $by_clock]
    incr total [llength $flops]
}
if {$total != $chained_flops} { error "the chains hold $total flops, the check counted $chained_flops" }
lappend lines "" "$total scan flops on 16 chains"

set file [open $::env(HANDOFF_SCAN) w]
puts $file [join $lines \n]
close $file
puts "HANDOFF scan chains written to $::env(HANDOFF_SCAN)"
