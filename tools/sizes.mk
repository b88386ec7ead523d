# synthesis across the accepted range of conditions
.PHONY: sizes
sizes: $(B)/sizes/conditions_4.txt $(B)/sizes/conditions_8.txt $(B)/sizes/conditions_12.txt

$(B)/sizes/conditions_%.txt: $(B)/digest/synth
	@mkdir -p $(@D)/$*
	SYNTH_PARAMETERS=NUM_CONDITIONS=$* $(SYNTHESIS) $(SYNTHESIS_SCRIPT) $(@D)/$*/pdnp.v $(@D)/$* $(THREADS) constraints/pdnp_func.sdc $(RTL) > $(@D)/$*/synth.log 2>&1
	grep FLOW-040 $(@D)/$*/synth.log > $@

# the same synthesis with each unit kept apart, for a count of cells by unit
SIZE_UNITS = pdnp_clkgen pdnp_frontend pdnp_bm_array pdnp_acs pdnp_sova pdnp_coef_bank pdnp_lms pdnp_stats \
             pdnp_coef_loader pdnp_regs pdnp_ring pdnp_wr_pipe
.PHONY: sizes-units
sizes-units: $(B)/sizes/units/synth_cells.txt

$(B)/sizes/units/synth_cells.txt: $(B)/digest/synth
	@mkdir -p $(@D)
	SYNTH_UNITS="$(SIZE_UNITS)" $(SYNTHESIS) $(SYNTHESIS_SCRIPT) $(@D)/pdnp.v $(@D) $(THREADS) constraints/pdnp_func.sdc $(RTL) > $(@D)/synth.log 2>&1
