# hand-off reports and manifest
HR := $(H)/reports
HANDOFF_RUNS := $(B)/handoff_runs
HANDOFF_SCENES := func_SS func_FF shift_SS shift_FF

HANDOFF_VIEWS := pdnp.gds pdnp.lef pdnp_SS.lib pdnp_FF.lib pdnp.v pdnp.spef pdnp_func.sdc pdnp_shift.sdc
HANDOFF_REPORTS := $(foreach scene,$(HANDOFF_SCENES),reports/timing_$(scene).txt reports/interfaces_$(scene).txt \
	reports/clocks_$(scene).txt) reports/crossings_SS.txt reports/crossings_FF.txt reports/reset_release.txt \
	reports/scan_chains.txt

.PHONY: handoff-excerpts handoff-cases
handoff: $(addprefix $(H)/,$(HANDOFF_REPORTS)) $(H)/MANIFEST.txt

# how each file is made, for the manifest
HANDOFF_TARGET ?= make handoff
FINAL_NAME := $(notdir $(FINAL))
FINAL_MADE_BY ?= make final, flow/final.tcl
GDS_MADE_BY ?= make gds, flow/gds.py on $(FINAL_NAME).def
made_by.pdnp.gds := $(GDS_MADE_BY)
made_by.pdnp.lef := flow/abstract.tcl, write_abstract_lef, pins cut out of the obstructions by flow/lef_obstructions.py
made_by.pdnp_func.sdc := flow/abstract.tcl, write_sdc of constraints/pdnp_func.sdc
made_by.pdnp_shift.sdc := flow/abstract.tcl, write_sdc of constraints/pdnp_shift.sdc
made_by.pdnp_SS.lib := flow/timing_model.tcl at SS, write_timing_model
made_by.pdnp_FF.lib := flow/timing_model.tcl at FF, write_timing_model
made_by.pdnp.v := $(FINAL_MADE_BY), write_verilog ($(FINAL_NAME).v)
made_by.pdnp.spef := $(FINAL_MADE_BY), extract_parasitics ($(FINAL_NAME).spef)
$(foreach scene,$(HANDOFF_SCENES),\
	$(eval made_by.reports/timing_$(scene).txt := flow/handoff_timing.tcl, $(subst _, at ,$(scene)))\
	$(eval made_by.reports/interfaces_$(scene).txt := flow/handoff_timing.tcl, $(subst _, at ,$(scene)))\
	$(eval made_by.reports/clocks_$(scene).txt := flow/handoff_timing.tcl, $(subst _, at ,$(scene))))
made_by.reports/crossings_SS.txt := signoff/checks/crossings.tcl at SS
made_by.reports/crossings_FF.txt := signoff/checks/crossings.tcl at FF
made_by.reports/reset_release.txt := signoff/checks/reset_tb.sv on pdnp.v, flow/handoff_tables.py
made_by.reports/scan_chains.txt := flow/handoff_scan.tcl with signoff/checks/scan_chains.tcl

# timing, interface paths and clocks, one session for each mode and corner
HANDOFF_TIMED := $(FINAL).odb $(FINAL).spef flow/settings.tcl constraints/pdnp_func.sdc constraints/pdnp_shift.sdc

$(HR)/timing_%.txt $(HR)/interfaces_%.txt $(HR)/clocks_%.txt: $(HANDOFF_TIMED) flow/handoff_timing.tcl signoff/checks/sinks.tcl
	@mkdir -p $(HR) $(B)/logs
	HANDOFF_SCENE=$* HANDOFF_DATABASE=$(FINAL).odb HANDOFF_REPORTS=$(HR) $(LAYOUT) flow/handoff_timing.tcl \
	    > $(B)/logs/handoff_timing_$*.log 2>&1 || { tail -5 $(B)/logs/handoff_timing_$*.log; exit 1; }

# Clock arrivals on the crossings. A miss of the crossing limit fails the hand-off too.
$(HR)/crossings_%.txt: $(HANDOFF_TIMED) signoff/checks/crossings.tcl signoff/checks/load.tcl signoff/checks/sinks.tcl
	@mkdir -p $(HR) $(B)/logs
	CHECK_CORNER=$* CHECK_DATABASE=$(FINAL).odb CHECK_REPORT=$@ $(LAYOUT) signoff/checks/crossings.tcl \
	    > $(B)/logs/handoff_crossings_$*.log 2>&1 || { tail -5 $(B)/logs/handoff_crossings_$*.log; exit 1; }

# divider phase after each reset, on the delivered netlist
$(HR)/reset_release.txt: $(H)/pdnp.v signoff/checks/reset_tb.sv $(BENCH_MACROS) $(CHECKS)/models/models.f flow/handoff_tables.py \
		| check-simulator
	@mkdir -p $(HR) $(B)/logs $(HANDOFF_RUNS)
	@{ cat $(CHECKS)/models/models.f; printf '%s\n' $(BENCH_MACROS) $(H)/pdnp.v signoff/checks/reset_tb.sv; } \
	    > $(HANDOFF_RUNS)/reset.f
	$(call simulate_netlist,$(HANDOFF_RUNS)/reset.f,reset_tb) > $(B)/logs/handoff_reset.log 2>&1 \
	    || { tail -5 $(B)/logs/handoff_reset.log; exit 1; }
	python3 flow/handoff_tables.py reset $(B)/logs/handoff_reset.log pdnp.v > $@

$(HR)/scan_chains.txt: $(FINAL).odb flow/handoff_scan.tcl signoff/checks/scan_chains.tcl flow/settings.tcl constraints/pdnp_func.sdc
	@mkdir -p $(HR) $(B)/logs $(HANDOFF_RUNS)
	HANDOFF_DATABASE=$(FINAL).odb HANDOFF_CHAINS=$(HANDOFF_RUNS)/chains.txt HANDOFF_SCAN=$@ $(LAYOUT) flow/handoff_scan.tcl \
	    > $(B)/logs/handoff_scan.log 2>&1 || { tail -5 $(B)/logs/handoff_scan.log; exit 1; }

# The hand-off SDCs must stand alone, with no file sourced and no path into an installation.
manifest_arguments = --target '$(HANDOFF_TARGET)' --folder $(H) --database $(FINAL).odb \
	$(foreach suffix,def v spef gds,--companion $(FINAL).$(suffix)) \
	$(foreach file,$(1),--entry '$(file)=$(made_by.$(file))')

$(H)/MANIFEST.txt: $(addprefix $(H)/,$(HANDOFF_VIEWS) $(HANDOFF_REPORTS)) flow/handoff_manifest.py flow/standalone_sdc.py
	python3 flow/standalone_sdc.py $(H)/pdnp_func.sdc $(H)/pdnp_shift.sdc
	python3 flow/handoff_manifest.py $(call manifest_arguments,$(HANDOFF_VIEWS) $(HANDOFF_REPORTS)) --output $@

# RST excerpts of the release table and the crossing groups, for the documents
EXCERPTS := $(B)/excerpts
handoff-excerpts: $(EXCERPTS)/reset_release.rst $(EXCERPTS)/crossings.rst

# the same tables for the acceptance page, committed after a run that changes them
.PHONY: doc-excerpts
doc-excerpts: handoff-excerpts
	@mkdir -p doc/excerpts
	cp $(EXCERPTS)/reset_release.rst $(EXCERPTS)/crossings.rst doc/excerpts/

$(EXCERPTS)/reset_release.rst: $(HR)/reset_release.txt flow/handoff_tables.py
	@mkdir -p $(@D)
	python3 flow/handoff_tables.py reset-rst $< > $@

$(EXCERPTS)/crossings.rst: $(HR)/crossings_SS.txt $(HR)/crossings_FF.txt flow/handoff_tables.py
	@mkdir -p $(@D)
	python3 flow/handoff_tables.py crossings-rst $(HR)/crossings_SS.txt $(HR)/crossings_FF.txt > $@

# every hand-off generator seen to fail on a bad input from tests/cases/handoff
HANDOFF_BAD := tests/cases/handoff
check-scripts-fail: handoff-cases
handoff-cases: $(H)/MANIFEST.txt
	@mkdir -p $(HANDOFF_RUNS)/bad
	$(call check_fails,handoff_sourced_sdc,python3 flow/standalone_sdc.py $(HANDOFF_BAD)/sourced.sdc,sources a file)
	$(call check_fails,handoff_installed_path,python3 flow/standalone_sdc.py $(HANDOFF_BAD)/installed_path.sdc,names the absolute path)
	$(call check_fails,handoff_unknown_count,python3 flow/handoff_tables.py reset $(HANDOFF_BAD)/unknown_count.log pdnp.v,unknown value)
	$(call check_fails,handoff_missing_crossing,python3 flow/handoff_tables.py crossings-rst \
	    $(HANDOFF_BAD)/missing_crossing.txt $(HANDOFF_BAD)/missing_crossing.txt,has no group clk_qtr -> clk_half)
	$(call check_fails,handoff_no_quarter_clock,CHECK_CORNER=SS CHECK_DATABASE=$(FINAL).odb \
	    CHECK_EDIT=$(HANDOFF_BAD)/no_quarter_clock.tcl CHECK_REPORT=$(HANDOFF_RUNS)/bad/crossings.txt \
	    $(LAYOUT) signoff/checks/crossings.tcl,no launch and capture pair on clk_sym -> clk_qtr)
	@sed -f $(HANDOFF_BAD)/no_sample_budget.sed constraints/pdnp_func.sdc > $(HANDOFF_RUNS)/bad/no_sample_budget.sdc
	$(call check_fails,handoff_no_sample_budget,HANDOFF_SCENE=func_SS HANDOFF_DATABASE=$(FINAL).odb \
	    HANDOFF_SDC=$(HANDOFF_RUNS)/bad/no_sample_budget.sdc HANDOFF_REPORTS=$(HANDOFF_RUNS)/bad \
	    $(LAYOUT) flow/handoff_timing.tcl,no setup path at the samples inputs)
	$(call check_fails,handoff_unlisted_file,python3 flow/handoff_manifest.py \
	    $(call manifest_arguments,$(filter-out reports/scan_chains.txt,$(HANDOFF_VIEWS) $(HANDOFF_REPORTS))) \
	    --output $(HANDOFF_RUNS)/bad/MANIFEST.txt,reports/scan_chains.txt is in the hand-off but not listed)
