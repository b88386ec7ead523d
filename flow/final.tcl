set corners {SS FF}
source flow/settings.tcl
read_db $build/9_route_detail.odb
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

write_db $build/10_final.odb
write_def $build/10_final.def
write_verilog -remove_cells [concat $fillers $tap_master] $build/10_final.v

# extraction
# The rules carry no via resistance, so each cut layer takes the platform's value per cut. The
# kit has a single set of rules, so the one SPEF serves both corners.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/10_final.spef
read_spef $build/10_final.spef

source flow/summary.tcl
source flow/clocks.tcl
stage_summary final
clock_report final
