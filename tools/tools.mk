# TOOL COMMANDS
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# FRAGMENTS
include $(filter-out tools/tools.mk,$(sort $(wildcard tools/*.mk)))
