set corners {SS FF}
source flow/settings.tcl
read_db $::env(PR_START).odb
set ::clock_tree_built 1
source flow/scenes.tcl
read_spef $::env(PR_START).spef

# every endpoint of the sign-off's setup reports at SS, timed again by the flow on its own extraction
set compared 0
set worst_optimism -1e9
foreach mode {func shift} {
    set report $::env(PR_SIGNOFF_TIMING)/$mode/SS/setup.rpt
    if {![file exists $report]} { error "margin: no sign-off report $report" }
    set file [open $report]
    set text [read $file]
    close $file
    foreach block [lrange [split [string map {"Startpoint: " \x01} $text] \x01] 1 end] {
        if {![regexp {Endpoint: (\S+)} $block -> endpoint] || ![regexp {Path Group: (\S+)} $block -> group] ||
            ![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $block -> signoff]} {
            error "margin: a path of $report cannot be read"
        }
        # the reset bounds are set_max_delay paths, which the flow files under the clock's group
        if {$group eq "path"} continue
        set pattern [string map {[ \\[ ] \\]} $endpoint]
        set object [get_cells -quiet $pattern]
        if {$object eq ""} { set object [get_ports -quiet $pattern] }
        if {$object eq ""} { error "margin: no endpoint $endpoint in the layout" }
        set paths [find_timing_paths -to $object -path_delay max -scenes ${mode}_SS]
        if {![llength $paths]} { error "margin: the flow finds no path to $endpoint" }
        set flow [sta::time_sta_ui [[lindex $paths 0] slack]]
        set signoff [expr {$signoff * 1000.0}]
        set optimism [expr {$flow - $signoff}]
        puts [format "MARGIN %-5s %-8s %-68s sign-off %8.1f flow %8.1f flow minus sign-off %6.1f" $mode $group $endpoint $signoff $flow $optimism]
        if {$optimism > $worst_optimism} { set worst_optimism $optimism }
        incr compared
    }
}
if {$compared == 0} { error "margin: no endpoint compared" }
puts [format "MARGIN %d endpoints, the flow reads at most %.1f ps above the sign-off" $compared $worst_optimism]
