set corners {SS FF}
source flow/settings.tcl
read_db $build/10_recover.odb
set ::clock_tree_built 1
source flow/scenes.tcl

# fill
# Plain fillers only: decap cells put in after routing can break the spacing to the wires.
# Each threshold has its own, to match the implant of its neighbours.
set fillers {}
foreach vt {L R SL} { lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }
filler_placement $fillers
global_connect
check_placement -verbose

write_db $build/11_final.odb
write_def $build/11_final.def
write_verilog -remove_cells [concat $fillers $tap_master] $build/11_final.v

# extraction
source flow/extraction.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/11_final.spef
read_spef $build/11_final.spef

source flow/summary.tcl
source flow/clocks.tcl
source flow/hold_classes.tcl
stage_summary final
clock_report final
hold_classes final FF 20
