ABSTRACT_VIEWS ?= $(B)/handoff
ABSTRACT_DATABASE ?= $(FINAL).odb
ABSTRACT_SPEF ?= $(FINAL).spef
ABSTRACT_DEF ?= $(FINAL).def
# the hand-off of an earlier release, whose pins a later one must keep
ABSTRACT_REFERENCE ?=
ABSTRACT_TOLERANCE ?= 2.0
ABSTRACT := $(CHECKS)/abstract
TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

ABSTRACT_TARGETS = check-abstract check-abstract-ports check-abstract-pins check-abstract-arcs check-abstract-arcs-SS \
                   check-abstract-arcs-FF check-abstract-parent check-abstract-fail check-abstract-unchanged \
                   check-abstract-unchanged-fail
.PHONY: $(ABSTRACT_TARGETS)
$(ABSTRACT_TARGETS): THREADS = $(CHECK_THREADS)

check-abstract: check-abstract-ports check-abstract-pins check-abstract-arcs check-abstract-parent \
                $(if $(ABSTRACT_REFERENCE),check-abstract-unchanged)
check-abstract-arcs: check-abstract-arcs-SS check-abstract-arcs-FF

PIN_FIGURES = abstract_pins_off_layer abstract_pins_off_edge abstract_pins_off_track abstract_pins_off_grid \
              abstract_pins_outside_middle_third abstract_bus_bits_apart abstract_power_pin_faults abstract_obstruction_gaps \
              abstract_pins_covered
PARENT_FIGURES = parent_nets parent_router_violations parent_nets_unrouted parent_wiring_faults
UNCHANGED_FIGURES = abstract_outline_changed abstract_pins_unmatched abstract_pins_moved

abstract_ports = python3 signoff/checks/abstract.py ports --handoff $(1) --interface $(or $(2),doc/interface.rst)
abstract_pins = python3 signoff/checks/abstract.py pins --handoff $(1) --tech-lef $(TECH_LEF) --tracks-def $(ABSTRACT_DEF)
# the routed block timed in the layout tool at one corner and at the table points of that corner's view, then
# compared with the view
abstract_arcs = mkdir -p $(3) && \
    python3 signoff/checks/abstract.py points --handoff $(1) --corner $(2) --output $(3)/points_$(2).txt && \
    CHECK_CORNER=$(2) CHECK_DATABASE=$(ABSTRACT_DATABASE) CHECK_SPEF=$(ABSTRACT_SPEF) CHECK_POINTS=$(3)/points_$(2).txt \
    CHECK_ARCS=$(3)/arcs_$(2).txt $(LAYOUT) signoff/checks/abstract.tcl && \
    python3 signoff/checks/abstract.py arcs --handoff $(1) --corner $(2) --timing $(3)/arcs_$(2).txt \
    --tolerance $(ABSTRACT_TOLERANCE)
# two copies in an empty parent, placed and routed from the block's LEF
abstract_parent = python3 signoff/checks/parent_netlist.py --lef $(1)/pdnp.lef --output $(2)/pdnp_pair.v && \
    CHECK_PARENT_NETLIST=$(2)/pdnp_pair.v CHECK_BLOCK_LEF=$(1)/pdnp.lef CHECK_PARENT_DIR=$(2) \
    $(LAYOUT) -log $(2)/route.log signoff/checks/parent_route.tcl
abstract_unchanged = python3 signoff/checks/abstract.py unchanged --handoff $(1) --reference '$(2)'

check-abstract-ports:
	$(call check_run,abstract_ports,$(call abstract_ports,$(ABSTRACT_VIEWS)),abstract_port_mismatches abstract_ports_unconstrained)

check-abstract-pins:
	$(call check_run,abstract_pins,$(call abstract_pins,$(ABSTRACT_VIEWS)),$(PIN_FIGURES))

ARC_POINTS = low_low low_high high_low high_high inside between
check-abstract-arcs-SS check-abstract-arcs-FF: check-abstract-arcs-%:
	$(call check_run,abstract_arcs_$*,$(call abstract_arcs,$(ABSTRACT_VIEWS),$*,$(ABSTRACT)),\
	    abstract_arcs_$(call lower,$*) abstract_arc_mismatches_$(call lower,$*) abstract_arc_worst_diff_$(call lower,$*)_ps \
	    $(foreach point,$(ARC_POINTS),abstract_arc_worst_diff_$(call lower,$*)_$(point)_ps))

check-abstract-parent:
	$(call check_run,abstract_parent,$(call abstract_parent,$(ABSTRACT_VIEWS),$(ABSTRACT)/parent),$(PARENT_FIGURES))

check-abstract-unchanged:
	$(call check_run,abstract_unchanged,$(call abstract_unchanged,$(ABSTRACT_VIEWS),$(ABSTRACT_REFERENCE)),$(UNCHANGED_FIGURES))

# bad views, each a copy of the hand-off with one file changed or left out
BAD_VIEWS = $(ABSTRACT)/bad
HANDOFF_FILES = pdnp.lef pdnp_SS.lib pdnp_FF.lib pdnp.v pdnp_func.sdc pdnp_shift.sdc
bad_views = rm -rf $(BAD_VIEWS)/$(1) && mkdir -p $(BAD_VIEWS)/$(1) && \
    for file in $(filter-out $(2),$(HANDOFF_FILES)); do ln -s $(abspath $(ABSTRACT_VIEWS))/$$file $(BAD_VIEWS)/$(1)/; done

check-scripts-fail: check-abstract-fail
check-abstract-fail:
	@$(call bad_views,no_fast_view,pdnp_FF.lib)
	$(call check_fails,abstract_no_fast_view,$(call abstract_ports,$(BAD_VIEWS)/no_fast_view),pdnp_FF.lib is missing)
	@mkdir -p $(BAD_VIEWS) && sed -f $(BAD)/smp_valid_edge_unknown.sed doc/interface.rst > $(BAD_VIEWS)/interface.rst
	$(call check_fails,abstract_smp_valid_edge_unknown,$(call abstract_ports,$(ABSTRACT_VIEWS),$(BAD_VIEWS)/interface.rst),FAIL .*unreadable port row .smp_valid | in)
	@$(call bad_views,llr_valid_input,pdnp.v)
	@sed -f $(BAD)/llr_valid_input.sed $(ABSTRACT_VIEWS)/pdnp.v > $(BAD_VIEWS)/llr_valid_input/pdnp.v
	$(call check_fails,abstract_llr_valid_input,$(call abstract_ports,$(BAD_VIEWS)/llr_valid_input),FAIL pdnp.v gives llr_valid as input)
	@$(call bad_views,llr_valid_west,pdnp.lef)
	@sed -f $(BAD)/llr_valid_west.sed $(ABSTRACT_VIEWS)/pdnp.lef > $(BAD_VIEWS)/llr_valid_west/pdnp.lef
	$(call check_fails,abstract_llr_valid_west,$(call abstract_pins,$(BAD_VIEWS)/llr_valid_west),FAIL llr_valid .* is not on the east edge)
	@$(call bad_views,smp_valid_half_track,pdnp.lef)
	@awk -f $(BAD)/smp_valid_half_track.awk $(ABSTRACT_VIEWS)/pdnp.lef > $(BAD_VIEWS)/smp_valid_half_track/pdnp.lef
	$(call check_fails,abstract_smp_valid_half_track,$(call abstract_pins,$(BAD_VIEWS)/smp_valid_half_track),FAIL smp_valid .* is off the Y tracks of M4)
	@$(call bad_views,setup_step,pdnp_SS.lib)
	@awk -f $(BAD)/setup_step.awk $(ABSTRACT_VIEWS)/pdnp_SS.lib > $(BAD_VIEWS)/setup_step/pdnp_SS.lib
	$(call check_fails,abstract_setup_step,$(call abstract_arcs,$(BAD_VIEWS)/setup_step,SS,$(BAD_VIEWS)/setup_step),FAIL setup smp_data\[0\] rise at low_low .* differs)
	@$(call bad_views,hold_far_corner,pdnp_SS.lib)
	@awk -f $(BAD)/hold_far_corner.awk $(ABSTRACT_VIEWS)/pdnp_SS.lib > $(BAD_VIEWS)/hold_far_corner/pdnp_SS.lib
	$(call check_fails,abstract_hold_far_corner,$(call abstract_arcs,$(BAD_VIEWS)/hold_far_corner,SS,$(BAD_VIEWS)/hold_far_corner),FAIL hold smp_data\[0\] rise at high_high .* differs)
	@$(call bad_views,pins_covered,pdnp.lef)
	@ln -s $(abspath $(B)/pdnp_abstract.lef) $(BAD_VIEWS)/pins_covered/pdnp.lef
	$(call check_fails,abstract_pins_covered,$(call abstract_pins,$(BAD_VIEWS)/pins_covered),FAIL clk_sym is covered by an obstruction on M4)
	@$(call bad_views,wr_in_buried,pdnp.lef)
	@awk -f $(BAD)/wr_in_buried.awk $(ABSTRACT_VIEWS)/pdnp.lef > $(BAD_VIEWS)/wr_in_buried/pdnp.lef
	$(call check_fails,abstract_wr_in_buried,$(call abstract_parent,$(BAD_VIEWS)/wr_in_buried,$(BAD_VIEWS)/wr_in_buried),FAIL .*router violations)

# a pin moved against the reference, which a later release must not do
check-abstract-unchanged-fail:
	@$(call bad_views,llr_valid_moved,pdnp.lef)
	@awk -f $(BAD)/llr_valid_moved.awk $(ABSTRACT_VIEWS)/pdnp.lef > $(BAD_VIEWS)/llr_valid_moved/pdnp.lef
	$(call check_fails,abstract_llr_valid_moved,$(call abstract_unchanged,$(BAD_VIEWS)/llr_valid_moved,$(ABSTRACT_REFERENCE)),FAIL llr_valid moved)
