source flow/settings.tcl

set database $::env(CHECK_DATABASE)
if {![file exists $database]} { error "no database $database" }
read_db $database
set block [ord::get_db_block]

# The trace follows buffers, delay cells and inverters. Any other cell ends it, so a chain that
# runs through one breaks there and no inversion goes uncounted.
proc repeater {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^(INV|CKINV)} $master]} { return 1 }
    if {[regexp {^(BUF|HB)} $master]} { return 0 }
    return ""
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return "NULL"
}

# scan inputs and scan outputs that a net reaches through repeaters, each with its inversions
proc reached {net} {
    set found {}
    set pending [list $net 0]
    while {[llength $pending]} {
        set pending [lassign $pending net inversions]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName] $inversions] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* [[$inst getMaster] getName]]} {
                if {$pin eq "SI"} { lappend found [list flop $inst $inversions] }
                continue
            }
            set inverting [repeater $inst]
            set next [output_of $inst]
            if {$inverting eq "" || $next eq "NULL"} continue
            lappend pending $next [expr {$inversions + $inverting}]
        }
    }
    return $found
}

# Spare flops (CHECK_SPARES, a name pattern) stay out of every chain until an ECO stitches them.
set spare_pattern [expr {[info exists ::env(CHECK_SPARES)] ? $::env(CHECK_SPARES) : ""}]
set flops 0
set spares {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {$spare_pattern ne "" && [string match $spare_pattern [$inst getName]]} {
        dict set spares $inst 1
        continue
    }
    incr flops
}

set table [open $::env(CHECK_CHAINS) w]
set chained 0
for {set chain 0} {$chain < 16} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "scan_in\[$chain\] is not connected" }
    set net [$bterm getNet]
    set length 0
    set inversions 0
    while 1 {
        set targets [reached $net]
        if {[llength $targets] != 1} { error "chain $chain forks or breaks after $length flops: [llength $targets] scan inputs or outputs" }
        lassign [lindex $targets 0] kind target through
        incr inversions $through
        if {$kind eq "port"} {
            if {$target ne "scan_out\[$chain\]"} { error "chain $chain ends on $target" }
            break
        }
        if {[dict exists $spares $target]} { error "chain $chain runs through the spare flop [$target getName]" }
        if {[info exists seen($target)]} { error "chain $chain meets [$target getName] a second time" }
        set seen($target) 1
        incr length
        # the scan flop's only output is QN
        incr inversions
        set net [[$target findITerm QN] getNet]
        if {$net eq "NULL"} { error "chain $chain ends open at [$target getName]" }
    }
    puts "CHECK chain $chain: $length flops, $inversions inversions"
    puts $table "$chain $length $inversions"
    incr chained $length
}
close $table

puts "FIGURE scan_flops $flops"
if {$spare_pattern ne ""} { puts "FIGURE scan_spare_flops [dict size $spares]" }
puts "FIGURE scan_flops_unchained [expr {$flops - $chained}]"
if {$chained != $flops} {
    puts "FAIL [expr {$flops - $chained}] of $flops scan flops are on no chain"
    exit 1
}
