# release 1.6: the ring node's handshake after a read path reset, over the function of release 1.5, implemented
# again from RTL to GDS with the repair's flow in the same die, core and pin sites, built in its copy
RR := build/ring_reset
RR_FLOW := $(RR)/build/flow
RR_FINAL := $(RR_FLOW)/11_final
RR_LIMITS := signoff/pdnp_repair.limits.toml
RR_PATCHES := $(REPAIR_PATCHES) eco/ring_reset/rtl.patch eco/ring_reset/bench.patch

$(eval $(call derivative,ring-reset,$(RR),repair,$(RR_PATCHES),$(RR_LIMITS),$(REPAIR_PERIOD),build/ring_reset/tests))

# the repair's floorplan, clock tree, recovery and final stage, and this folder, join the copy's inputs by content
$(eval $(call derivative_digest,$(RR),level,$(shell find repair ring_reset -type f | sort)))
$(RR)/design.json: $(RR)/digest/level

# the level's flow, its hand-off and its checks
.PHONY: signoff-ring-reset ring-reset-ci ring-reset-ci-signoff ring-reset-ci-model ring-reset-breakdown
RR_RUN := build/signoff/pdnp_ring_reset
# The pin check and the view comparison read release 1.5's final DEF and hand-off views, and the power comparison
# its sign-off run, which make signoff runs before this.
signoff-ring-reset: repair-gds repair-handoff ring-reset-gds ring-reset-handoff ring-reset-final_picture ring-reset-path_classes
	$(MAKE) --no-print-directory ring-reset-ci
	signoff run signoff/pdnp_ring_reset.toml -j $(THREADS) --out $(RR_RUN)
	$(MAKE) --no-print-directory ring-reset-checks
	$(MAKE) --no-print-directory ring-reset-check-pin-sites
	$(MAKE) --no-print-directory ring-reset-check-pin-sites-fail
	$(MAKE) --no-print-directory ring-reset-view-changes
	$(MAKE) --no-print-directory ring-reset-view-changes-fail
	$(MAKE) --no-print-directory ring-reset-equiv-final
	$(MAKE) --no-print-directory ring-reset-breakdown
	$(MAKE) --no-print-directory ring-reset-power-compare
	$(MAKE) --no-print-directory ring-reset-power-compare-fail
	$(MAKE) --no-print-directory ring-reset-recover-margin

# the model's self-checks and the source checks of the sign-off, which CI runs
ring-reset-ci-model: ring-reset-copy
	python3 $(RR)/model/test_model.py

ring-reset-ci-signoff: ring-reset-copy
	signoff run signoff/pdnp_ring_reset.toml --only $(SIGNOFF_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/ci_ring_reset

# the flow through placement with the constraint audit, the early sign-off on the placed DEF and the proof of the
# placed netlist
ring-reset-ci: ring-reset-copy
	$(MAKE) --no-print-directory ring-reset-place
	$(MAKE) --no-print-directory ring-reset-ci-audit
	$(MAKE) --no-print-directory ring-reset-ci-audit-cases
	signoff run signoff/pdnp_ring_reset.toml --early $(RR_FLOW)/6_place_detail.def -j $(SIGNOFF_JOBS) --out build/signoff/ring_reset_early
	$(MAKE) --no-print-directory ring-reset-equiv

# power over the streaming window by unit, group, threshold and kind, from the sign-off run, and against release
# 1.5's (make repair-breakdown)
RR_MEASURE := $(RR)/measure
ring-reset-breakdown:
	$(call pr_breakdown,$(RR_RUN),$(RR_FINAL).def,$(RR_LIMITS),$(RR_MEASURE)/final_breakdown.txt,\
	    signoff run signoff/pdnp_ring_reset.toml)

.PHONY: ring-reset-power-compare ring-reset-power-compare-fail
ring_reset_power_compare = python3 speed_grade/power_compare.py --reference $(REPAIR_MEASURE)/final_breakdown.txt --grade $(1) \
    --reference-period $(REPAIR_PERIOD) --grade-period $(REPAIR_PERIOD) --name ring_reset
ring-reset-power-compare:
	$(MAKE) --no-print-directory repair-breakdown > /dev/null
	$(call ring_reset_power_compare,$(RR_MEASURE)/final_breakdown.txt) > $(RR_MEASURE)/power_compare.txt; status=$$?; \
	    cat $(RR_MEASURE)/power_compare.txt; exit $$status

# its bad input: the breakdown with one row of the threshold table lost
ring-reset-power-compare-fail: CHECKS = $(RR)/checks_bad
ring-reset-power-compare-fail:
	@mkdir -p $(RR)/checks_bad && sed -f $(BAD)/breakdown_row_lost.sed $(RR_MEASURE)/final_breakdown.txt > $(RR)/checks_bad/breakdown_row_lost.txt
	$(call check_fails,ring_reset_power_compare_row_lost,$(call ring_reset_power_compare,$(RR)/checks_bad/breakdown_row_lost.txt),FAIL .* the threshold table.s rows add up to)

# every signal pin at its site of release 1.5, and the same check on a layout with two pins exchanged
.PHONY: ring-reset-check-pin-sites ring-reset-check-pin-sites-fail
ring_reset_pin_sites = python3 repair/pin_sites_check.py --layout $(1) --reference $(REPAIR_FINAL).def
ring-reset-check-pin-sites:
	$(call ring_reset_pin_sites,$(RR_FINAL).def)

ring-reset-check-pin-sites-fail: CHECKS = $(RR)/checks_bad
ring-reset-check-pin-sites-fail:
	@mkdir -p $(RR)/checks_bad
	sed -f tests/cases/checks/pin_order_swapped.sed $(RR_FINAL).def > $(RR)/checks_bad/pin_order_swapped.def
	$(call check_fails,ring_reset_pin_sites_swapped,$(call ring_reset_pin_sites,$(RR)/checks_bad/pin_order_swapped.def),FAIL pin llr_data.4. at)

# the timing views against those of 1.5, arc by arc
.PHONY: ring-reset-view-changes ring-reset-view-changes-fail
RR_VIEW_CHANGES := $(RR)/view_changes.txt
ring_reset_view_changes = python3 flow/view_changes.py --reference $(REPAIR_FLOW)/handoff --handoff $(1) --common --at 20,4 \
    --report 2.0 --shown 40
ring-reset-view-changes:
	$(call ring_reset_view_changes,$(RR_FLOW)/handoff) > $(RR_VIEW_CHANGES); status=$$?; \
	    grep -E '^(FAIL|CHECK)' $(RR_VIEW_CHANGES); echo "listed in $(RR_VIEW_CHANGES)"; exit $$status

# its bad input: the fast view with one clk_ring arc related to clk_sym
RR_BAD_VIEWS := $(RR)/checks_bad/views
ring-reset-view-changes-fail: CHECKS = $(RR)/checks_bad
ring-reset-view-changes-fail:
	@rm -rf $(RR_BAD_VIEWS) && mkdir -p $(RR_BAD_VIEWS) && ln -s $(abspath $(RR_FLOW))/handoff/pdnp_SS.lib $(RR_BAD_VIEWS)/
	@awk -f $(BAD)/ring_arc_to_sym.awk $(RR_FLOW)/handoff/pdnp_FF.lib > $(RR_BAD_VIEWS)/pdnp_FF.lib
	$(call check_fails,ring_reset_view_ring_arc_to_sym,$(call ring_reset_view_changes,$(RR_BAD_VIEWS)),FAIL .* is related to clk_sym, in the reference to clk_ring at FF)

# the recovery margin: the flow's extracted SS slack on the final layout against the sign-off's, endpoint by endpoint
# in both modes
.PHONY: ring-reset-recover-margin
RR_MARGIN := $(RR_FLOW)/reports/margin.txt
ring-reset-recover-margin:
	@test -f $(RR_RUN)/report.json || { echo "FAIL no sign-off run $(RR_RUN)"; exit 1; }
	cd $(RR) && FLOW_BUILD=build/flow PR_START=build/flow/11_final PR_SIGNOFF_TIMING=$(abspath $(RR_RUN))/timing \
	    $(LAYOUT) eco/power_recovery/margin.tcl > build/flow/logs/margin.log 2>&1 || { tail -3 build/flow/logs/margin.log; exit 1; }
	grep '^MARGIN .* endpoints' $(RR_FLOW)/logs/margin.log > $(RR_MARGIN)
	grep '^MARGIN .* sign-off ' $(RR_FLOW)/logs/margin.log | awk '{ print $$NF, $$0 }' | sort -g -r | cut -d' ' -f2- >> $(RR_MARGIN)
	head -6 $(RR_MARGIN)

# small layout picture of the block, drawn by KLayout from its final DEF
doc/layout_ring_reset.png: $(RR_FINAL).def flow/picture.py
	@mkdir -p $(RR_FLOW)/logs
	$(STREAM) flow/picture.py -rd platform=$(PLATFORM) -rd design=pdnp -rd source=$(RR_FINAL).def -rd lefs="$(STREAM_LEFS)" \
	    -rd target=$@ -rd width=480 > $(RR_FLOW)/logs/doc_picture.log 2>&1
