# SYNTHESIS
SYNTH_RUN = $(SYNTH) tools/synth.tcl
