# release 1.1: the LLR magnitude limit, a functional ECO on the routed 1.0 database
ECO_NAME := llr_limit
EB := build/eco/$(ECO_NAME)
# Release 1.0 by fixed paths: the ECO's checks run make again with B and DESIGN pointed at the ECO.
RELEASE := build/flow
RELEASE_NETLIST := $(RELEASE)/synth/pdnp.v
RELEASE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO_PATCHES := eco/$(ECO_NAME)/rtl.patch eco/$(ECO_NAME)/bench.patch
ECO_SOURCES := design.json $(RELEASE_RTL) $(shell find tb model tests/cases -type f -not -name '*.pyc' 2>/dev/null | sort)
ECO_FLOW := $(EB)/flow
ECO_NETLIST := $(ECO_FLOW)/synth/pdnp.v

.PHONY: eco-copy eco-synth

# a stage reruns when the content of its inputs changes, as in the 1.0 flow
define eco_digest
$(ECO_FLOW)/digest/$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# the patched copy of the sources, with its own design.json
eco-copy: $(EB)/design.json

$(eval $(call eco_digest,eco_copy,$(ECO_SOURCES) $(ECO_PATCHES) eco/copy_design.py))

$(EB)/design.json: $(ECO_FLOW)/digest/eco_copy
	rm -rf $(EB)/design.json $(EB)/rtl $(EB)/tb $(EB)/model $(EB)/tests
	mkdir -p $(EB)
	cp -r design.json rtl tb model tests $(EB)/
	for patch in $(ECO_PATCHES); do patch -d $(EB) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; done
	python3 eco/copy_design.py $(EB)

ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(EB)/design.json"))["files"]))' 2>/dev/null)

# synthesis of the copy with the settings of release 1.0
eco-synth: $(ECO_NETLIST)

$(ECO_FLOW)/digest/eco_synth: $(EB)/design.json FORCE
	@mkdir -p $(@D)
	@sha256sum $(EB)/design.json $(ECO_RTL) tools/synth.tcl constraints/pdnp_func.sdc > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_NETLIST): $(ECO_FLOW)/digest/eco_synth
	@mkdir -p $(@D) $(ECO_FLOW)/reports $(ECO_FLOW)/logs
	$(SYNTHESIS) $(SYNTHESIS_SCRIPT) $@ $(ECO_FLOW)/reports $(THREADS) constraints/pdnp_func.sdc $(ECO_RTL) > $(ECO_FLOW)/logs/synth.log 2>&1

include tools/eco.mk

# the changed cones, as lists for the layout scripts
ECO_LEFS = $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM)/lef/fakeram_256x64.lef $(PLATFORM)/lef/fakeregfile_64x64.lef

$(ECO_FLOW)/cones.tcl: $(RELEASE_NETLIST) $(ECO_NETLIST) $(ECO_FLOW)/changed.txt flow/eco_cones.py $(RELEASE)/11_final.def
	python3 flow/eco_cones.py --old $(RELEASE_NETLIST) --new $(ECO_NETLIST) --lef $(ECO_LEFS) --layout $(RELEASE)/11_final.def \
	    --changed $(ECO_FLOW)/changed.txt --patch $(ECO_FLOW)/cones.json --tcl $@.new > $(ECO_FLOW)/reports/cones.txt
	mv $@.new $@

# the ECO's stages on the routed 1.0 database, each saved
.PHONY: eco eco-insert eco-route eco-repair eco-final eco-gds eco-picture
eco: eco-gds eco-picture
eco-insert: $(ECO_FLOW)/12_eco_insert.odb
eco-route: $(ECO_FLOW)/13_eco_route.odb
eco-repair: $(ECO_FLOW)/14_eco_repair.odb
eco-final: $(ECO_FLOW)/15_eco_final.odb
eco-gds: $(ECO_FLOW)/15_eco_final.gds
eco-picture: $(ECO_FLOW)/15_eco_final.png

ECO_TIMED := $(TIMED) $(REPORTS) flow/extraction.tcl eco/$(ECO_NAME)/touched.tcl
$(eval $(call eco_digest,eco_insert,$(RELEASE)/11_final.odb $(ECO_FLOW)/cones.tcl eco/$(ECO_NAME)/insert.tcl flow/settings.tcl))
$(eval $(call eco_digest,eco_route,$(ECO_FLOW)/12_eco_insert.odb eco/$(ECO_NAME)/route.tcl $(ECO_TIMED)))
$(eval $(call eco_digest,eco_repair,$(ECO_FLOW)/13_eco_route.odb eco/$(ECO_NAME)/repair.tcl $(ECO_TIMED)))
$(eval $(call eco_digest,eco_final,$(ECO_FLOW)/14_eco_repair.odb eco/$(ECO_NAME)/final.tcl $(ECO_TIMED)))
$(eval $(call eco_digest,eco_gds,$(ECO_FLOW)/15_eco_final.def flow/gds.py))
$(eval $(call eco_digest,eco_picture,$(ECO_FLOW)/15_eco_final.def flow/picture.py))

ECO_STAGE = FLOW_BUILD=$(ECO_FLOW) ECO_START=$(RELEASE)/11_final.odb /usr/bin/time -a -o $(ECO_FLOW)/logs/stages.txt -f "eco_$(1) %e s %M kB" $(LAYOUT) eco/$(ECO_NAME)/$(1).tcl \
	> $(ECO_FLOW)/logs/$(1).log 2>&1

$(ECO_FLOW)/12_eco_insert.odb $(ECO_FLOW)/12_eco_insert.def &: $(ECO_FLOW)/digest/eco_insert
	@mkdir -p $(ECO_FLOW)/logs
	$(call ECO_STAGE,insert)

$(ECO_FLOW)/13_eco_route.odb $(ECO_FLOW)/13_eco_route.def &: $(ECO_FLOW)/digest/eco_route
	$(call ECO_STAGE,route)

$(ECO_FLOW)/14_eco_repair.odb $(ECO_FLOW)/14_eco_repair.def &: $(ECO_FLOW)/digest/eco_repair
	$(call ECO_STAGE,repair)

$(ECO_FLOW)/15_eco_final.odb $(ECO_FLOW)/15_eco_final.def $(ECO_FLOW)/15_eco_final.v $(ECO_FLOW)/15_eco_final.spef &: $(ECO_FLOW)/digest/eco_final
	$(call ECO_STAGE,final)

$(ECO_FLOW)/15_eco_final.gds: $(ECO_FLOW)/digest/eco_gds
	$(STREAM) flow/gds.py -rd platform=$(PLATFORM) -rd design=pdnp -rd source=$(ECO_FLOW)/15_eco_final.def \
		-rd target=$@ -rd lefs="$(STREAM_LEFS)" -rd cells="$(STREAM_CELLS)" -rd allow_empty='fakeram_.*|fakeregfile_.*' \
		> $(ECO_FLOW)/logs/gds.log 2>&1

$(ECO_FLOW)/15_eco_final.png: $(ECO_FLOW)/digest/eco_picture
	$(STREAM) flow/picture.py -rd platform=$(PLATFORM) -rd design=pdnp -rd source=$(ECO_FLOW)/15_eco_final.def \
		-rd lefs="$(STREAM_LEFS)" -rd target=$@ -rd width=1200 > $(ECO_FLOW)/logs/picture.log 2>&1

# the swept gates in the frozen exceptions of the sign-off configuration
.PHONY: eco-frozen-list eco-frozen-check
eco-frozen-list: $(ECO_FLOW)/12_eco_insert.odb
	python3 eco/$(ECO_NAME)/frozen_list.py $(ECO_FLOW)/swept.txt signoff/pdnp_$(ECO_NAME).toml

eco-frozen-check: $(ECO_FLOW)/12_eco_insert.odb
	python3 eco/$(ECO_NAME)/frozen_list.py --check $(ECO_FLOW)/swept.txt signoff/pdnp_$(ECO_NAME).toml

# the ECO's cells over the routed block, for the run record
.PHONY: eco-region-picture
eco-region-picture: doc/layout_llr_limit.png
$(eval $(call eco_digest,eco_region_picture,$(ECO_FLOW)/15_eco_final.def eco/$(ECO_NAME)/picture.py))
doc/layout_llr_limit.png: $(ECO_FLOW)/digest/eco_region_picture
	$(STREAM) eco/$(ECO_NAME)/picture.py -rd platform=$(PLATFORM) -rd design=pdnp -rd source=$(ECO_FLOW)/15_eco_final.def \
		-rd lefs="$(STREAM_LEFS)" -rd target=$@ -rd width=900 > $(ECO_FLOW)/logs/region_picture.log 2>&1

# the worst paths through the new logic, setup at SS and hold at FF
.PHONY: eco-paths
eco-paths: $(ECO_FLOW)/reports/eco_paths_SS.txt $(ECO_FLOW)/reports/eco_paths_FF.txt
$(ECO_FLOW)/reports/eco_paths_%.txt: $(ECO_FLOW)/15_eco_final.odb $(ECO_FLOW)/15_eco_final.spef eco/$(ECO_NAME)/paths.tcl
	ECO_CORNER=$* FLOW_BUILD=$(ECO_FLOW) $(LAYOUT) eco/$(ECO_NAME)/paths.tcl > $(ECO_FLOW)/logs/paths_$*.log 2>&1
