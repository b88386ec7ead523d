# the derivative's own settings inside its copy
# a 2:1 core for the floorplan check
export CHECK_ASPECT := 2.0
# spare flops, which no chain may reach
export CHECK_SPARES := spare_*

# threshold recovery between the route ECO and the final stage
# Swaps keep every wire, so the stage reads the route ECO's extraction, and the final stage reads its database.
FINAL_SOURCE := $(B)/10_recover.odb

.PHONY: recover
recover: $(B)/10_recover.odb

$(eval $(call digest,recover,$(B)/10_route_eco.odb $(B)/10_route_eco_routed.spef flow/recover.tcl $(TIMED) $(REPORTS)))

$(B)/10_recover.odb $(B)/10_recover.def &: $(B)/digest/recover
	$(call STAGE_TIME,recover) $(LAYOUT) flow/recover.tcl > $(B)/logs/recover.log 2>&1
