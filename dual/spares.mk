# spare-cell islands of the derivative against the floorplan that inserted them (dual/spares_check.py), on the final
# layout unless DUAL_SPARES_LAYOUT names another, such as the placed DEF
.PHONY: dual-check-spares dual-check-spares-fail
DUAL_SPARES_LAYOUT ?= $(DUAL_FINAL).def
dual_spares = python3 dual/spares_check.py --layout $(1) --inserted $(DUAL_FLOW)/1_floorplan.def $(CHECK_LEF)
dual-check-spares: CHECKS = $(DUAL)/checks
dual-check-spares:
	$(call check_run,spares,$(call dual_spares,$(DUAL_SPARES_LAYOUT)),\
	    spare_islands spare_cells spare_area_um2 spare_area_share_pct spare_register_distance_um)

# its bad inputs: a spare moved one site, a spare output on a design net, a spare input untied, an island without
# its xor2
dual-check-spares-fail: CHECKS = $(DUAL)/checks_bad
dual-check-spares-fail:
	@mkdir -p $(CHECKS) && for case in spare_moved spare_loaded spare_kind_lost; do \
	    awk -f $(BAD)/$$case.awk $(DUAL_SPARES_LAYOUT) > $(CHECKS)/$$case.def || exit 1; done
	@sed -f $(BAD)/spare_untied.sed $(DUAL_SPARES_LAYOUT) > $(CHECKS)/spare_untied.def
	$(call check_fails,dual_spare_moved,$(call dual_spares,$(CHECKS)/spare_moved.def),FAIL spare_c04_r2_nand2 is .* inserted)
	$(call check_fails,dual_spare_loaded,$(call dual_spares,$(CHECKS)/spare_loaded.def),FAIL output spare_c02_r3_inv Y has a load)
	$(call check_fails,dual_spare_untied,$(call dual_spares,$(CHECKS)/spare_untied.def),FAIL input spare_c07_r4_flop SI is on no net)
	$(call check_fails,dual_spare_kind_lost,$(call dual_spares,$(CHECKS)/spare_kind_lost.def),FAIL island spare_c09_r5 has no xor2)
