CHECKS := build/checks
CHECK_THREADS ?= 4
# the latest stage of the flow, by its number
CHECK_DATABASE ?= $(shell ls -v $(B)/[0-9]*_*.odb 2>/dev/null | tail -n 1)
CHECK_PLACED_DEF ?= $(shell ls -v $(B)/[0-9]*_*.def 2>/dev/null | tail -n 1)
CHECK_START_DEF ?= $(B)/3_scan_swap.def
CHECK_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
            $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
BENCH_CELLS = tb/cells/ICGx2_ASAP7_75t_R.sv
BENCH_MACROS = tb/macros/fakeram_256x64.sv tb/macros/fakeregfile_64x64.sv
BENCH = tb/pdnp_tb.sv
SYNTH_NETLIST = $(FLOW_NETLIST)
LAYOUT_NETLIST = $(CHECKS)/netlist/pdnp.v
export CHECK_REPORTS = $(CHECKS)/reports
BAD = tests/cases/checks

CHECK_TARGETS = checks check-crossings check-clock-tree check-floorplan check-ir check-loop check-reset check-scan \
                check-netlist check-simulator check-scripts-fail \
                check-crossings-SS check-crossings-FF check-clock-tree-SS check-clock-tree-FF \
                check-reset-synth check-reset-layout
.PHONY: $(CHECK_TARGETS)
$(CHECK_TARGETS): THREADS = $(CHECK_THREADS)

checks: check-crossings check-clock-tree check-floorplan check-ir check-loop check-reset check-scan check-abstract

# runs a check into its log and shows its summary, figures and misses, which must include the figures named in $(3)
define check_run
	@mkdir -p $(CHECKS)/logs
	@( $(2) ) > $(CHECKS)/logs/$(1).log 2>&1; python3 signoff/checks/figures.py $(CHECKS)/logs/$(1).log $$? $(3)
endef

lower = $(subst S,s,$(subst F,f,$(1)))
CLOCKS = clk_sym clk_half clk_qtr clk_wr clk_ring

# runs a check on a bad input, which passes only if the check fails with the expected miss
define check_fails
	@mkdir -p $(CHECKS)/bad
	@if ( $(2) ) > $(CHECKS)/bad/$(1).log 2>&1; then echo "FAIL $(1): the check passed"; exit 1; fi; \
	if grep -q '$(3)' $(CHECKS)/bad/$(1).log; then echo "PASS $(1): $$(grep -m1 '$(3)' $(CHECKS)/bad/$(1).log)"; \
	else tail -3 $(CHECKS)/bad/$(1).log; echo "FAIL $(1): the check failed without '$(3)'"; exit 1; fi
endef

# clock arrivals, one session a corner
check-crossings: check-crossings-SS check-crossings-FF
check-clock-tree: check-clock-tree-SS check-clock-tree-FF

check-crossings-SS check-crossings-FF: check-crossings-%:
	$(call check_run,crossings_$*,CHECK_CORNER=$* CHECK_DATABASE=$(CHECK_DATABASE) $(LAYOUT) signoff/checks/crossings.tcl,\
	    crossing_pairs_$(call lower,$*) crossing_skew_$(call lower,$*)_ps)

check-clock-tree-SS check-clock-tree-FF: check-clock-tree-%:
	$(call check_run,clock_tree_$*,CHECK_CORNER=$* CHECK_DATABASE=$(CHECK_DATABASE) $(LAYOUT) signoff/checks/clock_tree.tcl,\
	    $(foreach clock,$(CLOCKS),insertion_$(clock)_$(call lower,$*)_ps skew_$(clock)_$(call lower,$*)_ps))

# static IR drop at FF, beside the sign-off's at SS, with the activity of the workload run on the layout netlist
ACTIVITY = $(CHECKS)/activity/workload.saif
$(ACTIVITY): $(CHECK_DATABASE) $(BENCH) $(BENCH_MACROS) | check-simulator $(CHECKS)/models/models.f
	@$(MAKE) --no-print-directory check-netlist
	@mkdir -p $(@D)
	@{ cat $(CHECKS)/models/models.f; printf '%s\n' $(BENCH_MACROS) $(LAYOUT_NETLIST) $(BENCH); } > $(@D)/files.f
	@$(call simulate_activity,$(@D)/files.f,pdnp_tb,$@.new,pdnp_tb.dut) +test=workload > $(@D)/workload.log 2>&1; \
	    tail -1 $(@D)/workload.log | grep -q '^BENCH PASS' || { tail -5 $(@D)/workload.log; exit 1; }
	@mv $@.new $@

check-ir: $(ACTIVITY)
	$(call check_run,ir_drop_FF,CHECK_CORNER=FF CHECK_DATABASE=$(CHECK_DATABASE) CHECK_ACTIVITY=$(ACTIVITY) \
	    $(LAYOUT) signoff/checks/ir_drop.tcl,ir_drop_vdd_ff_pct ir_drop_vss_ff_pct ir_drop_vdd_ff_vectorless_pct power_ff_mw)

check-floorplan:
	$(call check_run,floorplan,python3 signoff/checks/floorplan.py --start $(CHECK_START_DEF) --placed $(CHECK_PLACED_DEF) $(CHECK_LEF),\
	    slvt_share start_utilization aspect_ratio)

# simulations
# The simulator's command lines come from tools/tools.mk: simulate for RTL and
# simulate_netlist for netlists with the kit's cell models, timing off.
check-simulator:
	@test -n '$(call simulate,x,y)' -a -n '$(call simulate_netlist,x,y)' || \
	    { echo "FAIL tools/tools.mk gives no simulate or simulate_netlist command"; exit 1; }

check-loop: check-simulator
	@mkdir -p $(CHECKS)/loop
	@printf '%s\n' $(RTL) $(BENCH_CELLS) $(BENCH_MACROS) signoff/checks/loop_tb.sv > $(CHECKS)/loop/files.f
	$(call check_run,loop,$(call simulate,$(CHECKS)/loop/files.f,loop_tb),adaptation_loop_cycles)

# The kit has Verilog for its RVT cells only. The LVT and SLVT models are run-time copies under
# their own names, without the primitives that the RVT files define, which come first.
$(CHECKS)/models/models.f:
	@rm -rf $(@D) && mkdir -p $(@D)
	@for file in $(CELL_MODELS)/asap7sc7p5t_*_RVT_TT_*.v; do \
	    cp $$file $(@D)/; \
	    for vt in L SL; do \
	        sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file \
	            > $(@D)/$$(basename $$file | sed "s/_RVT_/_$${vt}VT_/"); \
	    done; \
	done
	@ls $(@D)/*_INVBUF_RVT_*.v > $@.new && ls $(@D)/*.v | grep -v _INVBUF_RVT_ >> $@.new && mv $@.new $@

check-netlist:
	@mkdir -p $(dir $(LAYOUT_NETLIST))
	@CHECK_DATABASE=$(CHECK_DATABASE) CHECK_NETLIST=$(LAYOUT_NETLIST) $(LAYOUT) signoff/checks/netlist.tcl \
	    > $(CHECKS)/netlist/netlist.log 2>&1 || { tail -5 $(CHECKS)/netlist/netlist.log; exit 1; }

# divider phase and four-state outputs after reset, on the synthesized and the layout netlist
RESET_FIGURES = release_phase divided_edges_off_phase unknown_control_outputs
check-reset: check-reset-synth check-reset-layout

check-reset-synth: check-simulator $(CHECKS)/models/models.f
	@mkdir -p $(CHECKS)/reset
	@{ cat $(CHECKS)/models/models.f; printf '%s\n' $(BENCH_MACROS) $(SYNTH_NETLIST) signoff/checks/reset_tb.sv; } \
	    > $(CHECKS)/reset/synth.f
	$(call check_run,reset_synth,$(call simulate_netlist,$(CHECKS)/reset/synth.f,reset_tb),$(RESET_FIGURES))

check-reset-layout: check-simulator $(CHECKS)/models/models.f check-netlist
	@mkdir -p $(CHECKS)/reset
	@{ cat $(CHECKS)/models/models.f; printf '%s\n' $(BENCH_MACROS) $(LAYOUT_NETLIST) signoff/checks/reset_tb.sv; } \
	    > $(CHECKS)/reset/layout.f
	$(call check_run,reset_layout,$(call simulate_netlist,$(CHECKS)/reset/layout.f,reset_tb),$(RESET_FIGURES))

# scan shift through every chain of the layout netlist
check-scan: check-simulator $(CHECKS)/models/models.f check-netlist
	@mkdir -p $(CHECKS)/scan
	$(call check_run,scan_chains,CHECK_DATABASE=$(CHECK_DATABASE) CHECK_CHAINS=$(CHECKS)/scan/chains.txt \
	    $(LAYOUT) signoff/checks/scan_chains.tcl,scan_flops scan_flops_unchained)
	@{ cat $(CHECKS)/models/models.f; printf '%s\n' $(BENCH_MACROS) $(LAYOUT_NETLIST) signoff/checks/scan_tb.sv; } \
	    > $(CHECKS)/scan/files.f
	$(call check_run,scan_shift,$(call simulate_netlist,$(CHECKS)/scan/files.f,scan_tb) +chains=$(CHECKS)/scan/chains.txt,\
	    scan_bits_wrong)

# every check seen to fail on a bad input from tests/cases/checks
check-scripts-fail: check-simulator $(CHECKS)/models/models.f check-netlist $(ACTIVITY)
	$(call check_fails,no_database,CHECK_CORNER=FF CHECK_DATABASE=$(CHECKS)/bad/none.odb \
	    $(LAYOUT) signoff/checks/crossings.tcl,no database)
	$(call check_fails,crossings_late_active_copy,CHECK_CORNER=FF CHECK_DATABASE=$(CHECK_DATABASE) \
	    CHECK_EDIT=$(BAD)/late_active_copy.tcl $(LAYOUT) signoff/checks/crossings.tcl,FAIL crossing skew at FF)
	$(call check_fails,clock_tree_late_active_copy,CHECK_CORNER=FF CHECK_DATABASE=$(CHECK_DATABASE) \
	    CHECK_EDIT=$(BAD)/late_active_copy.tcl $(LAYOUT) signoff/checks/clock_tree.tcl,FAIL skew of clk_sym at FF)
	$(call check_fails,ir_drop_hot_memories,CHECK_CORNER=FF CHECK_DATABASE=$(CHECK_DATABASE) CHECK_ACTIVITY=$(ACTIVITY) \
	    CHECK_LIMITS=$(BAD)/hot_memories.toml $(LAYOUT) signoff/checks/ir_drop.tcl,FAIL static IR drop on VDD at FF)
	$(call check_fails,ir_drop_no_activity,CHECK_CORNER=FF CHECK_DATABASE=$(CHECK_DATABASE) \
	    CHECK_ACTIVITY=$(CHECKS)/bad/none.saif $(LAYOUT) signoff/checks/ir_drop.tcl,no activity file)
	$(call check_fails,floorplan_crowded_slvt,python3 signoff/checks/floorplan.py \
	    --start $(BAD)/crowded_slvt.def --placed $(BAD)/crowded_slvt.def $(CHECK_LEF),FAIL SLVT share)
	@rm -rf $(CHECKS)/bad/rtl && mkdir -p $(CHECKS)/bad && cp -r rtl $(CHECKS)/bad/
	@patch -s -p1 -d $(CHECKS)/bad < $(BAD)/delayed_active_copy.patch
	@printf '%s\n' $(addprefix $(CHECKS)/bad/,$(RTL)) $(BENCH_CELLS) $(BENCH_MACROS) signoff/checks/loop_tb.sv \
	    > $(CHECKS)/bad/loop.f
	$(call check_fails,loop_delayed_active_copy,$(call simulate,$(CHECKS)/bad/loop.f,loop_tb),FAIL adaptation loop)
	@for case in free_half_clock open_llr_valid; do \
	    sed -f $(BAD)/$$case.sed $(SYNTH_NETLIST) > $(CHECKS)/bad/$$case.v; \
	    { cat $(CHECKS)/models/models.f; printf '%s\n' $(BENCH_MACROS) $(CHECKS)/bad/$$case.v signoff/checks/reset_tb.sv; } \
	        > $(CHECKS)/bad/$$case.f; \
	done
	$(call check_fails,reset_free_half_clock,$(call simulate_netlist,$(CHECKS)/bad/free_half_clock.f,reset_tb),FAIL clk_half)
	$(call check_fails,reset_open_llr_valid,$(call simulate_netlist,$(CHECKS)/bad/open_llr_valid.f,reset_tb),FAIL llr_valid)
	@CHECK_DATABASE=$(CHECK_DATABASE) CHECK_CHAINS=$(CHECKS)/bad/chains.txt $(LAYOUT) signoff/checks/scan_chains.tcl \
	    > $(CHECKS)/bad/chains.log 2>&1 || { tail -5 $(CHECKS)/bad/chains.log; exit 1; }
	@sed -f $(BAD)/tied_scan_input.sed $(LAYOUT_NETLIST) > $(CHECKS)/bad/tied_scan_input.v
	@{ cat $(CHECKS)/models/models.f; printf '%s\n' $(BENCH_MACROS) $(CHECKS)/bad/tied_scan_input.v signoff/checks/scan_tb.sv; } \
	    > $(CHECKS)/bad/tied_scan_input.f
	$(call check_fails,scan_tied_scan_input,$(call simulate_netlist,$(CHECKS)/bad/tied_scan_input.f,scan_tb) +chains=$(CHECKS)/bad/chains.txt,FAIL chain)

include signoff/checks/abstract.mk

# after release 1.3.1: the DRC deck's draws on the 1.0 layout, counted as on the grade's. The default draw is that of
# the 1.0 sign-off run, and make drc-seeds makes the draws of seeds 1 to 30 (about 14 minutes and 3.3 GB each,
# DRC_PARALLEL at a time), each in its own folder; make drc-windows counts the windows that the draws judged and
# lists those that none picked (speed_grade/drc_windows.py, whose bad input runs in make sg-drc-windows-fail).
# Neither is part of make signoff.
.PHONY: drc-seeds drc-windows
DRC_SEEDS := $(shell seq 1 30)
DRC_PARALLEL ?= 5
DRC_RUNS := build/signoff/pdnp $(foreach seed,$(DRC_SEEDS),build/signoff/drc_seed$(seed))
drc-seeds:
	printf '%s\n' $(DRC_SEEDS) | xargs -P $(DRC_PARALLEL) -I SEED sh -c \
	    'signoff run signoff/pdnp.toml --only drc --seed SEED -j 3 --out build/signoff/drc_seedSEED \
	     > build/signoff/drc_seedSEED.log 2>&1; tail -1 build/signoff/drc_seedSEED.log'

drc-windows:
	@mkdir -p $(CHECKS)
	python3 speed_grade/drc_windows.py --def $(FINAL).def $(DRC_RUNS) > $(CHECKS)/drc_windows.txt; status=$$?; \
	    grep -v '^UNJUDGED' $(CHECKS)/drc_windows.txt; echo "listed in $(CHECKS)/drc_windows.txt"; exit $$status
