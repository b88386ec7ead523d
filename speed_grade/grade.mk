# release 1.3: the 1.1 GHz speed grade, the function of release 1.2 implemented again from RTL to GDS
# with clk_sym at 0.908 ns, built in its copy (flow/derivative.mk)
SG_NAME := speed_grade
SG := build/$(SG_NAME)
SG_PERIOD := 0.908
# the copy's own build folder, as seen from the project's root
SG_FLOW := $(SG)/build/flow
SG_FINAL := $(SG_FLOW)/11_final
# the grade's sources: those of release 1.2, the grade's bench patch (release 1.3.1: the in-flight case of run
# test=limit lengthened for its period) and its ring patch (run test=ring's requests at the end of a handshake),
# then the grade's own combinational patch, if any
SG_PATCHES := $(PR_PATCHES) speed_grade/bench.patch speed_grade/ring.patch $(wildcard speed_grade/rtl.patch)

# The sign-off runs the bench from the project's root, where it reads the cases of the grade's copy.
$(eval $(call derivative,sg,$(SG),speed_grade,$(SG_PATCHES),signoff/pdnp_speed_grade.limits.toml,$(SG_PERIOD),build/speed_grade/tests))

# the grade's flow, its hand-off and its checks, as the block's own targets do them
.PHONY: signoff-speed-grade sg-breakdown sg-measure-whole sg-ci
SG_RUN := build/signoff/pdnp_speed_grade
signoff-speed-grade: sg-gds sg-handoff sg-final_picture sg-path_classes
	signoff run signoff/pdnp_speed_grade.toml -j $(THREADS) --out $(SG_RUN)
	$(MAKE) --no-print-directory sg-checks
	$(MAKE) --no-print-directory sg-check-pin-order
	$(MAKE) --no-print-directory sg-check-pin-order-fail
	$(MAKE) --no-print-directory sg-view-changes
	$(MAKE) --no-print-directory sg-view-changes-fail
	$(MAKE) --no-print-directory sg-bench-periods
	$(MAKE) --no-print-directory sg-bench-guard-fail
	$(MAKE) --no-print-directory sg-ring-mutant-fail
	$(MAKE) --no-print-directory sg-equiv-final
	$(MAKE) --no-print-directory sg-breakdown
	$(MAKE) --no-print-directory sg-power-compare
	$(MAKE) --no-print-directory sg-power-compare-fail

# power over the streaming window by unit, group, threshold and kind, from the grade's sign-off run
SG_MEASURE := $(SG)/measure
sg-breakdown:
	$(call pr_breakdown,$(SG_RUN),$(SG_FINAL).def,signoff/pdnp_speed_grade.limits.toml,$(SG_MEASURE)/final_breakdown.txt,\
	    signoff run signoff/pdnp_speed_grade.toml)

# release 1.3.1: the grade's power over its window against 1.2's (make pr-breakdown-final, from 1.2's sign-off run)
# by kind, group, unit and threshold, with leakage, and 1.2's dynamic power scaled to the grade's period
.PHONY: sg-power-compare sg-power-compare-fail
sg_power_compare = python3 speed_grade/power_compare.py --reference $(PR_MEASURE)/final_breakdown.txt --grade $(1) \
    --reference-period 1.0 --grade-period $(SG_PERIOD)
sg-power-compare:
	$(MAKE) --no-print-directory pr-breakdown-final > /dev/null
	$(call sg_power_compare,$(SG_MEASURE)/final_breakdown.txt) > $(SG_MEASURE)/power_compare.txt; status=$$?; \
	    cat $(SG_MEASURE)/power_compare.txt; exit $$status

# its bad input: the grade's breakdown with one row of the threshold table lost
sg-power-compare-fail: CHECKS = $(SG)/checks_bad
sg-power-compare-fail:
	@mkdir -p $(SG)/checks_bad && sed -f $(BAD)/breakdown_row_lost.sed $(SG_MEASURE)/final_breakdown.txt > $(SG)/checks_bad/breakdown_row_lost.txt
	$(call check_fails,sg_power_compare_row_lost,$(call sg_power_compare,$(SG)/checks_bad/breakdown_row_lost.txt),FAIL .* the threshold table.s rows add up to)

# power over the whole workload run, as release 1.2 is measured there (make pr-measure-final-whole): the
# grade's configuration with the limits of release 1.1, which set no window, and its faults left out
$(SG_MEASURE)/speed_grade_whole.toml: signoff/pdnp_speed_grade.toml
	@mkdir -p $(@D)
	sed -e 's|^include = "signoff/pdnp_speed_grade.limits.toml"|include = "signoff/pdnp_llr_limit.limits.toml"|' \
	    -e '/^# the project.s own checks/,$$d' $< > $@
	grep -q 'pdnp_llr_limit.limits.toml' $@
	! grep -q '^\[\[fault\]\]' $@

sg-measure-whole: $(SG_MEASURE)/speed_grade_whole.toml sg-gds
	signoff run $< --only power -j $(THREADS) --out build/signoff/sg_measure_whole
	$(call pr_breakdown,build/signoff/sg_measure_whole,$(SG_FINAL).def,signoff/pdnp_llr_limit.limits.toml,\
	    $(SG_MEASURE)/whole_breakdown.txt,make sg-measure-whole)

# CI of the grade: its flow through placement with the constraint audit, the early sign-off on its placed DEF
# and the proof of its placed netlist. The copy's CI targets see the grade's constraints and flow. The source
# checks of the grade (make sg-ci-signoff) run in make signoff, inside the grade's whole sign-off: with them CI
# took 22 minutes on a clean clone, and the grade's sources are those of 1.2, which CI checks in ci-pr.
.PHONY: sg-ci-signoff
sg-ci-signoff: sg-copy
	signoff run signoff/pdnp_speed_grade.toml --only $(SIGNOFF_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/ci_speed_grade

sg-ci: sg-copy
	$(MAKE) --no-print-directory sg-place
	$(MAKE) --no-print-directory sg-ci-audit
	$(MAKE) --no-print-directory sg-ci-audit-cases
	signoff run signoff/pdnp_speed_grade.toml --early $(SG_FLOW)/6_place_detail.def -j $(SIGNOFF_JOBS) --out build/signoff/sg_early
	$(MAKE) --no-print-directory sg-equiv

# signal pins on the edges and in the order of release 1.2, and the same check on a layout with two pins exchanged
.PHONY: sg-check-pin-order sg-check-pin-order-fail
SG_PIN_REFERENCE := $(PR_FLOW)/20_pr_final.def
sg-check-pin-order:
	python3 speed_grade/pin_order.py --layout $(SG_FINAL).def --reference $(SG_PIN_REFERENCE)

sg-check-pin-order-fail:
	@mkdir -p $(SG)/checks_bad
	sed -f tests/cases/checks/pin_order_swapped.sed $(SG_FINAL).def > $(SG)/checks_bad/pin_order_swapped.def
	@if python3 speed_grade/pin_order.py --layout $(SG)/checks_bad/pin_order_swapped.def --reference $(SG_PIN_REFERENCE) \
	    > $(SG)/checks_bad/pin_order.log; then echo "FAIL pin order: the check passed two exchanged pins"; exit 1; fi
	grep -q 'FAIL east edge: pin' $(SG)/checks_bad/pin_order.log && grep 'FAIL east edge' $(SG)/checks_bad/pin_order.log

# release 1.3.1: the grade's timing views against those of 1.2, arc by arc (an arc lost, added or related to another
# clock fails). Their tables span other slews and loads, so they are compared at every point of either table that
# lies inside the other's axes, each value read from the other table by bilinear interpolation (--common), and each
# arc's change is listed at a 20 ps transition and the constraints' output load of 4 fF (--at).
.PHONY: sg-view-changes sg-view-changes-fail
SG_VIEW_CHANGES := $(SG)/view_changes.txt
sg_view_changes = python3 flow/view_changes.py --reference $(PR_FLOW)/handoff --handoff $(1) --common --at 20,4 \
    --report 2.0 --shown 40
sg-view-changes:
	$(call sg_view_changes,$(SG_FLOW)/handoff) > $(SG_VIEW_CHANGES); status=$$?; \
	    grep -E '^(FAIL|CHECK)' $(SG_VIEW_CHANGES); echo "listed in $(SG_VIEW_CHANGES)"; exit $$status

# its bad input: the grade's fast view with one clk_ring arc related to clk_sym
SG_BAD_VIEWS := $(SG)/checks_bad/views
sg-view-changes-fail: CHECKS = $(SG)/checks_bad
sg-view-changes-fail:
	@rm -rf $(SG_BAD_VIEWS) && mkdir -p $(SG_BAD_VIEWS) && ln -s $(abspath $(SG_FLOW))/handoff/pdnp_SS.lib $(SG_BAD_VIEWS)/
	@awk -f $(BAD)/ring_arc_to_sym.awk $(SG_FLOW)/handoff/pdnp_FF.lib > $(SG_BAD_VIEWS)/pdnp_FF.lib
	$(call check_fails,sg_view_ring_arc_to_sym,$(call sg_view_changes,$(SG_BAD_VIEWS)),FAIL .* is related to clk_sym, in the reference to clk_ring at FF)

# after release 1.3.1: the points of either table that lie outside the other's axes (up to 3.8 ps or fF beyond
# them, at the ends of the slew and load axes), which --common leaves out, compared as well by linear extrapolation
# of the other table (--extrapolate); a point more than 10 ps or fF beyond fails. Not part of make signoff.
.PHONY: sg-view-extrapolated sg-view-extrapolated-fail
SG_VIEW_EXTRAPOLATED := $(SG)/view_changes_extrapolated.txt
sg-view-extrapolated:
	$(call sg_view_changes,$(SG_FLOW)/handoff) --extrapolate --within 10 > $(SG_VIEW_EXTRAPOLATED); status=$$?; \
	    grep -E '^(FAIL|CHECK|EXTRAPOLATED)' $(SG_VIEW_EXTRAPOLATED); echo "listed in $(SG_VIEW_EXTRAPOLATED)"; \
	    exit $$status

# its bad input: the grade's fast view with its last load point moved from 92.16 to 184.32 fF
SG_BAD_AXIS_VIEWS := $(SG)/checks_bad/views_axis
sg-view-extrapolated-fail: CHECKS = $(SG)/checks_bad
sg-view-extrapolated-fail:
	@rm -rf $(SG_BAD_AXIS_VIEWS) && mkdir -p $(SG_BAD_AXIS_VIEWS) && \
	    ln -s $(abspath $(SG_FLOW))/handoff/pdnp_SS.lib $(SG_BAD_AXIS_VIEWS)/
	@sed -f $(BAD)/load_axis_doubled.sed $(SG_FLOW)/handoff/pdnp_FF.lib > $(SG_BAD_AXIS_VIEWS)/pdnp_FF.lib
	$(call check_fails,sg_view_load_axis_doubled,$(call sg_view_changes,$(SG_BAD_AXIS_VIEWS)) --extrapolate --within 10,FAIL .* points lie more than 10 beyond the other table.s axes .*at FF)

# release 1.3.1: the DRC deck's draws on the grade's layout. The deck judges 51 of the die's 252 windows of about
# 10 um in a run; the whole sign-off makes the default draw, and make sg-drc-seeds makes the draws of seeds 1 to 30
# (12 to 18 minutes and 3.3 GB each, SG_DRC_PARALLEL at a time): 1 to 18 as on releases 1.1 and 1.2, and 19 to 30
# after release 1.3.1 for the windows that those left unjudged. Each stays in its own folder. make sg-drc-windows counts the windows that the draws judged and lists those that none picked.
.PHONY: sg-drc-seeds sg-drc-windows sg-drc-windows-fail
SG_DRC_SEEDS := $(shell seq 1 30)
SG_DRC_PARALLEL ?= 3
SG_DRC_RUNS := $(SG_RUN) $(foreach seed,$(SG_DRC_SEEDS),build/signoff/sg_drc_seed$(seed))
sg-drc-seeds:
	printf '%s\n' $(SG_DRC_SEEDS) | xargs -P $(SG_DRC_PARALLEL) -I SEED sh -c \
	    'signoff run signoff/pdnp_speed_grade.toml --only drc --seed SEED -j 3 --out build/signoff/sg_drc_seedSEED \
	     > build/signoff/sg_drc_seedSEED.log 2>&1; tail -1 build/signoff/sg_drc_seedSEED.log'

sg-drc-windows:
	python3 speed_grade/drc_windows.py --def $(SG_FINAL).def $(SG_DRC_RUNS) > $(SG)/drc_windows.txt; status=$$?; \
	    grep -v '^UNJUDGED' $(SG)/drc_windows.txt; echo "listed in $(SG)/drc_windows.txt"; exit $$status

# its bad input: a draw whose one window file is cut short
sg-drc-windows-fail: CHECKS = $(SG)/checks_bad
sg-drc-windows-fail:
	@rm -rf $(SG)/checks_bad/drc_cut && mkdir -p $(SG)/checks_bad/drc_cut/drc
	@head -c 4096 $(SG_RUN)/drc/window0.gds > $(SG)/checks_bad/drc_cut/drc/window0.gds
	$(call check_fails,sg_drc_window_cut,python3 speed_grade/drc_windows.py --def $(SG_FINAL).def $(SG)/checks_bad/drc_cut,FAIL .*window0.gds)

# small layout picture of the grade for the README, drawn by KLayout from its final DEF
doc/layout_speed_grade.png: $(SG_FINAL).def flow/picture.py
	@mkdir -p $(SG_FLOW)/logs
	$(STREAM) flow/picture.py -rd platform=$(PLATFORM) -rd design=pdnp -rd source=$(SG_FINAL).def -rd lefs="$(STREAM_LEFS)" \
	    -rd target=$@ -rd width=480 > $(SG_FLOW)/logs/doc_picture.log 2>&1

# release 1.3.1: the grade's bench (speed_grade/bench.patch) across clk_sym periods, run by the project's simulator
# (BENCH_SIM) from the project's root as the sign-off runs it, each run judged by speed_grade/bench_periods.py.
# - run test=limit at every even picosecond from 0.900 to 1.000 ns, four seeds of the bench's $urandom each;
# - all twelve runs at 0.908 ns on the grade's RTL and at 1.000 ns on the RTL of release 1.2 (its copy), the
#   workload's summary line (cycles, first edge, pairs, latency) and figures equal to the locked bench's there;
# - the bad input: the locked in-flight case (release 1.1's, 2,552 cycles) at 0.908 ns must fail on the guard.
.PHONY: sg-bench-periods sg-bench-guard-fail sg-bench-ci
SG_BENCH_OUT := $(SG)/bench_periods
SG_BENCH_JOBS ?= 12
SG_BENCH = python3 speed_grade/bench_periods.py --command "$(BENCH_SIM)" --jobs $(SG_BENCH_JOBS)
sg-bench-periods: sg-copy pr-copy eco-copy
	rm -rf $(SG_BENCH_OUT)/limit $(SG_BENCH_OUT)/locked $(SG_BENCH_OUT)/all_0.908 $(SG_BENCH_OUT)/all_1.000
	$(SG_BENCH) --design $(SG)/signoff_design.json --tests limit --periods 0.900:1.000:0.002 --seeds 1,2,3,4 \
	    --out $(SG_BENCH_OUT)/limit
	$(SG_BENCH) --design $(PR)/design.json --tests workload --periods 0.908,1.000 --out $(SG_BENCH_OUT)/locked \
	    --table $(SG_BENCH_OUT)/locked/table.txt
	$(SG_BENCH) --design $(SG)/signoff_design.json --periods 0.908 --out $(SG_BENCH_OUT)/all_0.908 \
	    --table $(SG_BENCH_OUT)/all_0.908/table.txt --same-as $(SG_BENCH_OUT)/locked/table.txt
	$(SG_BENCH) --design $(SG)/signoff_design.json --rtl-from $(PR)/design.json --periods 1.000 \
	    --out $(SG_BENCH_OUT)/all_1.000 --table $(SG_BENCH_OUT)/all_1.000/table.txt \
	    --same-as $(SG_BENCH_OUT)/locked/table.txt

SG_GUARD_ROOT := $(SG_BENCH_OUT)/guard_root
sg-bench-guard-fail: sg-copy pr-copy
	rm -rf $(SG_GUARD_ROOT) $(SG_BENCH_OUT)/guard && mkdir -p $(SG_GUARD_ROOT)/build/speed_grade/tests
	cp -r $(SG)/tests/cases $(SG_GUARD_ROOT)/build/speed_grade/tests/
	cp $(PR)/tests/cases/inflight_*.hex $(SG_GUARD_ROOT)/build/speed_grade/tests/cases/
	test "$$(head -1 $(SG_GUARD_ROOT)/build/speed_grade/tests/cases/inflight_in.hex)" = 09f8
	$(SG_BENCH) --design $(SG)/signoff_design.json --tests limit --periods 0.908 --cwd $(SG_GUARD_ROOT) \
	    --out $(SG_BENCH_OUT)/guard --expect-fail 'stream too short for LLR_LIMIT write'

# mutant 93 of the grade's sign-off, acknowledge_seen stuck at 0 in the ring node's exit from WAIT_ACKNOWLEDGE,
# which holds the request one clk_ring cycle longer: run test=ring must fail on its follow-up pairs
.PHONY: sg-ring-mutant-fail
SG_RING_MUTANT := $(SG_BENCH_OUT)/ring_mutant
sg-ring-mutant-fail: sg-copy
	rm -rf $(SG_RING_MUTANT) && mkdir -p $(SG_RING_MUTANT) && cp -r $(SG)/rtl $(SG_RING_MUTANT)/
	sed -i "s/(acknowledge_seen || slot_done_q\[pending_slot_q\])/(1'b0 || slot_done_q[pending_slot_q])/" \
	    $(SG_RING_MUTANT)/rtl/pdnp_ring.sv
	test "$$(grep -c "(1'b0 || slot_done_q\[pending_slot_q\])" $(SG_RING_MUTANT)/rtl/pdnp_ring.sv)" = 1
	sed 's|"$(SG)/rtl/|"$(SG_RING_MUTANT)/rtl/|' $(SG)/signoff_design.json > $(SG_RING_MUTANT)/design.json
	! grep -q '"$(SG)/rtl/' $(SG_RING_MUTANT)/design.json
	$(SG_BENCH) --design $(SG)/signoff_design.json --rtl-from $(SG_RING_MUTANT)/design.json --tests ring \
	    --periods $(SG_PERIOD) --out $(SG_RING_MUTANT)/run --expect-fail 'read 9 clk_ring edges after a write'

# in CI: the grade's model tests, whose test_cases_current regenerates every case of the patched copy and
# compares it with the cases that the patch brings
.PHONY: ci-sg-model
ci-sg-model: sg-copy
	python3 $(SG)/model/test_model.py

# in CI: the grade's run test=limit at 0.908 ns on its RTL, and the guard on the locked in-flight case
sg-bench-ci: sg-copy
	rm -rf $(SG_BENCH_OUT)/ci
	$(SG_BENCH) --design $(SG)/signoff_design.json --tests limit --periods $(SG_PERIOD) --out $(SG_BENCH_OUT)/ci
	$(MAKE) --no-print-directory sg-bench-guard-fail
