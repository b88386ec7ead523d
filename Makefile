include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
export FLOW_BUILD := build/flow
export FLOW_NETLIST := $(FLOW_BUILD)/synth/pdnp.v

B := $(FLOW_BUILD)
DESIGN ?= design.json
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
export SYNTH_INCLUDES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["inc"] or []))')

.PHONY: all synth floorplan pdn scan_swap place_global scan_stitch place picture ir check-layout check-layout-cases clean FORCE
.DELETE_ON_ERROR:

all: place picture

synth: $(FLOW_NETLIST)
floorplan: $(B)/1_floorplan.odb
pdn: $(B)/2_pdn.odb
scan_swap: $(B)/3_scan_swap.odb
place_global: $(B)/4_place_global.odb
scan_stitch: $(B)/5_scan_stitch.odb
place: $(B)/6_place_detail.odb
picture: $(B)/6_place_detail.png

# A stage reruns only when the content of its inputs changes: each stage depends on a digest
# that is rewritten only when it differs.
define digest
$(B)/digest/$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call digest,synth,$(DESIGN) $(RTL) tools/synth.tcl constraints/pdnp_func.sdc))
$(eval $(call digest,floorplan,$(FLOW_NETLIST) flow/floorplan.tcl flow/settings.tcl constraints/pdnp_func.sdc))
$(eval $(call digest,pdn,$(B)/1_floorplan.odb flow/pdn.tcl flow/settings.tcl))
$(eval $(call digest,scan_swap,$(B)/2_pdn.odb flow/scan_swap.tcl flow/settings.tcl))
$(eval $(call digest,place_global,$(B)/3_scan_swap.odb flow/place_global.tcl flow/timing.tcl flow/settings.tcl constraints/pdnp_func.sdc))
$(eval $(call digest,scan_stitch,$(B)/4_place_global.odb flow/scan_stitch.tcl flow/settings.tcl constraints/pdnp_func.sdc))
$(eval $(call digest,place,$(B)/5_scan_stitch.odb flow/place_detail.tcl flow/timing.tcl flow/settings.tcl constraints/pdnp_func.sdc))
$(eval $(call digest,picture,$(B)/6_place_detail.def flow/picture.tcl))

$(FLOW_NETLIST): $(B)/digest/synth
	@mkdir -p $(@D) $(B)/reports $(B)/logs
	$(SYNTHESIS) $(SYNTHESIS_SCRIPT) $@ $(B)/reports $(THREADS) constraints/pdnp_func.sdc $(RTL) > $(B)/logs/synth.log 2>&1

$(B)/1_floorplan.odb $(B)/1_floorplan.def &: $(B)/digest/floorplan
	@mkdir -p $(B)/logs
	$(LAYOUT) flow/floorplan.tcl > $(B)/logs/floorplan.log 2>&1

$(B)/2_pdn.odb $(B)/2_pdn.def &: $(B)/digest/pdn
	$(LAYOUT) flow/pdn.tcl > $(B)/logs/pdn.log 2>&1

$(B)/3_scan_swap.odb $(B)/3_scan_swap.def &: $(B)/digest/scan_swap
	$(LAYOUT) flow/scan_swap.tcl > $(B)/logs/scan_swap.log 2>&1

$(B)/4_place_global.odb $(B)/4_place_global.def &: $(B)/digest/place_global
	$(LAYOUT) flow/place_global.tcl > $(B)/logs/place_global.log 2>&1

$(B)/5_scan_stitch.odb $(B)/5_scan_stitch.def &: $(B)/digest/scan_stitch
	$(LAYOUT) flow/scan_stitch.tcl > $(B)/logs/scan_stitch.log 2>&1

$(B)/6_place_detail.odb $(B)/6_place_detail.def &: $(B)/digest/place
	$(LAYOUT) flow/place_detail.tcl > $(B)/logs/place_detail.log 2>&1

$(B)/6_place_detail.png: $(B)/digest/picture
	FLOW_PICTURE=6_place_detail $(PICTURE) flow/picture.tcl > $(B)/logs/picture.log 2>&1

ir: $(B)/6_place_detail.odb flow/ir.tcl
	$(LAYOUT) flow/ir.tcl > $(B)/logs/ir.log 2>&1
	@grep -E 'Net  |Total power|Worstcase IR|Percentage drop' $(B)/logs/ir.log

check-layout: $(B)/3_scan_swap.def $(B)/6_place_detail.def
	python3 tests/check_layout.py --start $(B)/3_scan_swap.def --placed $(B)/6_place_detail.def

check-layout-cases: $(B)/3_scan_swap.def $(B)/6_place_detail.def
	python3 tests/check_cases.py $(B)/3_scan_swap.def $(B)/6_place_detail.def

clean:
	rm -rf $(B)
