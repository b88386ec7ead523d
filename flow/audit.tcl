source flow/settings.tcl
read_db $build/$::env(AUDIT_STAGE).odb
set sdc $::env(AUDIT_SDC)
read_sdc $sdc
set failures {}

# every endpoint constrained, no clock missing or looping
# A section of the report that lists only spare cells' pins (CHECK_SPARES, a name pattern) is left out: their
# clocks are tied off until an ECO wires them.
with_output_to_variable setup_report { check_setup -verbose }
if {[info exists ::env(CHECK_SPARES)] && $::env(CHECK_SPARES) ne ""} {
    set kept {}
    set section {}
    set items 0
    set spares 0
    foreach line [concat [split $setup_report \n] [list "END"]] {
        if {[string trim $line] eq ""} continue
        if {[string match " *" $line]} {
            lappend section $line
            incr items
            if {[string match $::env(CHECK_SPARES) [string trim $line]]} { incr spares }
            continue
        }
        if {[llength $section] && !($items && $items == $spares)} { lappend kept {*}$section }
        if {[llength $section] && $items && $items == $spares} { puts "audit: [lindex $section 0] ($spares spare pins) left out" }
        set section [list $line]
        set items 0
        set spares 0
    }
    set setup_report [join $kept \n]
}
if {[string trim $setup_report] ne ""} {
    puts $setup_report
    lappend failures "check_setup is not clean under $sdc"
}

# macros inside the core, on their rows' grid, apart from each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro [$inst getName] lies outside the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro [$inst getName] is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend failures "macro [$inst getName] is turned to [$inst getOrient]"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}
if {[llength $macros] != 6} { lappend failures "expected 6 macros, found [llength $macros]" }

# every supply pin on its net
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} { incr open_supplies }
    }
}
if {$open_supplies} { lappend failures "$open_supplies supply pins are not on VDD or VSS" }

check_placement -verbose

foreach failure $failures { puts "AUDIT FAIL $failure" }
if {[llength $failures]} { exit 1 }
puts "AUDIT PASS $::env(AUDIT_STAGE) $sdc"
