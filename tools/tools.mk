THREADS ?= 8

SYNTHESIS = gatesyn
SYNTHESIS_SCRIPT = tools/synth.tcl
LAYOUT = laypnr -threads $(THREADS) -exit
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -exit
