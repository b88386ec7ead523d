include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
export FLOW_BUILD := build/flow
export FLOW_NETLIST := $(FLOW_BUILD)/synth/pdnp.v

B := $(FLOW_BUILD)
# the database that the hand-off is made from
FINAL := $(B)/11_final
DESIGN ?= design.json
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
export SYNTH_INCLUDES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["inc"] or []))')

.PHONY: all synth floorplan pdn scan_swap place_global scan_stitch place picture cts route_global route_detail route_eco final gds \
	handoff final_picture path_classes ir check-layout check-layout-cases clean FORCE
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
cts: $(B)/7_cts.odb
route_global: $(B)/8_route_global.odb
route_detail: $(B)/9_route_detail.odb
route_eco: $(B)/10_route_eco.odb
final: $(B)/11_final.odb
gds: $(B)/11_final.gds
final_picture: $(B)/11_final.png

# the database that the final stage reads
FINAL_SOURCE := $(B)/10_route_eco.odb

# A stage reruns only when the content of its inputs changes: each stage depends on a digest
# that is rewritten only when it differs.
define digest
$(B)/digest/$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# a derivative level's own stages and settings inside its copy
FLOORPLAN_INPUTS :=
-include flow/level.mk

$(eval $(call digest,synth,$(DESIGN) $(RTL) tools/synth.tcl constraints/pdnp_func.sdc))
$(eval $(call digest,floorplan,$(FLOW_NETLIST) flow/floorplan.tcl flow/settings.tcl constraints/pdnp_func.sdc $(FLOORPLAN_INPUTS)))
$(eval $(call digest,pdn,$(B)/1_floorplan.odb flow/pdn.tcl flow/settings.tcl))
$(eval $(call digest,scan_swap,$(B)/2_pdn.odb flow/scan_swap.tcl flow/settings.tcl))
$(eval $(call digest,place_global,$(B)/3_scan_swap.odb flow/place_global.tcl flow/timing.tcl flow/settings.tcl constraints/pdnp_func.sdc))
$(eval $(call digest,scan_stitch,$(B)/4_place_global.odb flow/scan_stitch.tcl flow/settings.tcl constraints/pdnp_func.sdc))
$(eval $(call digest,place,$(B)/5_scan_stitch.odb flow/place_detail.tcl flow/timing.tcl flow/settings.tcl constraints/pdnp_func.sdc))
$(eval $(call digest,picture,$(B)/6_place_detail.def flow/picture.tcl))

TIMED := flow/settings.tcl flow/scenes.tcl constraints/pdnp_func.sdc constraints/pdnp_shift.sdc
REPORTS := flow/summary.tcl flow/clocks.tcl flow/hold_classes.tcl
$(eval $(call digest,cts,$(B)/6_place_detail.odb flow/cts.tcl $(TIMED) $(REPORTS)))
$(eval $(call digest,route_global,$(B)/7_cts.odb flow/route_global.tcl $(TIMED) $(REPORTS)))
$(eval $(call digest,route_detail,$(B)/8_route_global.odb flow/route_detail.tcl $(TIMED)))
$(eval $(call digest,route_eco,$(B)/9_route_detail.odb flow/route_eco.tcl flow/extraction.tcl flow/hold_classes.tcl $(TIMED) $(REPORTS)))
$(eval $(call digest,final,$(FINAL_SOURCE) flow/final.tcl flow/extraction.tcl $(TIMED) $(REPORTS)))
$(eval $(call digest,gds,$(B)/11_final.def flow/gds.py))
$(eval $(call digest,final_picture,$(B)/11_final.def flow/picture.py))
$(eval $(call digest,abstract,$(FINAL).odb $(FINAL).spef flow/abstract.tcl flow/lef_obstructions.py $(TIMED)))
$(eval $(call digest,path_classes,$(B)/11_final.odb $(B)/11_final.spef flow/path_classes.tcl flow/settings.tcl constraints/pdnp_func.sdc))
$(eval $(call digest,timing_model,$(FINAL).odb $(FINAL).spef flow/timing_model.tcl flow/settings.tcl constraints/pdnp_func.sdc))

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

# Each stage from the clock tree on logs its wall time and peak memory.
STAGE_TIME = /usr/bin/time -a -o $(B)/logs/stages.txt -f "$(1) %e s %M kB"

$(B)/7_cts.odb $(B)/7_cts.def &: $(B)/digest/cts
	$(call STAGE_TIME,cts) $(LAYOUT) flow/cts.tcl > $(B)/logs/cts.log 2>&1

$(B)/8_route_global.odb $(B)/8_route_global.def &: $(B)/digest/route_global
	$(call STAGE_TIME,route_global) $(LAYOUT) flow/route_global.tcl > $(B)/logs/route_global.log 2>&1

$(B)/9_route_detail.odb $(B)/9_route_detail.def &: $(B)/digest/route_detail
	$(call STAGE_TIME,route_detail) $(LAYOUT) flow/route_detail.tcl > $(B)/logs/route_detail.log 2>&1

$(B)/10_route_eco.odb $(B)/10_route_eco.def &: $(B)/digest/route_eco
	$(call STAGE_TIME,route_eco) $(LAYOUT) flow/route_eco.tcl > $(B)/logs/route_eco.log 2>&1

$(B)/11_final.odb $(B)/11_final.def $(B)/11_final.v $(B)/11_final.spef &: $(B)/digest/final
	$(call STAGE_TIME,final) $(LAYOUT) flow/final.tcl > $(B)/logs/final.log 2>&1

# the kit's cell layouts; the memories have none and stay black boxes
PLATFORM := $(FLOW_HOME)/platforms/asap7
STREAM_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM)/lef/fakeram_256x64.lef $(PLATFORM)/lef/fakeregfile_64x64.lef
STREAM_CELLS := $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(B)/11_final.gds: $(B)/digest/gds
	$(call STAGE_TIME,gds) $(STREAM) flow/gds.py -rd platform=$(PLATFORM) -rd design=pdnp -rd source=$(B)/11_final.def \
		-rd target=$@ -rd lefs="$(STREAM_LEFS)" -rd cells="$(STREAM_CELLS)" -rd allow_empty='fakeram_.*|fakeregfile_.*' \
		> $(B)/logs/gds.log 2>&1

# the routed block with the registers of each unit coloured
PICTURE_ARGS = -rd platform=$(PLATFORM) -rd design=pdnp -rd source=$(B)/11_final.def -rd lefs="$(STREAM_LEFS)"

$(B)/11_final.png: $(B)/digest/final_picture
	$(STREAM) flow/picture.py $(PICTURE_ARGS) -rd target=$@ -rd width=1200 > $(B)/logs/final_picture.log 2>&1

# the worst setup path of each class at SS
path_classes: $(B)/reports/final_setup_classes.txt
$(B)/reports/final_setup_classes.txt: $(B)/digest/path_classes
	$(LAYOUT) flow/path_classes.tcl > $(B)/logs/path_classes.log 2>&1

# hand-off views
H := $(B)/handoff
handoff: $(H)/pdnp.gds $(H)/pdnp.lef $(H)/pdnp_SS.lib $(H)/pdnp_FF.lib $(H)/pdnp.v $(H)/pdnp.spef $(H)/pdnp_func.sdc $(H)/pdnp_shift.sdc

$(H)/pdnp.lef $(H)/pdnp_func.sdc $(H)/pdnp_shift.sdc &: $(B)/digest/abstract
	HANDOFF_DATABASE=$(FINAL).odb HANDOFF_VIEWS=$(H) $(LAYOUT) flow/abstract.tcl > $(B)/logs/abstract.log 2>&1
	python3 flow/lef_obstructions.py $(B)/pdnp_abstract.lef $(H)/pdnp.lef >> $(B)/logs/abstract.log

$(H)/pdnp_%.lib: $(B)/digest/timing_model
	FLOW_CORNER=$* HANDOFF_DATABASE=$(FINAL).odb HANDOFF_VIEWS=$(H) $(LAYOUT) flow/timing_model.tcl > $(B)/logs/timing_model_$*.log 2>&1

$(H)/pdnp.gds: $(FINAL).gds
	@mkdir -p $(@D)
	cp $< $@

$(H)/pdnp.v: $(FINAL).v
	@mkdir -p $(@D)
	cp $< $@

$(H)/pdnp.spef: $(FINAL).spef
	@mkdir -p $(@D)
	cp $< $@

ir: $(B)/6_place_detail.odb flow/ir.tcl
	$(LAYOUT) flow/ir.tcl > $(B)/logs/ir.log 2>&1
	@grep -E 'Net  |Total power|Worstcase IR|Percentage drop' $(B)/logs/ir.log

check-layout: $(B)/3_scan_swap.def $(B)/6_place_detail.def
	python3 tests/check_layout.py --start $(B)/3_scan_swap.def --placed $(B)/6_place_detail.def

check-layout-cases: $(B)/3_scan_swap.def $(B)/6_place_detail.def
	python3 tests/check_cases.py $(B)/3_scan_swap.def $(B)/6_place_detail.def

clean:
	rm -rf $(B)
include ci.mk
include tools/equiv.mk
include tools/sizes.mk
include signoff/checks/checks.mk
include flow/handoff.mk

include eco/llr_limit/eco.mk
include eco/llr_limit/checks.mk
include eco/power_recovery/eco.mk
include eco/power_recovery/measure.mk
include eco/power_recovery/power.mk
include flow/derivative.mk
include speed_grade/grade.mk
include dual/dual.mk
# absent from the derivative levels' copies, which do not build the repair or release 1.6
-include repair/repair.mk
-include ring_reset/ring_reset.mk
