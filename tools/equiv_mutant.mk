# chained equivalence of a statistics mutant with the 1.0 RTL: the RTL against its netlist, that
# netlist against the mutant's under the register relation of clear_hints.py, and the mutant's
# netlist against the mutant's RTL
MUTANT_BUILD := $(B)/mutant
MUTANT_CASES := tests/cases/checks
MUTANT_STEPS := rtl netlists mutant
MUTANT_BUDGET ?= 600
MUTANT_THREADS ?= 4

.PHONY: equiv-clear-mask equiv-clear-mask-fail
equiv-clear-mask equiv-clear-mask-fail: THREADS = $(MUTANT_THREADS)

# the mutant's copy of the RTL, its reference and its synthesis with the release 1.0 settings
$(MUTANT_BUILD)/%/mutant/in/net.v: $(MUTANT_CASES)/%.patch $(DESIGN) $(RTL) $(SYNTHESIS_SCRIPT) constraints/pdnp_func.sdc
	rm -rf $(MUTANT_BUILD)/$*/source $(MUTANT_BUILD)/$*/mutant
	mkdir -p $(MUTANT_BUILD)/$*/source $(@D) $(MUTANT_BUILD)/$*/mutant/out
	cp -r rtl $(MUTANT_BUILD)/$*/source/
	patch -d $(MUTANT_BUILD)/$*/source -p1 --quiet --no-backup-if-mismatch < $<
	gatesyn ref --top pdnp $(EQUIV_REF_LIBS) --remove-port scan_out --findings $(@D)/findings.txt -o $(@D)/ref.v \
	    $(abspath $(addprefix $(MUTANT_BUILD)/$*/source/,$(RTL))) > $(MUTANT_BUILD)/$*/mutant/out/ref.log 2>&1
	$(SYNTHESIS) $(SYNTHESIS_SCRIPT) $(@D)/synth.v $(MUTANT_BUILD)/$*/mutant/out $(THREADS) constraints/pdnp_func.sdc \
	    $(addprefix $(MUTANT_BUILD)/$*/source/,$(RTL)) > $(MUTANT_BUILD)/$*/mutant/out/synth.log 2>&1
	python3 tools/strip_outputs.py $(@D)/synth.v $@ pdnp scan_out

# the three jobs of the case in folder $(1), each with its inputs in in/ and its logs in out/
define mutant_jobs
	rm -rf $(1)/rtl $(1)/netlists && mkdir -p $(1)/rtl/in $(1)/rtl/out $(1)/netlists/in $(1)/netlists/out
	gatesyn ref --top pdnp $(EQUIV_REF_LIBS) --remove-port scan_out --findings $(1)/rtl/in/findings.txt -o $(1)/rtl/in/ref.v \
	    $(abspath $(RTL)) > $(1)/rtl/out/ref.log 2>&1
	python3 tools/strip_outputs.py $(FLOW_NETLIST) $(1)/rtl/in/net.v pdnp scan_out
	cp -r $(dir $(FLOW_NETLIST))stages $(1)/rtl/in/stages
	python3 tools/equiv_job.py $(1)/rtl/job.yaml --budget $(MUTANT_BUDGET) $(EQUIV_LIBS)
	cp $(1)/rtl/in/net.v $(1)/netlists/in/ref.v
	cp $(1)/rtl/in/ref.v.boxes $(1)/netlists/in/ref.v.boxes
	cp $(1)/mutant/in/net.v $(1)/netlists/in/net.v
	python3 tools/clear_hints.py $(dir $(FLOW_NETLIST))stages/ladder.txt $(1)/mutant/in/stages/ladder.txt $(1)/netlists/in/lines.lec
	python3 tools/equiv_job.py $(1)/netlists/job.yaml --netlists --hints in/lines.lec --budget $(MUTANT_BUDGET) $(EQUIV_LIBS)
	python3 tools/equiv_job.py $(1)/mutant/job.yaml --budget $(MUTANT_BUDGET) $(EQUIV_LIBS)
endef

# Every proof runs, also after one has failed, and keeps its exit status in out/status. The checker
# refuses a path through a link, so each job runs in the physical folder.
define mutant_proofs
	@for step in $(MUTANT_STEPS); do \
	    start=$$(date +%s); \
	    ( cd -P $(1)/$$step || exit 1; eqcheck --config job.yaml > out/eqcheck.txt 2>&1; echo $$? > out/status ) || exit 1; \
	    verdict=$$(grep -o 'Verdict: [A-Z-]* (exit [0-9]*)' $(1)/$$step/out/eqcheck.txt | tail -n 1); \
	    echo "$(notdir $(1)) $$step: $${verdict:-no verdict line, exit $$(cat $(1)/$$step/out/status)}, $$(($$(date +%s) - start)) s"; \
	done
endef

# the mask dropped: passes only if every proof is EQUIVALENT
CLEAR_MASK := $(MUTANT_BUILD)/stats_clear_mask

equiv-clear-mask: $(FLOW_NETLIST) $(CLEAR_MASK)/mutant/in/net.v
	$(call mutant_jobs,$(CLEAR_MASK))
	$(call mutant_proofs,$(CLEAR_MASK))
	@for step in $(MUTANT_STEPS); do \
	    test "$$(cat $(CLEAR_MASK)/$$step/out/status)" = 0 || { tail -n 5 $(CLEAR_MASK)/$$step/out/eqcheck.txt; \
	        echo "FAIL equiv-clear-mask: step $$step is not proven"; exit 1; }; \
	done; \
	echo "PASS equiv-clear-mask: the RTL without the clear mask is equivalent to the 1.0 RTL in all three steps"

# bad input, the record written over the clear: passes only if a proof ends NOT-EQUIVALENT and none
# is undecided or refused
OVER_CLEAR := $(MUTANT_BUILD)/stats_record_over_clear
check-scripts-fail: equiv-clear-mask-fail

equiv-clear-mask-fail: $(FLOW_NETLIST) $(OVER_CLEAR)/mutant/in/net.v
	$(call mutant_jobs,$(OVER_CLEAR))
	$(call mutant_proofs,$(OVER_CLEAR))
	@differ=""; \
	for step in $(MUTANT_STEPS); do \
	    status=$$(cat $(OVER_CLEAR)/$$step/out/status); \
	    case $$status in \
	        0) ;; \
	        1) grep -q 'Verdict: NOT-EQUIVALENT' $(OVER_CLEAR)/$$step/out/eqcheck.txt || \
	               { echo "FAIL equiv_record_over_clear: step $$step exits 1 without a NOT-EQUIVALENT verdict"; exit 1; }; \
	           differ="$$differ $$step";; \
	        *) echo "FAIL equiv_record_over_clear: step $$step exits $$status, which is no verdict"; exit 1;; \
	    esac; \
	done; \
	test -n "$$differ" || { echo "FAIL equiv_record_over_clear: every step passed"; exit 1; }; \
	echo "PASS equiv_record_over_clear: NOT-EQUIVALENT in step$$differ"
