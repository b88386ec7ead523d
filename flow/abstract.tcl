set corners {SS FF}
source flow/settings.tcl
read_db $build/11_final.odb
set ::clock_tree_built 1
source flow/scenes.tcl
read_spef $build/11_final.spef

set handoff $build/handoff
file mkdir $handoff
write_abstract_lef -bloat_occupied_layers $build/pdnp_abstract.lef
foreach mode {func shift} { write_sdc -mode $mode $handoff/pdnp_$mode.sdc }
