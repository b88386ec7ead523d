THREADS ?= 8

SYNTHESIS = gatesyn
SYNTHESIS_SCRIPT = tools/synth.tcl
LAYOUT = laypnr -threads $(THREADS) -exit
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -exit
STREAM = klayout -zz -r

# simulation: $(call simulate,FILE_LIST,TOP) and the same for netlists, timing checks off
simulate = poppy sim --threads $(THREADS) -f $(1) --top $(2)
simulate_netlist = poppy sim --threads $(THREADS) -nospecify -f $(1) --top $(2)
# the same, writing the switching activity below scope $(4) to the SAIF file $(3)
simulate_activity = poppy sim --threads $(THREADS) -nospecify -f $(1) --top $(2) --activity $(3) --activity-scope $(4)
# the bench's runs one a thread, for speed_grade/bench_periods.py, which adds the file list, top and plusargs:
# {seed} seeds the bench's $urandom, {cache} keeps the compiled bench that the runs share
BENCH_SIM = poppy sim --threads 1 --seed {seed} --cache {cache} --timescale 1ns/1ps

.PHONY: tools-present
tools-present:
	@for program in gatesyn laypnr poppy eqcheck; do command -v $$program > /dev/null || { echo "$$program is not installed"; exit 1; }; done
