# Power of a sign-off run broken down by unit, group of cells, threshold and kind (flow/power_breakdown.py), which
# fails unless its groups give the run's own figures, and the expected gain of threshold swaps (flow/vt_gain.py).
# Both read the runs' tables only: make pr-measure-window and pr-measure-whole (measure.mk) make them.
PR_WINDOW_RUN := build/signoff/pr_measure_window
PR_WHOLE_RUN := build/signoff/pr_measure_whole
PR_LLR_LIMIT_RUN := build/signoff/pdnp_llr_limit
# the 1.2 sign-off run and its layout, for make pr-breakdown-final
PR_FINAL_RUN ?= build/signoff/pdnp_power_recovery
PR_FINAL_DEF ?= $(PR_FLOW)/20_pr_final.def
# the limits of each run, for the memories' stated figures
PR_LIMITS_12 := signoff/pdnp_power_recovery.limits.toml
PR_LIMITS_11 := signoff/pdnp_llr_limit.limits.toml

# the views of the runs' corner, SS, as flow/settings.tcl loads them
PR_LEFS := $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(PLATFORM)/lef/fakeram_256x64.lef $(PLATFORM)/lef/fakeregfile_64x64.lef
PR_LIBERTY := $(foreach vt,LVT RVT SLVT,$(addprefix $(PLATFORM)/lib/NLDM/asap7sc7p5t_,AO_$(vt)_SS_nldm_211120.lib.gz \
    INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    SEQ_$(vt)_SS_nldm_220123.lib))

.PHONY: pr-breakdown pr-breakdown-window pr-breakdown-whole pr-breakdown-llr-limit pr-breakdown-final pr-breakdown-fail pr-vt-gain

# $(1) instances.tsv, $(2) report.json, $(3) DEF, $(4) limits file
power_breakdown = python3 flow/power_breakdown.py --instances $(1) --report $(2) --def $(3) --limits $(4) \
    --lef $(PR_LEFS) --liberty $(PR_LIBERTY)

# $(1) run folder, $(2) DEF, $(3) limits file, $(4) the breakdown's file, $(5) the target that makes the run
define pr_breakdown
	@mkdir -p $(dir $(4))
	@test -f $(1)/report.json -a -f $(1)/power/instances.tsv || \
	    { echo "FAIL $(1) has no report.json or power/instances.tsv, which $(strip $(5)) makes"; exit 1; }
	$(call power_breakdown,$(1)/power/instances.tsv,$(1)/report.json,$(2),$(3)) > $(4); status=$$?; \
	    cat $(4); echo "written to $(4)"; exit $$status
endef

pr-breakdown: pr-breakdown-window pr-breakdown-whole

# release 1.1 over the streaming window, with the limits of release 1.2
pr-breakdown-window:
	$(call pr_breakdown,$(PR_WINDOW_RUN),$(PR_START).def,$(PR_LIMITS_12),$(PR_MEASURE)/window_breakdown.txt,make pr-measure-window)

# release 1.1 over the whole workload run, with its own limits
pr-breakdown-whole:
	$(call pr_breakdown,$(PR_WHOLE_RUN),$(PR_START).def,$(PR_LIMITS_11),$(PR_MEASURE)/whole_breakdown.txt,make pr-measure-whole)

# release 1.1's own sign-off run, the good input of pr-breakdown-fail
pr-breakdown-llr-limit:
	$(call pr_breakdown,$(PR_LLR_LIMIT_RUN),$(PR_START).def,$(PR_LIMITS_11),$(PR_MEASURE)/llr_limit_breakdown.txt,make signoff)

# release 1.2: make pr-breakdown-final, or with PR_FINAL_RUN and PR_FINAL_DEF pointed at another run and its layout
pr-breakdown-final:
	$(call pr_breakdown,$(PR_FINAL_RUN),$(PR_FINAL_DEF),$(PR_LIMITS_12),$(PR_MEASURE)/final_breakdown.txt,\
	    signoff run signoff/pdnp_power_recovery.toml)

# its bad inputs, made from 1.1's sign-off run: the clock figure of report.json 0.05 mW higher, and one line of
# instances.tsv that cannot be read
PR_BAD := $(PR_MEASURE)/bad
pr-breakdown-fail: CHECKS = $(PR_MEASURE)
pr-breakdown-fail: pr-breakdown-llr-limit
	@mkdir -p $(PR_BAD)
	@awk -f $(BAD)/power_clock_figure.awk $(PR_LLR_LIMIT_RUN)/report.json > $(PR_BAD)/report.json
	@awk -f $(BAD)/power_unparsable_line.awk $(PR_LLR_LIMIT_RUN)/power/instances.tsv > $(PR_BAD)/instances.tsv
	$(call check_fails,power_clock_figure,$(call power_breakdown,$(PR_LLR_LIMIT_RUN)/power/instances.tsv,$(PR_BAD)/report.json,\
	    $(PR_START).def,$(PR_LIMITS_11)),FAIL clock_power_mw: found)
	$(call check_fails,power_unparsable_line,$(call power_breakdown,$(PR_BAD)/instances.tsv,$(PR_LLR_LIMIT_RUN)/report.json,\
	    $(PR_START).def,$(PR_LIMITS_11)),instances.tsv:[0-9]*: internal_w of u_loader/u_coef_ram0/u_macro is not a number)

# Expected gain of threshold swaps, SWAPS=file of lines "instance new_cell", over the window of release 1.1 unless
# PR_GAIN_RUN and PR_GAIN_DEF name another run; without SWAPS only the ceilings.
PR_GAIN_RUN ?= $(PR_WINDOW_RUN)
PR_GAIN_DEF ?= $(PR_START).def
PR_GAIN := $(PR_MEASURE)/vt_gain$(if $(SWAPS),_$(notdir $(basename $(SWAPS)))).txt
pr-vt-gain:
	@mkdir -p $(PR_MEASURE)
	@test -f $(PR_GAIN_RUN)/power/instances.tsv || { echo "FAIL $(PR_GAIN_RUN) has no power/instances.tsv"; exit 1; }
	python3 flow/vt_gain.py --instances $(PR_GAIN_RUN)/power/instances.tsv --def $(PR_GAIN_DEF) --lef $(PR_LEFS) \
	    --liberty $(PR_LIBERTY) $(if $(SWAPS),--swaps $(SWAPS)) > $(PR_GAIN); status=$$?; \
	    cat $(PR_GAIN); echo "written to $(PR_GAIN)"; exit $$status

# after release 1.3.1: the DRC deck's draws on the 1.2 layout, counted as on the grade's. The deck judges 51 of the
# die's 252 windows of about 10 um in a run; the default draw is that of the 1.2 sign-off run, and make pr-drc-seeds
# makes the draws of seeds 1 to 30 (12 to 15 minutes and 3.3 GB each, PR_DRC_PARALLEL at a time), each in its own
# folder. make pr-drc-windows counts the windows that the draws judged, lists those that none picked, and names the
# draws that judged the grid cells of the four cells that 1.2 added (speed_grade/drc_windows.py --instance, and
# --new-since the 1.1 layout, which must find the same four). Neither is part of make signoff.
.PHONY: pr-drc-seeds pr-drc-windows pr-drc-windows-fail
PR_DRC_SEEDS := $(shell seq 1 30)
PR_DRC_PARALLEL ?= 5
PR_DRC_RUNS := $(PR_FINAL_RUN) $(foreach seed,$(PR_DRC_SEEDS),build/signoff/pr_drc2_seed$(seed))
PR_NEW_CELLS := $(foreach memory,u_coef_ram0 u_coef_ram1,$(addprefix u_loader/$(memory)/u_clock_gate/,u_enable u_gate))
# $(1) instances, $(2) run folders
pr_drc_windows = python3 speed_grade/drc_windows.py --def $(PR_FINAL_DEF) $(addprefix --lef ,$(PR_LEFS)) \
    $(addprefix --instance ,$(1)) --new-since $(3) $(2)
pr-drc-seeds:
	printf '%s\n' $(PR_DRC_SEEDS) | xargs -P $(PR_DRC_PARALLEL) -I SEED sh -c \
	    'signoff run signoff/pdnp_power_recovery.toml --only drc --seed SEED -j 3 --out build/signoff/pr_drc2_seedSEED \
	     > build/signoff/pr_drc2_seedSEED.log 2>&1; tail -1 build/signoff/pr_drc2_seedSEED.log'

pr-drc-windows:
	$(call pr_drc_windows,$(PR_NEW_CELLS),$(PR_DRC_RUNS),$(ECO_FINAL).def) > $(PR)/drc_windows.txt; status=$$?; \
	    grep -v '^UNJUDGED' $(PR)/drc_windows.txt; echo "listed in $(PR)/drc_windows.txt"; exit $$status

# its bad inputs: a new cell's name that the layout does not hold, and the 1.2 layout as its own reference
pr-drc-windows-fail: CHECKS = $(PR_BAD)
pr-drc-windows-fail:
	$(call check_fails,pr_drc_window_cell_missing,$(call pr_drc_windows,u_loader/u_coef_ram0/u_clock_gate/u_missing,\
	    $(PR_FINAL_RUN),$(ECO_FINAL).def),FAIL instance u_loader/u_coef_ram0/u_clock_gate/u_missing is not placed)
	$(call check_fails,pr_drc_window_no_new_cell,$(call pr_drc_windows,,$(PR_FINAL_RUN),$(PR_FINAL_DEF)),FAIL [0-9]* instances in .*20_pr_final.def. 0 new ones)
