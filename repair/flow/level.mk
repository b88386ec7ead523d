# the repaired level's own settings inside its copy
# the die, core and pin sites of release 1.2, which the floorplan keeps
FLOORPLAN_INPUTS := flow/pin_sites.tcl

# threshold recovery between the route ECO and the final stage
# Swaps keep every wire, so the stage reads the route ECO's extraction, and the final stage reads its database.
FINAL_SOURCE := $(B)/10_recover.odb

.PHONY: recover
recover: $(B)/10_recover.odb

RECOVER_INPUTS := $(B)/10_route_eco.odb flow/recover.tcl flow/settings.tcl flow/scenes.tcl \
    constraints/pdnp_func.sdc constraints/pdnp_shift.sdc flow/summary.tcl flow/clocks.tcl flow/hold_classes.tcl
$(eval $(call digest,recover,$(RECOVER_INPUTS)))

$(B)/10_recover.odb $(B)/10_recover.def &: $(B)/digest/recover
	$(call STAGE_TIME,recover) $(LAYOUT) flow/recover.tcl > $(B)/logs/recover.log 2>&1
