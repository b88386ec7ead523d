# clock sinks: register clock pins and memory clock pins
# Spare flops (CHECK_SPARES, a name pattern) have their clock tied off until an ECO wires them.
set spare_pattern [expr {[info exists ::env(CHECK_SPARES)] ? $::env(CHECK_SPARES) : ""}]
set sinks {}
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} continue
    set instance [get_property $pin instance]
    if {$spare_pattern ne "" && [string match $spare_pattern [get_full_name $instance]]} continue
    if {![get_property $pin is_register_clock] && !([get_property $instance is_memory] && [get_property $pin is_clock])} continue
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    set name [get_full_name $pin]
    if {[llength $clocks] != 1} { error "$name is clocked by [llength $clocks] clocks: $clocks" }
    set domain($name) [lindex $clocks 0]
    set arrival($name) [get_property $pin arrival_max_rise]
    lappend clock_pins([get_full_name $instance]) $name
    lappend sinks $name
}
if {![llength $sinks]} { error "no clock sinks in $database" }
