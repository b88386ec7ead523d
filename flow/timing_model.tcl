# one corner a session
# With both corners loaded, the fast view would take the slow corner's clock-to-output and hide
# hold at the next level.
set corners $::env(FLOW_CORNER)
source flow/settings.tcl
set database $::env(HANDOFF_DATABASE)
if {![file exists $database]} { error "no database $database" }
read_db $database
read_spef [file rootname $database].spef
set handoff $::env(HANDOFF_VIEWS)

# The port driver would be counted into every arc of the view, so the constraints are read without it.
set source [open $constraints]
set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell\s}]
close $source
set undriven [file dirname $handoff]/undriven_func.sdc
set file [open $undriven w]
puts $file [join $lines \n]
close $file

set ::clock_tree_built 1
read_sdc $undriven
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

file mkdir $handoff
write_timing_model -library_name pdnp_$corners -cell_name pdnp $handoff/pdnp_$corners.lib
