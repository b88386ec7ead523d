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
if {$worst_skew > $limit} {
    puts [format "FAIL crossing skew at %s: %.1f ps, limit %.0f ps" $corner $worst_skew $limit]
    exit 1
}
