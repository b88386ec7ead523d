# Power of release 1.1 before any change: a copy of its sign-off configuration with the locked limits of
# release 1.2, so over the streaming window of the workload run, and the 1.1 configuration itself for the
# whole run. Each runs only the power check, in its own folder.
PR_MEASURE := build/eco/power_recovery/measure

.PHONY: pr-measure pr-measure-window pr-measure-whole
pr-measure: pr-measure-window pr-measure-whole

$(PR_MEASURE)/llr_limit_window.toml: signoff/pdnp_llr_limit.toml
	@mkdir -p $(@D)
	sed -e 's|^include = "signoff/pdnp_llr_limit.limits.toml"|include = "signoff/pdnp_power_recovery.limits.toml"|' \
	    -e '/^\[\[goal\]\]/,$$d' $< > $@
	grep -q 'pdnp_power_recovery.limits.toml' $@

pr-measure-window: $(PR_MEASURE)/llr_limit_window.toml eco eco-copy
	signoff run $< --only power -j $(THREADS) --out build/signoff/pr_measure_window

pr-measure-whole: eco eco-copy
	signoff run signoff/pdnp_llr_limit.toml --only power -j $(THREADS) --out build/signoff/pr_measure_whole

# release 1.2 over the whole workload run, as 1.1 is measured there: its configuration with the limits of 1.1
$(PR_MEASURE)/power_recovery_whole.toml: signoff/pdnp_power_recovery.toml
	@mkdir -p $(@D)
	sed -e 's|^include = "signoff/pdnp_power_recovery.limits.toml"|include = "signoff/pdnp_llr_limit.limits.toml"|' \
	    -e '/^\[\[goal\]\]/,$$d' $< > $@
	grep -q 'pdnp_llr_limit.limits.toml' $@

.PHONY: pr-measure-final-whole
pr-measure-final-whole: $(PR_MEASURE)/power_recovery_whole.toml
	signoff run $< --only power -j $(THREADS) --out build/signoff/pr_measure_final_whole
