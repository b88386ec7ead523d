# equivalence of a layout netlist with the RTL, the placed one in CI and the final one at sign-off
# The checker refuses paths through a link and inputs in its working folder, so it runs in the
# real build folder with its inputs one folder below.
EQUIV_DIR ?= $(realpath $(B))/equiv
EQUIV_LIBS = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*) \
             $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
             $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib
EQUIV_REF_LIBS = $(foreach lib,$(filter %SEQ_RVT_SS_nldm_220123.lib %fakeram_256x64.lib %fakeregfile_64x64.lib,$(EQUIV_LIBS)),--lib $(lib))
EQUIV_STAGE ?= 6_place_detail

.PHONY: equiv equiv-final
equiv-final:
	$(MAKE) --no-print-directory equiv EQUIV_STAGE=11_final EQUIV_DIR=$(realpath $(B))/equiv_final

equiv: $(B)/$(EQUIV_STAGE).odb $(FLOW_NETLIST)
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in $(EQUIV_DIR)/out
	gatesyn ref --top pdnp $(EQUIV_REF_LIBS) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(abspath $(RTL)) > $(EQUIV_DIR)/out/ref.log 2>&1
	NETLIST_DB=$(B)/$(EQUIV_STAGE).odb NETLIST_OUT=$(EQUIV_DIR)/in/layout.v $(LAYOUT) tools/write_netlist.tcl > $(EQUIV_DIR)/out/netlist.log 2>&1
	python3 tools/strip_outputs.py $(EQUIV_DIR)/in/layout.v $(EQUIV_DIR)/in/net.v pdnp scan_out
	cp -r $(dir $(FLOW_NETLIST))stages $(EQUIV_DIR)/in/stages
	python3 tools/equiv_job.py $(EQUIV_DIR)/job.yaml $(EQUIV_LIBS)
	cd $(EQUIV_DIR) && eqcheck --config job.yaml > out/eqcheck.txt 2>&1 || { tail -5 out/eqcheck.txt; exit 1; }
	tail -1 $(EQUIV_DIR)/out/eqcheck.txt

include tools/equiv_mutant.mk
