# release 1.4: the dual-actuator derivative, the function of release 1.2 at 1.0 GHz implemented again from RTL
# to GDS in a 2:1 outline with spare cells, built in its copy (flow/derivative.mk)
DUAL_NAME := dual
DUAL := build/$(DUAL_NAME)
DUAL_PERIOD := 1.0
DUAL_FLOW := $(DUAL)/build/flow
DUAL_FINAL := $(DUAL_FLOW)/11_final
DUAL_LIMITS := signoff/pdnp_dual.limits.toml
# the sources of release 1.2 with its locked bench, unchanged
DUAL_PATCHES := $(PR_PATCHES)

$(eval $(call derivative,dual,$(DUAL),dual,$(DUAL_PATCHES),$(DUAL_LIMITS),$(DUAL_PERIOD),build/eco/llr_limit/tests))

# the derivative's flow, its hand-off and its checks, as the block's own targets do them
.PHONY: signoff-dual dual-breakdown dual-ci
DUAL_RUN := build/signoff/pdnp_dual
signoff-dual: eco-copy dual-gds dual-handoff dual-final_picture dual-path_classes
	$(MAKE) --no-print-directory dual-ci
	signoff run signoff/pdnp_dual.toml -j $(THREADS) --out $(DUAL_RUN)
	$(MAKE) --no-print-directory dual-checks
	$(MAKE) --no-print-directory dual-check-spares
	$(MAKE) --no-print-directory dual-check-spares-fail
	$(MAKE) --no-print-directory dual-check-pin-column
	$(MAKE) --no-print-directory dual-check-pin-column-fail
	$(MAKE) --no-print-directory dual-view-changes
	$(MAKE) --no-print-directory dual-view-changes-fail
	$(MAKE) --no-print-directory dual-equiv-final
	$(MAKE) --no-print-directory dual-breakdown
	$(MAKE) --no-print-directory dual-power-compare
	$(MAKE) --no-print-directory dual-power-compare-fail
	$(MAKE) --no-print-directory dual-pair
	$(MAKE) --no-print-directory dual-pair-fail

# the derivative's flow through placement with the constraint audit, the early sign-off on its placed DEF and the
# proof of its placed netlist, as CI does them for the block and the grade; they run in make signoff, since with
# them CI would take about 24 minutes
dual-ci: dual-copy
	$(MAKE) --no-print-directory dual-place
	$(MAKE) --no-print-directory dual-ci-audit
	$(MAKE) --no-print-directory dual-ci-audit-cases
	signoff run signoff/pdnp_dual.toml --early $(DUAL_FLOW)/6_place_detail.def -j $(SIGNOFF_JOBS) --out build/signoff/dual_early
	$(MAKE) --no-print-directory dual-equiv

# power over the streaming window by unit, group, threshold and kind, from the derivative's sign-off run, and
# against release 1.2's (make pr-breakdown-final, from 1.2's sign-off run) at the same period
DUAL_MEASURE := $(DUAL)/measure
dual-breakdown:
	$(call pr_breakdown,$(DUAL_RUN),$(DUAL_FINAL).def,$(DUAL_LIMITS),$(DUAL_MEASURE)/final_breakdown.txt,\
	    signoff run signoff/pdnp_dual.toml)

# power over the whole workload run, as release 1.2 and the grade are measured there (make pr-measure-final-whole,
# make sg-measure-whole): the derivative's configuration with the limits of release 1.1, which set no window, and
# its faults left out; not part of make signoff
.PHONY: dual-measure-whole
$(DUAL_MEASURE)/dual_whole.toml: signoff/pdnp_dual.toml
	@mkdir -p $(@D)
	sed -e 's|^include = "signoff/pdnp_dual.limits.toml"|include = "signoff/pdnp_llr_limit.limits.toml"|' \
	    -e '/^# the project.s own checks/,$$d' $< > $@
	grep -q 'pdnp_llr_limit.limits.toml' $@
	! grep -q '^\[\[fault\]\]' $@

dual-measure-whole: $(DUAL_MEASURE)/dual_whole.toml dual-gds
	signoff run $< --only power -j $(THREADS) --out build/signoff/dual_measure_whole
	$(call pr_breakdown,build/signoff/dual_measure_whole,$(DUAL_FINAL).def,signoff/pdnp_llr_limit.limits.toml,\
	    $(DUAL_MEASURE)/whole_breakdown.txt,make dual-measure-whole)

.PHONY: dual-power-compare dual-power-compare-fail
dual_power_compare = python3 speed_grade/power_compare.py --reference $(PR_MEASURE)/final_breakdown.txt --grade $(1) \
    --reference-period 1.0 --grade-period $(DUAL_PERIOD) --name derivative
dual-power-compare:
	$(MAKE) --no-print-directory pr-breakdown-final > /dev/null
	$(call dual_power_compare,$(DUAL_MEASURE)/final_breakdown.txt) > $(DUAL_MEASURE)/power_compare.txt; status=$$?; \
	    cat $(DUAL_MEASURE)/power_compare.txt; exit $$status

# its bad input: the derivative's breakdown with one row of the threshold table lost
dual-power-compare-fail: CHECKS = $(DUAL)/checks_bad
dual-power-compare-fail:
	@mkdir -p $(DUAL)/checks_bad && sed -f $(BAD)/breakdown_row_lost.sed $(DUAL_MEASURE)/final_breakdown.txt > $(DUAL)/checks_bad/breakdown_row_lost.txt
	$(call check_fails,dual_power_compare_row_lost,$(call dual_power_compare,$(DUAL)/checks_bad/breakdown_row_lost.txt),FAIL .* the threshold table.s rows add up to)

# wr_out[i] under wr_in[i] within one M7 track, and the same check on a layout with one wr_out pin moved two
# tracks east
.PHONY: dual-check-pin-column dual-check-pin-column-fail
dual_pin_column = python3 dual/pin_column.py --tech $(PLATFORM)/lef/asap7_tech_1x_201209.lef --layout $(1)
dual-check-pin-column:
	$(call dual_pin_column,$(DUAL_FINAL).def)

dual-check-pin-column-fail: CHECKS = $(DUAL)/checks_bad
dual-check-pin-column-fail:
	@mkdir -p $(DUAL)/checks_bad && awk -f tests/cases/checks/wr_out_moved.awk $(DUAL_FINAL).def > $(DUAL)/checks_bad/wr_out_moved.def
	$(call check_fails,dual_wr_out_moved,$(call dual_pin_column,$(DUAL)/checks_bad/wr_out_moved.def),FAIL wr_out.7. at x)

# the derivative's timing views against those of 1.2, arc by arc, as for the grade
.PHONY: dual-view-changes dual-view-changes-fail
DUAL_VIEW_CHANGES := $(DUAL)/view_changes.txt
dual_view_changes = python3 flow/view_changes.py --reference $(PR_FLOW)/handoff --handoff $(1) --common --at 20,4 \
    --report 2.0 --shown 40
dual-view-changes:
	$(call dual_view_changes,$(DUAL_FLOW)/handoff) > $(DUAL_VIEW_CHANGES); status=$$?; \
	    grep -E '^(FAIL|CHECK)' $(DUAL_VIEW_CHANGES); echo "listed in $(DUAL_VIEW_CHANGES)"; exit $$status

# its bad input: the derivative's fast view with one clk_ring arc related to clk_sym
DUAL_BAD_VIEWS := $(DUAL)/checks_bad/views
dual-view-changes-fail: CHECKS = $(DUAL)/checks_bad
dual-view-changes-fail:
	@rm -rf $(DUAL_BAD_VIEWS) && mkdir -p $(DUAL_BAD_VIEWS) && ln -s $(abspath $(DUAL_FLOW))/handoff/pdnp_SS.lib $(DUAL_BAD_VIEWS)/
	@awk -f $(BAD)/ring_arc_to_sym.awk $(DUAL_FLOW)/handoff/pdnp_FF.lib > $(DUAL_BAD_VIEWS)/pdnp_FF.lib
	$(call check_fails,dual_view_ring_arc_to_sym,$(call dual_view_changes,$(DUAL_BAD_VIEWS)),FAIL .* is related to clk_sym, in the reference to clk_ring at FF)

# the recovery margin: the flow's extracted SS slack on the final layout against the sign-off's, endpoint by
# endpoint in both modes, run inside the copy with the derivative's constraints
.PHONY: dual-recover-margin
DUAL_MARGIN := $(DUAL_FLOW)/reports/margin.txt
dual-recover-margin:
	@test -f $(DUAL_RUN)/report.json || { echo "FAIL no sign-off run $(DUAL_RUN)"; exit 1; }
	cd $(DUAL) && FLOW_BUILD=build/flow PR_START=build/flow/11_final PR_SIGNOFF_TIMING=$(abspath $(DUAL_RUN))/timing \
	    $(LAYOUT) eco/power_recovery/margin.tcl > build/flow/logs/margin.log 2>&1 || { tail -3 build/flow/logs/margin.log; exit 1; }
	grep '^MARGIN .* endpoints' $(DUAL_FLOW)/logs/margin.log > $(DUAL_MARGIN)
	grep '^MARGIN .* sign-off ' $(DUAL_FLOW)/logs/margin.log | awk '{ print $$NF, $$0 }' | sort -g -r | cut -d' ' -f2- >> $(DUAL_MARGIN)
	head -6 $(DUAL_MARGIN)

# after release 1.4: the DRC deck's draws on the derivative's layout. The deck judges 53 of the die's 264 windows in a
# run; the whole sign-off makes the default draw, and make dual-drc-seeds the draws of DUAL_DRC_SEEDS, each in its own
# folder, DUAL_DRC_PARALLEL at a time. make dual-drc-windows counts the windows that the draws judged and lists those
# that none picked. Not part of make signoff.
.PHONY: dual-drc-seeds dual-drc-windows dual-drc-windows-fail
DUAL_DRC_SEEDS ?= $(shell seq 1 10)
DUAL_DRC_PARALLEL ?= 2
DUAL_DRC_RUNS := $(DUAL_RUN) $(foreach seed,$(DUAL_DRC_SEEDS),build/signoff/dual_drc_seed$(seed))
dual-drc-seeds:
	printf '%s\n' $(DUAL_DRC_SEEDS) | xargs -P $(DUAL_DRC_PARALLEL) -I SEED sh -c \
	    'signoff run signoff/pdnp_dual.toml --only drc --seed SEED -j 3 --out build/signoff/dual_drc_seedSEED \
	     > build/signoff/dual_drc_seedSEED.log 2>&1; tail -1 build/signoff/dual_drc_seedSEED.log'

dual-drc-windows:
	python3 speed_grade/drc_windows.py --def $(DUAL_FINAL).def --columns 22 --rows 12 $(DUAL_DRC_RUNS) > $(DUAL)/drc_windows.txt; status=$$?; \
	    grep -v '^UNJUDGED' $(DUAL)/drc_windows.txt; echo "listed in $(DUAL)/drc_windows.txt"; exit $$status

# its bad input: a draw whose one window file is cut short
dual-drc-windows-fail: CHECKS = $(DUAL)/checks_bad
dual-drc-windows-fail:
	@rm -rf $(DUAL)/checks_bad/drc_cut && mkdir -p $(DUAL)/checks_bad/drc_cut/drc
	@head -c 4096 $(DUAL_RUN)/drc/window0.gds > $(DUAL)/checks_bad/drc_cut/drc/window0.gds
	$(call check_fails,dual_drc_window_cut,python3 speed_grade/drc_windows.py --def $(DUAL_FINAL).def --columns 22 --rows 12 $(DUAL)/checks_bad/drc_cut,FAIL .*window0.gds)

# small layout picture of the derivative for the README, drawn by KLayout from its final DEF
doc/layout_dual.png: $(DUAL_FINAL).def flow/picture.py
	@mkdir -p $(DUAL_FLOW)/logs
	$(STREAM) flow/picture.py -rd platform=$(PLATFORM) -rd design=pdnp -rd source=$(DUAL_FINAL).def -rd lefs="$(STREAM_LEFS)" \
	    -rd target=$@ -rd width=480 > $(DUAL_FLOW)/logs/doc_picture.log 2>&1

-include dual/spares.mk
-include dual/pair/pair.mk
