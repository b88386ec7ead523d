# the dual-actuator pair: two copies of the block stacked with a 10 um channel, the upper copy's wr_out
# driving the lower copy's wr_in
DUAL_PAIR_VIEWS ?= $(DUAL_FLOW)/handoff
DUAL_PAIR_BUILD ?= $(DUAL)/pair

DUAL_PAIR_TARGETS = dual-pair dual-pair-route dual-pair-timing dual-pair-timing-SS dual-pair-timing-FF dual-pair-fail
.PHONY: $(DUAL_PAIR_TARGETS)
$(DUAL_PAIR_TARGETS): THREADS = $(CHECK_THREADS)
$(DUAL_PAIR_TARGETS): CHECKS = $(DUAL_PAIR_BUILD)/checks

DUAL_PAIR_ROUTE_FIGURES = pair_nets pair_router_violations pair_nets_unrouted pair_wiring_faults pair_channel_um \
                          pair_bus_bits_off_column pair_bus_column_offset_um
dual_pair_timing_figures = $(foreach check,setup hold,pair_$(check)_paths_$(1) pair_$(check)_$(1)_ps) \
    pair_clk_wr_upper_$(1)_ps pair_clk_wr_lower_$(1)_ps pair_clk_wr_lower_after_upper_$(1)_ps pair_channel_delay_$(1)_ps

# $(call dual_pair_route,VIEWS,FOLDER)
dual_pair_route = python3 dual/pair/pair_netlist.py --lef $(1)/pdnp.lef --output $(2)/pdnp_dual_pair.v && \
    PAIR_NETLIST=$(2)/pdnp_dual_pair.v PAIR_BLOCK_LEF=$(1)/pdnp.lef PAIR_DIR=$(2) \
    $(LAYOUT) -log $(2)/route.log dual/pair/pair_route.tcl
# $(call dual_pair_timing,VIEWS,CORNER,FOLDER,REPORTS[,EDIT])
dual_pair_timing = mkdir -p $(4) && \
    PAIR_CORNER=$(2) PAIR_VIEWS=$(1) PAIR_DATABASE=$(3)/pdnp_dual_pair.odb PAIR_SPEF=$(3)/pdnp_dual_pair.spef \
    PAIR_REPORTS=$(4) PAIR_EDIT=$(strip $(5)) $(LAYOUT) -log $(4)/timing_$(2).log dual/pair/pair_timing.tcl

dual-pair: dual-pair-timing
dual-pair-timing: dual-pair-timing-SS dual-pair-timing-FF

dual-pair-route:
	$(call check_run,dual_pair_route,$(call dual_pair_route,$(DUAL_PAIR_VIEWS),$(DUAL_PAIR_BUILD)),$(DUAL_PAIR_ROUTE_FIGURES))

dual-pair-timing-SS dual-pair-timing-FF: dual-pair-timing-%: dual-pair-route
	$(call check_run,dual_pair_timing_$*,$(call dual_pair_timing,$(DUAL_PAIR_VIEWS),$*,$(DUAL_PAIR_BUILD),$(DUAL_PAIR_BUILD)/timing),\
	    $(call dual_pair_timing_figures,$(call lower,$*)))

# bad inputs: one wr_in bit of the block two M7 tracks off its column, and the lower copy's clk_wr
# delayed by hold buffers, timed at FF on the routed pair
DUAL_PAIR_BAD = $(DUAL_PAIR_BUILD)/bad
DUAL_PAIR_OFF_COLUMN = $(DUAL_PAIR_BAD)/wr_in_off_column
dual_pair_off_column = $(call dual_pair_route,$(DUAL_PAIR_OFF_COLUMN),$(DUAL_PAIR_OFF_COLUMN))
dual_pair_late_clock = $(call dual_pair_timing,$(DUAL_PAIR_VIEWS),FF,$(DUAL_PAIR_BUILD),$(DUAL_PAIR_BAD)/late_lower_clock,\
    $(BAD)/late_lower_clock.tcl)

dual-pair-fail: dual-pair-route
	@rm -rf $(DUAL_PAIR_BAD) && mkdir -p $(DUAL_PAIR_OFF_COLUMN)
	@awk -f $(BAD)/wr_in_off_column.awk $(DUAL_PAIR_VIEWS)/pdnp.lef > $(DUAL_PAIR_OFF_COLUMN)/pdnp.lef
	$(call check_fails,dual_pair_wr_in_off_column,$(dual_pair_off_column),FAIL wr_in\[5\] of u_lower lies)
	$(call check_fails,dual_pair_late_lower_clock,$(dual_pair_late_clock),FAIL hold at FF)
