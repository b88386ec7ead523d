# release 1.4: the dual-actuator derivative, the function of release 1.2 at 1.0 GHz implemented again from RTL
# to GDS in a 2:1 outline with spare cells, built in its copy (flow/derivative.mk)
DUAL_NAME := dual
DUAL := build/$(DUAL_NAME)
DUAL_PERIOD := 1.0
DUAL_FLOW := $(DUAL)/build/flow
DUAL_FINAL := $(DUAL_FLOW)/11_final
DUAL_LIMITS := signoff/pdnp_dual.limits.toml
# the sources of release 1.2 with its locked bench, unchanged
DUAL_PATCHES := $(PR_PATCHES)

$(eval $(call derivative,dual,$(DUAL),dual,$(DUAL_PATCHES),$(DUAL_LIMITS),$(DUAL_PERIOD),build/eco/llr_limit/tests))
