source signoff/checks/load.tcl
source signoff/checks/sinks.tcl

# insertion limits in ps; clk_ring has none
array set insertion_limit {clk_sym 350 clk_half 420 clk_qtr 420 clk_wr 350}
set skew_limit 80.0

foreach sink $sinks { lappend members($domain($sink)) $sink }

set tag [string tolower $corner]
set failed 0
foreach clock {clk_sym clk_half clk_qtr clk_wr clk_ring} {
    if {![info exists members($clock)]} { error "$clock reaches no register" }
    set latest [lindex $members($clock) 0]
    set earliest $latest
    foreach sink $members($clock) {
        if {$arrival($sink) > $arrival($latest)} { set latest $sink }
        if {$arrival($sink) < $arrival($earliest)} { set earliest $sink }
    }
    set insertion $arrival($latest)
    set skew [expr {$arrival($latest) - $arrival($earliest)}]
    puts [format "CHECK %s: %d sinks, earliest %s %.1f ps, latest %s %.1f ps" $clock [llength $members($clock)] \
        $earliest $arrival($earliest) $latest $arrival($latest)]
    puts [format "FIGURE insertion_%s_%s_ps %.1f" $clock $tag $insertion]
    puts [format "FIGURE skew_%s_%s_ps %.1f" $clock $tag $skew]
    if {[info exists insertion_limit($clock)] && $insertion > $insertion_limit($clock)} {
        puts [format "FAIL insertion delay of %s at %s: %.1f ps, limit %d ps" $clock $corner $insertion $insertion_limit($clock)]
        set failed 1
    }
    if {$skew > $skew_limit} {
        puts [format "FAIL skew of %s at %s: %.1f ps, limit %.0f ps" $clock $corner $skew $skew_limit]
        set failed 1
    }
}
exit $failed
