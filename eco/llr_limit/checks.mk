# the project's checks and the hand-off of release 1.0, run on the ECO's layout
ECO_FINAL := $(ECO_FLOW)/15_eco_final
ECO_CHECKS := $(EB)/checks
ECO_MADE_BY := make eco-final, eco/llr_limit/final.tcl

.PHONY: eco-checks eco-handoff eco-check-scripts-fail

# The floorplan is that of release 1.0, which the ECO keeps, so the starting utilization is read from
# its scan-inserted netlist before placement.
ECO_VARIABLES = B=$(ECO_FLOW) FLOW_BUILD=$(ECO_FLOW) FLOW_NETLIST=$(ECO_NETLIST) FINAL=$(ECO_FINAL) CHECKS=$(ECO_CHECKS) DESIGN=$(EB)/design.json \
    SYNTH_NETLIST=$(ECO_NETLIST) CHECK_DATABASE=$(ECO_FINAL).odb CHECK_PLACED_DEF=$(ECO_FINAL).def \
    CHECK_START_DEF=$(B)/3_scan_swap.def BENCH=$(EB)/$(BENCH) BENCH_CELLS='$(addprefix $(EB)/,$(BENCH_CELLS))' \
    BENCH_MACROS='$(addprefix $(EB)/,$(BENCH_MACROS))' ABSTRACT_REFERENCE=$(H)

eco-checks: eco-copy
	$(MAKE) --no-print-directory $(ECO_VARIABLES) checks

# the hand-off views and reports of the ECO, beside its final database
eco-handoff: eco-copy
	@mkdir -p $(ECO_FLOW)/logs
	$(MAKE) --no-print-directory $(ECO_VARIABLES) HANDOFF_TARGET='make eco-handoff' FINAL_MADE_BY='$(ECO_MADE_BY)' \
	    GDS_MADE_BY='$(ECO_MADE_BY) ($(notdir $(ECO_FINAL)).gds)' handoff

# The checks' scripts are those of release 1.0 and are seen to fail by make check-scripts-fail. Only the
# comparison of the pins with release 1.0 is new.
eco-check-scripts-fail: eco-copy
	$(MAKE) --no-print-directory $(ECO_VARIABLES) check-abstract-unchanged-fail

# one check on the ECO, such as make eco-check-loop
eco-check-%: eco-copy
	$(MAKE) --no-print-directory $(ECO_VARIABLES) check-$*
