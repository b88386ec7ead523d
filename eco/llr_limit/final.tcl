set corners {SS FF}
source flow/settings.tcl
read_db $build/14_eco_repair.odb
set ::clock_tree_built 1
source flow/scenes.tcl

# fill every free site again, as in the 1.0 final stage
set fillers {}
foreach vt {L R SL} { lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }
filler_placement $fillers
global_connect
check_placement -verbose

write_db $build/15_eco_final.odb
write_def $build/15_eco_final.def
write_verilog -remove_cells [concat $fillers $tap_master] $build/15_eco_final.v

# extraction
source flow/extraction.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/15_eco_final.spef
read_spef $build/15_eco_final.spef

source flow/summary.tcl
source flow/clocks.tcl
source flow/hold_classes.tcl
stage_summary eco_final
clock_report eco_final
hold_classes eco_final FF 20
