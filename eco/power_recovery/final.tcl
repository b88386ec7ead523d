set corners {SS FF}
source flow/settings.tcl
read_db $build/19_pr_route.odb
set ::clock_tree_built 1
source flow/scenes.tcl

# fill every free site again, as in the 1.0 final stage
set fillers {}
foreach vt {L R SL} { lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }
filler_placement $fillers
global_connect
check_placement -verbose

write_db $build/20_pr_final.odb
write_def $build/20_pr_final.def
write_verilog -remove_cells [concat $fillers $tap_master] $build/20_pr_final.v

# extraction
source flow/extraction.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/20_pr_final.spef
read_spef $build/20_pr_final.spef

source flow/summary.tcl
source flow/clocks.tcl
source flow/hold_classes.tcl
stage_summary pr_final
clock_report pr_final
hold_classes pr_final FF 20
