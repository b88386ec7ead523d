# one corner a session
set corner $::env(CHECK_CORNER)
set corners $corner
source flow/settings.tcl
foreach library [get_libs asap7sc7p5t_*] {
    if {![string match *_${corner}_* [get_name $library]]} {
        error "[get_name $library] was read for the $corner corner"
    }
}

set database $::env(CHECK_DATABASE)
if {![file exists $database]} { error "no database $database" }
read_db $database
read_sdc $constraints
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]

# Arrivals are compared without the derates, which the timing sign-off covers.
unset_timing_derate

# an edit that makes a bad input, for the checks' own tests
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} { source $::env(CHECK_EDIT) }

# parasitics from the database's SPEF, else from its wires, else from its placement
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set spef ""
foreach candidate [list [file rootname $database]_$corner.spef [file rootname $database].spef] {
    if {[file exists $candidate]} {
        set spef $candidate
        break
    }
}
if {$spef ne ""} {
    read_spef $spef
    set parasitics "read from $spef"
} elseif {$routed} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "CHECK [file tail $database] at $corner, parasitics $parasitics"
