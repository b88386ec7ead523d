set corners {SS FF}
source flow/settings.tcl
set database $::env(HANDOFF_DATABASE)
if {![file exists $database]} { error "no database $database" }
read_db $database
set ::clock_tree_built 1
source flow/scenes.tcl
read_spef [file rootname $database].spef

# the abstract before its pins are cut out goes beside the hand-off folder
set handoff $::env(HANDOFF_VIEWS)
file mkdir $handoff
write_abstract_lef -bloat_occupied_layers [file dirname $handoff]/pdnp_abstract.lef
foreach mode {func shift} { write_sdc -mode $mode $handoff/pdnp_$mode.sdc }
