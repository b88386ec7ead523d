# release 1.1: the LLR magnitude limit, a functional ECO on the routed 1.0 database
ECO_NAME := llr_limit
EB := build/eco/$(ECO_NAME)
ECO_PATCHES := eco/$(ECO_NAME)/rtl.patch eco/$(ECO_NAME)/bench.patch
ECO_SOURCES := design.json $(RTL) $(shell find tb model tests/cases -type f -not -name '*.pyc' 2>/dev/null | sort)
ECO_FLOW := $(EB)/flow
ECO_NETLIST := $(ECO_FLOW)/synth/pdnp.v

.PHONY: eco-copy eco-synth

# the patched copy of the sources, with its own design.json
eco-copy: $(EB)/design.json

$(eval $(call digest,eco_copy,$(ECO_SOURCES) $(ECO_PATCHES) eco/copy_design.py))

$(EB)/design.json: $(B)/digest/eco_copy
	rm -rf $(EB)/design.json $(EB)/rtl $(EB)/tb $(EB)/model $(EB)/tests
	mkdir -p $(EB)
	cp -r design.json rtl tb model tests $(EB)/
	for patch in $(ECO_PATCHES); do patch -d $(EB) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; done
	python3 eco/copy_design.py $(EB)

ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(EB)/design.json"))["files"]))' 2>/dev/null)

# synthesis of the copy with the settings of release 1.0
eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(EB)/design.json tools/synth.tcl constraints/pdnp_func.sdc
	@mkdir -p $(@D) $(ECO_FLOW)/reports $(ECO_FLOW)/logs
	$(SYNTHESIS) $(SYNTHESIS_SCRIPT) $@ $(ECO_FLOW)/reports $(THREADS) constraints/pdnp_func.sdc $(ECO_RTL) > $(ECO_FLOW)/logs/synth.log 2>&1
