# the project's checks and the hand-off of release 1.0, run on the ECO's layout
ECO_FINAL := $(ECO_FLOW)/15_eco_final
ECO_CHECKS := $(EB)/checks
ECO_MADE_BY := make eco-final, eco/llr_limit/final.tcl

.PHONY: eco-checks eco-handoff eco-check-scripts-fail eco-view-changes eco-view-changes-fail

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
# comparisons of the pins and of the timing views with release 1.0 are new.
eco-check-scripts-fail: eco-copy eco-view-changes-fail
	$(MAKE) --no-print-directory $(ECO_VARIABLES) check-abstract-unchanged-fail

# The timing views of 1.1 against those of 1.0, arc by arc, for the integration notes. An arc missing from either
# view or related to another clock fails; the changes of the tables are listed by port.
ECO_VIEWS := $(ECO_FLOW)/handoff
ECO_VIEW_CHANGES := $(EB)/view_changes.txt
view_changes = python3 flow/view_changes.py --reference $(RELEASE)/handoff --handoff $(1)

eco-view-changes: eco-handoff
	$(call view_changes,$(ECO_VIEWS)) > $(ECO_VIEW_CHANGES); status=$$?; \
	    grep -E '^(FAIL|CHECK|GROUP)' $(ECO_VIEW_CHANGES); echo "listed in $(ECO_VIEW_CHANGES)"; exit $$status

# its bad input: the fast view with one clk_ring arc related to clk_sym
ECO_BAD_VIEWS := $(EB)/bad_views
eco-view-changes-fail: CHECKS = $(ECO_CHECKS)
eco-view-changes-fail: eco-handoff
	@rm -rf $(ECO_BAD_VIEWS) && mkdir -p $(ECO_BAD_VIEWS) && ln -s $(abspath $(ECO_VIEWS))/pdnp_SS.lib $(ECO_BAD_VIEWS)/
	@awk -f $(BAD)/ring_arc_to_sym.awk $(ECO_VIEWS)/pdnp_FF.lib > $(ECO_BAD_VIEWS)/pdnp_FF.lib
	$(call check_fails,eco_view_ring_arc_to_sym,$(call view_changes,$(ECO_BAD_VIEWS)),FAIL .* is related to clk_sym, in the reference to clk_ring at FF)

# one check on the ECO, such as make eco-check-loop
eco-check-%: eco-copy
	$(MAKE) --no-print-directory $(ECO_VARIABLES) check-$*

# after release 1.3.1: the DRC deck's draws on the 1.1 layout, counted as on the grade's. The default draw is that of
# the 1.1 sign-off run, and make eco-drc-seeds makes the draws of seeds 1 to 30 (about 14 minutes and 3.3 GB each,
# ECO_DRC_PARALLEL at a time), each in its own folder. make eco-drc-windows counts the windows that the draws
# judged, lists those that none picked, and the grid cells that hold the cells that the ECO added (those of the 1.1
# layout whose names the 1.0 layout does not hold; speed_grade/drc_windows.py --new-since), with the draws that
# judged each. Neither is part of make signoff.
.PHONY: eco-drc-seeds eco-drc-windows eco-drc-windows-fail
ECO_DRC_SEEDS := $(shell seq 1 30)
ECO_DRC_PARALLEL ?= 5
ECO_DRC_RUNS := build/signoff/pdnp_llr_limit $(foreach seed,$(ECO_DRC_SEEDS),build/signoff/eco_drc_seed$(seed))
ECO_CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
# $(1) run folders, $(2) the reference layout
eco_drc_windows = python3 speed_grade/drc_windows.py --def $(ECO_FINAL).def $(addprefix --lef ,$(ECO_CELL_LEFS)) \
    --new-since $(2) $(1)
eco-drc-seeds:
	printf '%s\n' $(ECO_DRC_SEEDS) | xargs -P $(ECO_DRC_PARALLEL) -I SEED sh -c \
	    'signoff run signoff/pdnp_llr_limit.toml --only drc --seed SEED -j 3 --out build/signoff/eco_drc_seedSEED \
	     > build/signoff/eco_drc_seedSEED.log 2>&1; tail -1 build/signoff/eco_drc_seedSEED.log'

eco-drc-windows:
	$(call eco_drc_windows,$(ECO_DRC_RUNS),$(FINAL).def) > $(EB)/drc_windows.txt; status=$$?; \
	    grep -v '^UNJUDGED' $(EB)/drc_windows.txt; echo "listed in $(EB)/drc_windows.txt"; exit $$status

# its bad input: the 1.1 layout as its own reference, which leaves no new cell
eco-drc-windows-fail: CHECKS = $(EB)/checks_bad
eco-drc-windows-fail:
	$(call check_fails,eco_drc_window_no_new_cell,$(call eco_drc_windows,build/signoff/pdnp_llr_limit,$(ECO_FINAL).def),FAIL [0-9]* instances in .*15_eco_final.def. 0 new ones)
