# equivalence of a layout netlist with the RTL, the placed one in CI and the final one at sign-off
# The checker refuses paths through a link and inputs in its working folder, so it runs in the
# real build folder with its inputs one folder below.
EQUIV_DIR ?= $(realpath $(B))/equiv
EQUIV_LIBS = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*) \
             $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
             $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib
EQUIV_REF_LIBS = $(foreach lib,$(filter %SEQ_RVT_SS_nldm_220123.lib %fakeram_256x64.lib %fakeregfile_64x64.lib,$(EQUIV_LIBS)),--lib $(lib))
EQUIV_STAGE ?= 6_place_detail
EQUIV_DATABASE ?= $(B)/$(EQUIV_STAGE).odb
EQUIV_NETLIST ?= $(FLOW_NETLIST)
EQUIV_RTL ?= $(RTL)

.PHONY: equiv equiv-final eco-equiv-final pr-equiv-final
equiv-final:
	$(MAKE) --no-print-directory equiv EQUIV_STAGE=11_final EQUIV_DIR=$(realpath $(B))/equiv_final

equiv: $(EQUIV_DATABASE) $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in $(EQUIV_DIR)/out
	gatesyn ref --top pdnp $(EQUIV_REF_LIBS) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(abspath $(EQUIV_RTL)) > $(EQUIV_DIR)/out/ref.log 2>&1
	NETLIST_DB=$(EQUIV_DATABASE) NETLIST_OUT=$(EQUIV_DIR)/in/layout.v $(LAYOUT) tools/write_netlist.tcl > $(EQUIV_DIR)/out/netlist.log 2>&1
	python3 tools/strip_outputs.py $(EQUIV_DIR)/in/layout.v $(EQUIV_DIR)/in/net.v pdnp scan_out
	cp -r $(dir $(EQUIV_NETLIST))stages $(EQUIV_DIR)/in/stages
	$(if $(EQUIV_RELEASE_STAGES),cp -r $(EQUIV_RELEASE_STAGES) $(EQUIV_DIR)/in/stages_release)
	$(if $(EQUIV_ECO_STAGES),cp -r $(EQUIV_ECO_STAGES) $(EQUIV_DIR)/in/stages_eco)
	python3 tools/equiv_job.py $(EQUIV_DIR)/job.yaml $(EQUIV_LIBS) $(if $(EQUIV_RELEASE_STAGES),--hints in/stages in/stages_release $(if $(EQUIV_ECO_STAGES),in/stages_eco))
	cd $(EQUIV_DIR) && eqcheck --config job.yaml > out/eqcheck.txt 2>&1 || { tail -5 out/eqcheck.txt; exit 1; }
	tail -1 $(EQUIV_DIR)/out/eqcheck.txt

# the final netlist of the ECO against the patched RTL, with the hints of the ECO's synthesis for the
# copied cones and those of the 1.0 synthesis for the rest of the layout
# The ECO's names come from eco/llr_limit, which is read after this file, so they are taken in the recipe.
eco-equiv-final: eco-copy
	@test -d $(ECO_FLOW) || { echo "FAIL no ECO flow folder $(ECO_FLOW)"; exit 1; }
	$(MAKE) --no-print-directory equiv EQUIV_DATABASE=$(ECO_FINAL).odb EQUIV_NETLIST=$(ECO_NETLIST) \
	    EQUIV_RTL='$(ECO_RTL)' EQUIV_DIR=$(realpath $(ECO_FLOW))/equiv_final \
	    EQUIV_RELEASE_STAGES=$(dir $(FLOW_NETLIST))stages

# the final netlist of 1.2 against the twice-patched RTL, with the hints of its synthesis, of the 1.0
# synthesis and of the 1.1 synthesis, whose cones the layout holds
pr-equiv-final: pr-copy
	@test -d $(PR_FLOW) || { echo "FAIL no flow folder $(PR_FLOW)"; exit 1; }
	$(MAKE) --no-print-directory equiv EQUIV_DATABASE=$(PR_FINAL).odb EQUIV_NETLIST=$(PR_NETLIST) \
	    EQUIV_RTL='$(PR_RTL)' EQUIV_DIR=$(realpath $(PR_FLOW))/equiv_final \
	    EQUIV_RELEASE_STAGES=$(dir $(FLOW_NETLIST))stages EQUIV_ECO_STAGES=$(dir $(ECO_NETLIST))stages

include tools/equiv_mutant.mk
