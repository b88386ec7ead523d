# endpoints whose function differs between the 1.0 netlist and the patched one, by an equivalence
# check with the registers paired by name; the new registers become inputs of both netlists, so that
# the rest pairs one to one. The list is then completed until the old netlist with the new cones
# spliced in is proved equal to the new netlist.
ECO_DIFF_DIR = $(realpath $(ECO_FLOW))/diff

$(ECO_FLOW)/changed.txt: $(RELEASE_NETLIST) $(ECO_NETLIST) tools/eco_diff.py flow/eco_cones.py
	rm -rf $(ECO_DIFF_DIR) && mkdir -p $(ECO_DIFF_DIR)/in $(ECO_DIFF_DIR)/out
	python3 tools/eco_diff.py cut $(RELEASE_NETLIST) $(ECO_NETLIST) $(ECO_DIFF_DIR)/in/old.v $(ECO_DIFF_DIR)/in/new.v \
	    > $(ECO_DIFF_DIR)/out/new_registers.txt
	python3 tools/eco_diff.py job $(ECO_DIFF_DIR)/job.yaml $(EQUIV_LIBS)
	cd $(ECO_DIFF_DIR) && { eqcheck --config job.yaml > out/eqcheck.txt 2>&1; echo $$? > out/exit; }
	python3 tools/eco_diff.py changed $(ECO_DIFF_DIR)/out/report.json $(ECO_DIFF_DIR)/out/exit > $@.new
	cp $(ECO_NETLIST) $(ECO_DIFF_DIR)/in/new_full.v
	python3 tools/eco_diff.py settle $(ECO_DIFF_DIR) $@.new python3 flow/eco_cones.py --old $(RELEASE_NETLIST) \
	    --new $(ECO_NETLIST) --lef $(ECO_LEFS) --layout $(RELEASE)/11_final.def --patch $(ECO_DIFF_DIR)/cones.json \
	    --tcl $(ECO_DIFF_DIR)/cones.tcl -- $(EQUIV_LIBS)
	mv $@.new $@
