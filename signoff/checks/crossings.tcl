source signoff/checks/load.tcl
source signoff/checks/sinks.tcl

set family {clk_sym clk_half clk_qtr}
set limit 80.0

# every launch and capture pair between two clocks of the family
# Scan inputs are left out, because the chains join the domains only while shifting.
set pairs 0
set worst ""
set worst_skew -1.0
foreach instance [array names clock_pins] {
    set launch_domain $domain([lindex $clock_pins($instance) 0])
    if {$launch_domain ni $family} continue
    set outputs [get_pins -of_objects [get_cells $instance] -filter "direction == output"]
    if {![llength $outputs]} continue
    foreach end [get_fanout -from $outputs -endpoints_only -flat] {
        if {[get_property $end is_port]} continue
        if {[get_name [get_property $end liberty_port]] in {SI SE}} continue
        set capture_instance [get_full_name [get_property $end instance]]
        if {![info exists clock_pins($capture_instance)]} continue
        foreach capture $clock_pins($capture_instance) {
            if {$domain($capture) ni $family || $domain($capture) eq $launch_domain} continue
            foreach launch $clock_pins($instance) {
                if {[info exists seen($launch,$capture)]} continue
                set seen($launch,$capture) 1
                incr pairs
                set skew [expr {$arrival($capture) - $arrival($launch)}]
                lappend crossing($launch_domain,$domain($capture)) [list $skew $launch $capture]
                if {abs($skew) > $worst_skew} {
                    set worst_skew [expr {abs($skew)}]
                    set worst [list $launch $capture $skew]
                }
            }
        }
    }
}
if {!$pairs} { error "no launch and capture pair between clk_sym, clk_half and clk_qtr" }

lassign $worst launch capture skew
puts [format "CHECK worst pair %s (%s, %.1f ps) to %s (%s, %.1f ps), %+.1f ps" \
    $launch $domain($launch) $arrival($launch) $capture $domain($capture) $arrival($capture) $skew]
set tag [string tolower $corner]
puts "FIGURE crossing_pairs_$tag $pairs"
puts [format "FIGURE crossing_skew_%s_ps %.1f" $tag $worst_skew]

# the pairs by crossing and direction, for the hand-off
if {[info exists ::env(CHECK_REPORT)] && $::env(CHECK_REPORT) ne ""} {
    set lines [list "Clock arrivals on the synchronous crossings among [join $family {, }]" \
        "[file tail $database] at $corner, parasitics $parasitics" \
        "Each pair is a launch clock pin and a capture clock pin joined by a data path, scan inputs aside." \
        "A difference is the capture arrival less the launch arrival, late rising arrivals without the derates." \
        [format "The limit is %.0f ps on the size of every difference." $limit] "" \
        [format "%-22s %7s %10s %10s %10s %8s" crossing pairs earliest latest worst status]]
    set listed {}
    set empty {}
    foreach from $family {
        foreach to $family {
            if {$from eq $to} continue
            set key "$from -> $to"
            if {![info exists crossing($from,$to)]} {
                lappend lines [format "%-22s %7d %10s %10s %10s %8s" $key 0 - - - none]
                lappend empty $key
                continue
            }
            set differences [lmap entry $crossing($from,$to) { lindex $entry 0 }]
            set size [tcl::mathfunc::max {*}[lmap difference $differences { expr {abs($difference)} }]]
            lappend lines [format "%-22s %7d %+10.1f %+10.1f %10.1f %8s" $key [llength $differences] \
                [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences] $size \
                [expr {$size > $limit ? "FAIL" : "pass"}]]
            lappend listed $from $to
        }
    }
    lappend lines [format "%-22s %7d %10s %10s %10.1f %8s" all $pairs "" "" $worst_skew \
        [expr {$worst_skew > $limit ? "FAIL" : "pass"}]]
    foreach {from to} $listed {
        set ranked [lsort -real -decreasing -index 0 [lmap entry $crossing($from,$to) {
            list [expr {abs([lindex $entry 0])}] {*}$entry
        }]]
        lappend lines "" "$from -> $to, [llength $ranked] pairs, worst five" \
            [format "  %10s %10s %10s  %s" difference launch capture "launch pin / capture pin"]
        foreach entry [lrange $ranked 0 4] {
            lassign $entry size difference launch capture
            lappend lines [format "  %+10.1f %10.1f %10.1f  %s" $difference $arrival($launch) $arrival($capture) $launch] \
                [format "  %10s %10s %10s  %s" "" "" "" $capture]
        }
    }
    set file [open $::env(CHECK_REPORT) w]
    puts $file [join $lines \n]
    close $file
    if {[llength $empty]} { error "no launch and capture pair on [join $empty {, }]" }
}

if {$worst_skew > $limit} {
    puts [format "FAIL crossing skew at %s: %.1f ps, limit %.0f ps" $corner $worst_skew $limit]
    exit 1
}
