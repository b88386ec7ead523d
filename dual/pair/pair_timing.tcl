foreach name {PAIR_CORNER PAIR_VIEWS PAIR_DATABASE PAIR_SPEF PAIR_REPORTS} {
    if {![info exists ::env($name)]} {
        puts "FAIL $name is not set"
        exit 1
    }
}
set corner $::env(PAIR_CORNER)
if {$corner ni {SS FF}} {
    puts "FAIL unknown corner $corner"
    exit 1
}
set view $::env(PAIR_VIEWS)/pdnp_$corner.lib
foreach file [list $view $::env(PAIR_DATABASE) $::env(PAIR_SPEF)] {
    if {![file exists $file]} {
        puts "FAIL $file is missing"
        exit 1
    }
}
set reports $::env(PAIR_REPORTS)
file mkdir $reports
set suffix [string tolower $corner]

# one corner a session
# With both views loaded, the blocks' arcs of one corner could stand in for the other's and hide a miss.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach group {INVBUF_RVT_%s_nldm_220122.lib.gz SIMPLE_RVT_%s_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $corner]
}
if {[catch {read_liberty $view} message]} {
    puts "FAIL $view cannot be read: $message"
    exit 1
}
set_cmd_units -time 1ps -capacitance 1fF
read_db $::env(PAIR_DATABASE)
foreach instance {u_upper u_lower} {
    if {[catch {get_property [get_cells $instance] liberty_cell} cell] || $cell eq ""} {
        puts "FAIL $instance has no timing view"
        exit 1
    }
}
if {[catch {read_spef $::env(PAIR_SPEF)} message]} {
    puts "FAIL $::env(PAIR_SPEF) cannot be read: $message"
    exit 1
}
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    puts "FAIL unparsed parasitic annotation report: $annotation"
    exit 1
}
if {$unannotated > 0} {
    puts "FAIL $unannotated drivers of the pair have no parasitics from $::env(PAIR_SPEF)"
    exit 1
}

# clk_wr
create_clock -name clk_wr -period 2000 [get_ports clk_wr]
set_clock_uncertainty -setup 60 [get_clocks clk_wr]
set_clock_uncertainty -hold 8 [get_clocks clk_wr]
set_propagated_clock [get_clocks clk_wr]
# the port driven as the blocks' constraints drive their own inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk_wr]

if {[info exists ::env(PAIR_EDIT)] && $::env(PAIR_EDIT) ne ""} { source $::env(PAIR_EDIT) }

# write bus across the channel
set sources [get_pins u_upper/wr_out[*]]
set sinks [get_pins u_lower/wr_in[*]]
set bits [llength $sinks]
if {$bits == 0 || [llength $sources] != $bits} {
    puts "FAIL the pair has [llength $sources] wr_out pins on u_upper and $bits wr_in pins on u_lower"
    exit 1
}

proc ps {value} { format %.2f $value }

set failed 0
foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -through $sources -to $sinks -path_delay $delay -group_path_count $bits \
                  -endpoint_path_count 1 -sort_by_slack]
    set endpoints {}
    foreach end $ends { lappend endpoints [get_full_name [get_property $end endpoint]] }
    set timed [llength [lsort -unique $endpoints]]
    puts "FIGURE pair_${check}_paths_$suffix $timed"
    if {$timed == 0} {
        puts "FAIL no $check path from u_upper/wr_out to u_lower/wr_in at $corner"
        set failed 1
        continue
    }
    if {$timed < $bits} {
        puts "FAIL $check at $corner times $timed of the $bits wr_in bits of u_lower"
        set failed 1
    }
    set worst [get_property [lindex $ends 0] slack]

    # The report is read back, so that a slack that the report and the path disagree on is not passed.
    set report $reports/${check}_$corner.rpt
    report_checks -through $sources -to $sinks -path_delay $delay -group_path_count 1 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {net capacitance slew} -digits 2 > $report
    if {[catch {open $report} handle]} {
        puts "FAIL $report cannot be read"
        set failed 1
        continue
    }
    set text [read $handle]
    close $handle
    if {![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> reported]} {
        puts "FAIL $report holds no slack"
        set failed 1
        continue
    }
    if {abs($reported - $worst) > 0.01} {
        puts "FAIL $report gives a $check slack of $reported ps, the path [ps $worst] ps"
        set failed 1
    }
    puts "CHECK $check at $corner: worst slack [ps $worst] ps to [get_full_name [get_property [lindex $ends 0] endpoint]],\
$timed paths, in $report"
    puts "FIGURE pair_${check}_${suffix}_ps [ps $worst]"
    if {$worst < 0} {
        puts "FAIL $check at $corner misses by [ps [expr {-$worst}]] ps"
        set failed 1
    }
}

# clock arrivals and channel wires
foreach instance {u_upper u_lower} {
    set pin [get_pins $instance/clk_wr]
    set late($instance) [get_property $pin arrival_max_rise]
    set early($instance) [get_property $pin arrival_min_rise]
    puts "CHECK clk_wr at $instance/clk_wr at $corner: [ps $early($instance)] to [ps $late($instance)] ps"
}
set channel 0.0
set slowest ""
foreach sink $sinks {
    regexp {\[(\d+)\]$} [get_full_name $sink] -> bit
    set source [get_pins u_upper/wr_out\[$bit\]]
    foreach edge {rise fall} {
        set delay [expr {[get_property $sink arrival_max_$edge] - [get_property $source arrival_max_$edge]}]
        if {$delay > $channel} {
            set channel $delay
            set slowest "wr_pass\[$bit\] $edge"
        }
    }
}
set offset [expr {$late(u_upper) - $early(u_lower)}]
puts "CHECK the slowest channel wire is $slowest, [ps $channel] ps; channel and the upper copy's later clock take\
[ps [expr {$channel + max(0.0, $offset)}]] ps of the 60 ps that the blocks' budgets leave"
puts "FIGURE pair_clk_wr_upper_${suffix}_ps [ps $late(u_upper)]"
puts "FIGURE pair_clk_wr_lower_${suffix}_ps [ps $late(u_lower)]"
puts "FIGURE pair_clk_wr_lower_after_upper_${suffix}_ps [ps [expr {$late(u_lower) - $early(u_upper)}]]"
puts "FIGURE pair_channel_delay_${suffix}_ps [ps $channel]"
exit $failed
