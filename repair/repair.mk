# the repair of release 1.2: the ring node's answer slots, the LMS step shifts and the release end term,
# with the function of release 1.2 otherwise unchanged, implemented again from RTL to GDS in release 1.2's
# die, core and pin sites, built in its copy (flow/derivative.mk)
REPAIR_NAME := repair
REPAIR := build/$(REPAIR_NAME)
REPAIR_PERIOD := 1.0
REPAIR_FLOW := $(REPAIR)/build/flow
REPAIR_FINAL := $(REPAIR_FLOW)/11_final
REPAIR_LIMITS := signoff/pdnp_repair.limits.toml
# the sources of release 1.2, then the repair's RTL and its bench, model and regenerated cases
REPAIR_PATCHES := $(PR_PATCHES) eco/repair/rtl.patch eco/repair/bench.patch

$(eval $(call derivative,repair,$(REPAIR),repair,$(REPAIR_PATCHES),$(REPAIR_LIMITS),$(REPAIR_PERIOD),build/repair/tests))

# The repair's own folder is not among the derivative folders that every copy holds, so its files join the
# copy's inputs here, by content as the rest are.
$(eval $(call derivative_digest,$(REPAIR),level,$(shell find repair -type f | sort)))
$(REPAIR)/design.json: $(REPAIR)/digest/level

# the die, core and pin sites of release 1.2, written from its final database into the floorplan's list
.PHONY: repair-pin-sites
repair-pin-sites: $(PR_FLOW)/20_pr_final.odb
	PIN_SITES_DATABASE=$< PIN_SITES_OUTPUT=repair/flow/pin_sites.tcl $(LAYOUT) repair/pin_sites.tcl

# the repaired level's flow, its hand-off and its checks, as the block's own targets do them
.PHONY: signoff-repair repair-ci repair-ci-signoff repair-ci-model repair-breakdown
REPAIR_RUN := build/signoff/pdnp_repair
# The pin check and the view comparison read release 1.2's final DEF and hand-off views, and the power comparison
# its sign-off run, which make signoff runs before this.
signoff-repair: pr-gds pr-handoff repair-gds repair-handoff repair-final_picture repair-path_classes
	$(MAKE) --no-print-directory repair-ci
	signoff run signoff/pdnp_repair.toml -j $(THREADS) --out $(REPAIR_RUN)
	$(MAKE) --no-print-directory repair-checks
	$(MAKE) --no-print-directory repair-check-pin-sites
	$(MAKE) --no-print-directory repair-check-pin-sites-fail
	$(MAKE) --no-print-directory repair-view-changes
	$(MAKE) --no-print-directory repair-view-changes-fail
	$(MAKE) --no-print-directory repair-equiv-final
	$(MAKE) --no-print-directory repair-breakdown
	$(MAKE) --no-print-directory repair-power-compare
	$(MAKE) --no-print-directory repair-power-compare-fail
	$(MAKE) --no-print-directory repair-recover-margin

# the model's self-checks and the source checks of the sign-off on the repaired sources, which CI runs
repair-ci-model: repair-copy
	python3 $(REPAIR)/model/test_model.py

repair-ci-signoff: repair-copy
	signoff run signoff/pdnp_repair.toml --only $(SIGNOFF_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/ci_repair

# the flow through placement with the constraint audit, the early sign-off on the placed DEF and the proof
# of the placed netlist; they run in make signoff, as the derivative's do, to keep CI near its aim
repair-ci: repair-copy
	$(MAKE) --no-print-directory repair-place
	$(MAKE) --no-print-directory repair-ci-audit
	$(MAKE) --no-print-directory repair-ci-audit-cases
	signoff run signoff/pdnp_repair.toml --early $(REPAIR_FLOW)/6_place_detail.def -j $(SIGNOFF_JOBS) --out build/signoff/repair_early
	$(MAKE) --no-print-directory repair-equiv

# power over the streaming window by unit, group, threshold and kind, from the sign-off run, and against
# release 1.2's (make pr-breakdown-final)
REPAIR_MEASURE := $(REPAIR)/measure
repair-breakdown:
	$(call pr_breakdown,$(REPAIR_RUN),$(REPAIR_FINAL).def,$(REPAIR_LIMITS),$(REPAIR_MEASURE)/final_breakdown.txt,\
	    signoff run signoff/pdnp_repair.toml)

.PHONY: repair-power-compare repair-power-compare-fail
repair_power_compare = python3 speed_grade/power_compare.py --reference $(PR_MEASURE)/final_breakdown.txt --grade $(1) \
    --reference-period 1.0 --grade-period $(REPAIR_PERIOD) --name repair
repair-power-compare:
	$(MAKE) --no-print-directory pr-breakdown-final > /dev/null
	$(call repair_power_compare,$(REPAIR_MEASURE)/final_breakdown.txt) > $(REPAIR_MEASURE)/power_compare.txt; status=$$?; \
	    cat $(REPAIR_MEASURE)/power_compare.txt; exit $$status

# its bad input: the breakdown with one row of the threshold table lost
repair-power-compare-fail: CHECKS = $(REPAIR)/checks_bad
repair-power-compare-fail:
	@mkdir -p $(REPAIR)/checks_bad && sed -f $(BAD)/breakdown_row_lost.sed $(REPAIR_MEASURE)/final_breakdown.txt > $(REPAIR)/checks_bad/breakdown_row_lost.txt
	$(call check_fails,repair_power_compare_row_lost,$(call repair_power_compare,$(REPAIR)/checks_bad/breakdown_row_lost.txt),FAIL .* the threshold table.s rows add up to)

# every signal pin at its site of release 1.2, and the same check on a layout with two pins exchanged
.PHONY: repair-check-pin-sites repair-check-pin-sites-fail
repair_pin_sites = python3 repair/pin_sites_check.py --layout $(1) --reference $(PR_FLOW)/20_pr_final.def
repair-check-pin-sites:
	$(call repair_pin_sites,$(REPAIR_FINAL).def)

repair-check-pin-sites-fail: CHECKS = $(REPAIR)/checks_bad
repair-check-pin-sites-fail:
	@mkdir -p $(REPAIR)/checks_bad
	sed -f tests/cases/checks/pin_order_swapped.sed $(REPAIR_FINAL).def > $(REPAIR)/checks_bad/pin_order_swapped.def
	$(call check_fails,repair_pin_sites_swapped,$(call repair_pin_sites,$(REPAIR)/checks_bad/pin_order_swapped.def),FAIL pin llr_data.4. at)

# the timing views against those of 1.2, arc by arc, as for the grade and the derivative
.PHONY: repair-view-changes repair-view-changes-fail
REPAIR_VIEW_CHANGES := $(REPAIR)/view_changes.txt
repair_view_changes = python3 flow/view_changes.py --reference $(PR_FLOW)/handoff --handoff $(1) --common --at 20,4 \
    --report 2.0 --shown 40
repair-view-changes:
	$(call repair_view_changes,$(REPAIR_FLOW)/handoff) > $(REPAIR_VIEW_CHANGES); status=$$?; \
	    grep -E '^(FAIL|CHECK)' $(REPAIR_VIEW_CHANGES); echo "listed in $(REPAIR_VIEW_CHANGES)"; exit $$status

# its bad input: the fast view with one clk_ring arc related to clk_sym
REPAIR_BAD_VIEWS := $(REPAIR)/checks_bad/views
repair-view-changes-fail: CHECKS = $(REPAIR)/checks_bad
repair-view-changes-fail:
	@rm -rf $(REPAIR_BAD_VIEWS) && mkdir -p $(REPAIR_BAD_VIEWS) && ln -s $(abspath $(REPAIR_FLOW))/handoff/pdnp_SS.lib $(REPAIR_BAD_VIEWS)/
	@awk -f $(BAD)/ring_arc_to_sym.awk $(REPAIR_FLOW)/handoff/pdnp_FF.lib > $(REPAIR_BAD_VIEWS)/pdnp_FF.lib
	$(call check_fails,repair_view_ring_arc_to_sym,$(call repair_view_changes,$(REPAIR_BAD_VIEWS)),FAIL .* is related to clk_sym, in the reference to clk_ring at FF)

# the recovery margin: the flow's extracted SS slack on the final layout against the sign-off's, endpoint by
# endpoint in both modes
.PHONY: repair-recover-margin
REPAIR_MARGIN := $(REPAIR_FLOW)/reports/margin.txt
repair-recover-margin:
	@test -f $(REPAIR_RUN)/report.json || { echo "FAIL no sign-off run $(REPAIR_RUN)"; exit 1; }
	cd $(REPAIR) && FLOW_BUILD=build/flow PR_START=build/flow/11_final PR_SIGNOFF_TIMING=$(abspath $(REPAIR_RUN))/timing \
	    $(LAYOUT) eco/power_recovery/margin.tcl > build/flow/logs/margin.log 2>&1 || { tail -3 build/flow/logs/margin.log; exit 1; }
	grep '^MARGIN .* endpoints' $(REPAIR_FLOW)/logs/margin.log > $(REPAIR_MARGIN)
	grep '^MARGIN .* sign-off ' $(REPAIR_FLOW)/logs/margin.log | awk '{ print $$NF, $$0 }' | sort -g -r | cut -d' ' -f2- >> $(REPAIR_MARGIN)
	head -6 $(REPAIR_MARGIN)

# small layout picture of the repaired block, drawn by KLayout from its final DEF
doc/layout_repair.png: $(REPAIR_FINAL).def flow/picture.py
	@mkdir -p $(REPAIR_FLOW)/logs
	$(STREAM) flow/picture.py -rd platform=$(PLATFORM) -rd design=pdnp -rd source=$(REPAIR_FINAL).def -rd lefs="$(STREAM_LEFS)" \
	    -rd target=$@ -rd width=480 > $(REPAIR_FLOW)/logs/doc_picture.log 2>&1
