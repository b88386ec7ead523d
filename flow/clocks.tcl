# insertion delay, skew and crossing spread of the functional clocks at each corner
# A register's arrival is the middle of its early and late arrival, as the port budgets count it.
# The crossing spread is the largest distance between any register of one clock and any of the
# other, a bound on every launch and capture pair between them.
proc clock_arrivals {scene clock} {
    set arrivals {}
    set head "([get_name $clock] ^) r "
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        set gate 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $output]} { set gate 1 }
        }
        if {$gate} continue
        with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} continue
        lappend arrivals [list register [get_full_name $pin] $early $late [expr {($early + $late) / 2.0}]]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
            set pin [get_pins [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]]
            with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
            set at [string first $head $text]
            if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} continue
            lappend arrivals [list memory [get_full_name $pin] $early $late [expr {($early + $late) / 2.0}]]
        }
    }
    return $arrivals
}

proc clock_report {stage} {
    global build
    set lines {}
    set worst {}
    foreach corner {SS FF} {
        set scene func_$corner
        lappend lines "$scene" [format "  %-9s %6s %9s %9s %9s %9s %9s" clock sinks first mean last insertion skew]
        foreach name {clk_sym clk_half clk_qtr clk_wr clk_ring} {
            set registers {}
            set lates {}
            set memories {}
            foreach entry [clock_arrivals $scene [get_clocks $name]] {
                lassign $entry kind pin early late middle
                if {$kind eq "memory"} { lappend memories $middle; continue }
                lappend registers $middle
                lappend lates $late
            }
            set first [tcl::mathfunc::min {*}$registers]
            set last [tcl::mathfunc::max {*}$registers]
            set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
            set insertion [tcl::mathfunc::max {*}$lates]
            set range($name) [list $first $last]
            lappend lines [format "  %-9s %6d %9.1f %9.1f %9.1f %9.1f %9.1f" $name [llength $registers] $first $mean $last \
                $insertion [expr {$last - $first}]]
            dict lappend worst insertion_$name $insertion
            dict lappend worst skew_$name [expr {$last - $first}]
            foreach middle $memories {
                lappend lines [format "  %-9s memory clock pin at %.1f, %+.1f from the mean" $name $middle [expr {$middle - $mean}]]
            }
        }
        foreach {one other} {clk_sym clk_half clk_sym clk_qtr clk_half clk_qtr} {
            lassign $range($one) first_one last_one
            lassign $range($other) first_other last_other
            set spread [expr {max($last_one - $first_other, $last_other - $first_one)}]
            lappend lines [format "  crossing %s and %s: spread %.1f" $one $other $spread]
            dict lappend worst crossing_${one}_$other $spread
        }
    }
    lappend lines "worst over the corners"
    dict for {key values} $worst { lappend lines [format "  %s %.1f" $key [tcl::mathfunc::max {*}$values]] }
    set file [open $build/reports/${stage}_clocks.txt w]
    puts $file [join $lines \n]
    close $file
    puts [join $lines \n]
}
