# release 1.2: power recovery, an ECO on the routed release 1.1 database
PR_NAME := power_recovery
PR := build/eco/$(PR_NAME)
PR_FLOW := $(PR)/flow
PR_NETLIST := $(PR_FLOW)/synth/pdnp.v
# The twice-patched copy: the sources of release 1.0 with the patches of release 1.1, then the RTL
# patch of this release. rtl/, tb/, model/ and eco/llr_limit/ stay as they are.
PR_PATCHES := $(ECO_PATCHES) eco/$(PR_NAME)/rtl.patch
# the 1.1 database that the ECO starts from
PR_START := $(ECO_FLOW)/15_eco_final

.PHONY: pr-copy pr-synth

define pr_digest
$(PR_FLOW)/digest/$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

pr-copy: $(PR)/design.json

$(eval $(call pr_digest,pr_copy,$(ECO_SOURCES) $(PR_PATCHES) eco/copy_design.py))

$(PR)/design.json: $(PR_FLOW)/digest/pr_copy
	rm -rf $(PR)/design.json $(PR)/rtl $(PR)/tb $(PR)/model $(PR)/tests
	mkdir -p $(PR)
	cp -r design.json rtl tb model tests $(PR)/
	for patch in $(PR_PATCHES); do patch -d $(PR) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; done
	python3 eco/copy_design.py $(PR)

PR_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PR)/design.json"))["files"]))' 2>/dev/null)

# synthesis of the twice-patched copy with the settings of release 1.0
pr-synth: $(PR_NETLIST)

$(PR_FLOW)/digest/pr_synth: $(PR)/design.json FORCE
	@mkdir -p $(@D)
	@sha256sum $(PR)/design.json $(PR_RTL) tools/synth.tcl constraints/pdnp_func.sdc > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PR_NETLIST): $(PR_FLOW)/digest/pr_synth
	@mkdir -p $(@D) $(PR_FLOW)/reports $(PR_FLOW)/logs
	$(SYNTHESIS) $(SYNTHESIS_SCRIPT) $@ $(PR_FLOW)/reports $(THREADS) constraints/pdnp_func.sdc $(PR_RTL) > $(PR_FLOW)/logs/synth.log 2>&1

# the ECO's stages on the routed 1.1 database, each saved
.PHONY: pr pr-prep pr-gates pr-vt pr-route pr-final pr-gds pr-picture
pr: pr-gds pr-picture
pr-prep: $(PR_FLOW)/16_pr_prep.odb
pr-gates: $(PR_FLOW)/17_pr_gates.odb
pr-vt: $(PR_FLOW)/18_pr_vt.odb
pr-route: $(PR_FLOW)/19_pr_route.odb
pr-final: $(PR_FLOW)/20_pr_final.odb
pr-gds: $(PR_FLOW)/20_pr_final.gds
pr-picture: $(PR_FLOW)/20_pr_final.png

PR_TIMED := $(TIMED) $(REPORTS) flow/extraction.tcl
$(eval $(call pr_digest,pr_prep,$(PR_START).odb eco/$(PR_NAME)/prep.tcl flow/settings.tcl))
$(eval $(call pr_digest,pr_gates,$(PR_FLOW)/16_pr_prep.odb eco/$(PR_NAME)/gates.tcl flow/settings.tcl))
$(eval $(call pr_digest,pr_vt,$(PR_FLOW)/17_pr_gates.odb $(PR_START).spef eco/$(PR_NAME)/vt.tcl $(PR_TIMED)))
$(eval $(call pr_digest,pr_route,$(PR_FLOW)/18_pr_vt.odb eco/$(PR_NAME)/route.tcl eco/llr_limit/touched.tcl $(PR_TIMED)))
$(eval $(call pr_digest,pr_final,$(PR_FLOW)/19_pr_route.odb eco/$(PR_NAME)/final.tcl $(PR_TIMED)))
$(eval $(call pr_digest,pr_gds,$(PR_FLOW)/20_pr_final.def flow/gds.py))
$(eval $(call pr_digest,pr_picture,$(PR_FLOW)/20_pr_final.def flow/picture.py))

PR_STAGE = FLOW_BUILD=$(PR_FLOW) PR_START=$(PR_START) /usr/bin/time -a -o $(PR_FLOW)/logs/stages.txt -f "pr_$(1) %e s %M kB" \
	$(LAYOUT) eco/$(PR_NAME)/$(1).tcl > $(PR_FLOW)/logs/$(1).log 2>&1

$(PR_FLOW)/16_pr_prep.odb: $(PR_FLOW)/digest/pr_prep
	@mkdir -p $(PR_FLOW)/logs
	$(call PR_STAGE,prep)

$(PR_FLOW)/17_pr_gates.odb: $(PR_FLOW)/digest/pr_gates
	$(call PR_STAGE,gates)

$(PR_FLOW)/18_pr_vt.odb $(PR_FLOW)/vt_swaps.txt &: $(PR_FLOW)/digest/pr_vt
	$(call PR_STAGE,vt)

$(PR_FLOW)/19_pr_route.odb $(PR_FLOW)/19_pr_route.def &: $(PR_FLOW)/digest/pr_route
	$(call PR_STAGE,route)

$(PR_FLOW)/20_pr_final.odb $(PR_FLOW)/20_pr_final.def $(PR_FLOW)/20_pr_final.v $(PR_FLOW)/20_pr_final.spef &: $(PR_FLOW)/digest/pr_final
	$(call PR_STAGE,final)

$(PR_FLOW)/20_pr_final.gds: $(PR_FLOW)/digest/pr_gds
	$(STREAM) flow/gds.py -rd platform=$(PLATFORM) -rd design=pdnp -rd source=$(PR_FLOW)/20_pr_final.def \
		-rd target=$@ -rd lefs="$(STREAM_LEFS)" -rd cells="$(STREAM_CELLS)" -rd allow_empty='fakeram_.*|fakeregfile_.*' \
		> $(PR_FLOW)/logs/gds.log 2>&1

$(PR_FLOW)/20_pr_final.png: $(PR_FLOW)/digest/pr_picture
	$(STREAM) flow/picture.py -rd platform=$(PLATFORM) -rd design=pdnp -rd source=$(PR_FLOW)/20_pr_final.def \
		-rd lefs="$(STREAM_LEFS)" -rd target=$@ -rd width=1200 > $(PR_FLOW)/logs/picture.log 2>&1

# the project's checks and the hand-off, run on the layout of 1.2 as for 1.1
PR_FINAL := $(PR_FLOW)/20_pr_final
PR_CHECKS := $(PR)/checks
PR_MADE_BY := make pr-final, eco/power_recovery/final.tcl
PR_VARIABLES = B=$(PR_FLOW) FLOW_BUILD=$(PR_FLOW) FLOW_NETLIST=$(PR_NETLIST) FINAL=$(PR_FINAL) CHECKS=$(PR_CHECKS) DESIGN=$(PR)/design.json \
    SYNTH_NETLIST=$(PR_NETLIST) CHECK_DATABASE=$(PR_FINAL).odb CHECK_PLACED_DEF=$(PR_FINAL).def \
    CHECK_START_DEF=$(B)/3_scan_swap.def BENCH=$(PR)/$(BENCH) BENCH_CELLS='$(addprefix $(PR)/,$(BENCH_CELLS))' \
    BENCH_MACROS='$(addprefix $(PR)/,$(BENCH_MACROS))' ABSTRACT_REFERENCE=$(ECO_FLOW)/handoff

.PHONY: pr-checks pr-handoff
pr-checks: pr-copy
	$(MAKE) --no-print-directory $(PR_VARIABLES) checks

pr-check-%: pr-copy
	$(MAKE) --no-print-directory $(PR_VARIABLES) check-$*

# the hand-off views and reports of 1.2, beside its final database
pr-handoff: pr-copy
	@mkdir -p $(PR_FLOW)/logs
	$(MAKE) --no-print-directory $(PR_VARIABLES) HANDOFF_TARGET='make pr-handoff' FINAL_MADE_BY='$(PR_MADE_BY)' \
	    GDS_MADE_BY='$(PR_MADE_BY) ($(notdir $(PR_FINAL)).gds)' handoff

# the gate's cell and threshold: the memory pins' clock arrival with each candidate in the buffer's place
.PHONY: pr-gate-choice
pr-gate-choice: $(PR_FLOW)/reports/gate_choice.txt
$(PR_FLOW)/reports/gate_choice.txt: $(PR_START).odb eco/$(PR_NAME)/gate_choice.tcl flow/settings.tcl
	@mkdir -p $(@D) $(PR_FLOW)/logs
	FLOW_BUILD=$(PR_FLOW) PR_START=$(PR_START) $(LAYOUT) eco/$(PR_NAME)/gate_choice.tcl > $(PR_FLOW)/logs/gate_choice.log 2>&1
	grep -E '^(1.1 |ICG)' $(PR_FLOW)/logs/gate_choice.log > $@
	cat $@

# the flow's extracted SS slack on 1.1 against the sign-off's, endpoint by endpoint, for the recovery margin
.PHONY: pr-margin
pr-margin: $(PR_FLOW)/reports/margin.txt
$(PR_FLOW)/reports/margin.txt: $(PR_START).odb $(PR_START).spef eco/$(PR_NAME)/margin.tcl build/signoff/pdnp_llr_limit/report.json
	@mkdir -p $(@D) $(PR_FLOW)/logs
	FLOW_BUILD=$(PR_FLOW) PR_START=$(PR_START) PR_SIGNOFF_TIMING=build/signoff/pdnp_llr_limit/timing \
	    $(LAYOUT) eco/$(PR_NAME)/margin.tcl > $(PR_FLOW)/logs/margin.log 2>&1 || { tail -3 $(PR_FLOW)/logs/margin.log; exit 1; }
	grep '^MARGIN .* endpoints' $(PR_FLOW)/logs/margin.log > $@
	grep '^MARGIN .* sign-off ' $(PR_FLOW)/logs/margin.log | awk '{ print $$NF, $$0 }' | sort -g -r | cut -d' ' -f2- >> $@
	head -6 $@

# the 1.2 layout coloured by threshold, the swapped cells apart, for the run record
.PHONY: pr-vt-picture
pr-vt-picture: doc/layout_power_recovery.png
$(eval $(call pr_digest,pr_vt_picture,$(PR_FLOW)/20_pr_final.def $(PR_START).def eco/$(PR_NAME)/picture.py))
doc/layout_power_recovery.png: $(PR_FLOW)/digest/pr_vt_picture
	$(STREAM) eco/$(PR_NAME)/picture.py -rd platform=$(PLATFORM) -rd design=pdnp -rd source=$(PR_FLOW)/20_pr_final.def \
		-rd start=$(PR_START).def -rd lefs="$(STREAM_LEFS)" -rd target=$@ -rd width=900 > $(PR_FLOW)/logs/vt_picture.log 2>&1
	cat $(PR_FLOW)/logs/vt_picture.log

# the timing views of 1.2 against those of 1.1, arc by arc: an arc lost, added or related to another clock
# fails, and every arc that moved by more than the tolerance is listed
PR_VIEW_TOLERANCE := 2.0
PR_VIEW_CHANGES := $(PR)/view_changes.txt
.PHONY: pr-view-changes
pr-view-changes: pr-handoff
	python3 flow/view_changes.py --reference $(ECO_FLOW)/handoff --handoff $(PR_FLOW)/handoff \
	    --report $(PR_VIEW_TOLERANCE) --shown 1000 > $(PR_VIEW_CHANGES); status=$$?; \
	    grep -E '^(FAIL|CHECK|GROUP)' $(PR_VIEW_CHANGES); echo "listed in $(PR_VIEW_CHANGES)"; exit $$status

# endpoints within 10, 20 and 50 ps and the worst paths, setup at SS and hold at FF, on 1.2 and on 1.1
.PHONY: pr-paths
pr-paths: $(PR_FLOW)/reports/pr_paths.txt $(PR_FLOW)/reports/llr_limit_paths.txt
	grep -h -E '^(database|func|shift)' $^

$(PR_FLOW)/reports/pr_paths.txt: $(PR_FINAL).odb $(PR_FINAL).spef eco/$(PR_NAME)/paths.tcl
	@mkdir -p $(@D)
	FLOW_BUILD=$(PR_FLOW) PR_PATHS_DATABASE=$(PR_FINAL) PR_PATHS_REPORT=$@ \
	    $(LAYOUT) eco/$(PR_NAME)/paths.tcl > $(PR_FLOW)/logs/paths.log 2>&1

$(PR_FLOW)/reports/llr_limit_paths.txt: $(PR_START).odb $(PR_START).spef eco/$(PR_NAME)/paths.tcl
	@mkdir -p $(@D)
	FLOW_BUILD=$(PR_FLOW) PR_PATHS_DATABASE=$(PR_START) PR_PATHS_REPORT=$@ \
	    $(LAYOUT) eco/$(PR_NAME)/paths.tcl > $(PR_FLOW)/logs/paths_llr_limit.log 2>&1
