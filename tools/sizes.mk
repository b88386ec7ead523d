# synthesis across the accepted range of conditions
.PHONY: sizes
sizes: $(B)/sizes/conditions_4.txt $(B)/sizes/conditions_8.txt $(B)/sizes/conditions_12.txt

$(B)/sizes/conditions_%.txt: $(B)/digest/synth
	@mkdir -p $(@D)/$*
	SYNTH_PARAMETERS=NUM_CONDITIONS=$* $(SYNTHESIS) $(SYNTHESIS_SCRIPT) $(@D)/$*/pdnp.v $(@D)/$* $(THREADS) constraints/pdnp_func.sdc $(RTL) > $(@D)/$*/synth.log 2>&1
	grep FLOW-040 $(@D)/$*/synth.log > $@
