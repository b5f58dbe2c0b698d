# PLACE AND ROUTE
# Eight threads per run, and long steps end early at the deadline with the design still whole.
PNR_THREADS := 8
PNR_DEADLINE ?= 3600
PNR_RUN = $(PNR) -no_splash -exit -threads $(PNR_THREADS) -deadline $(PNR_DEADLINE)
# The layout scripts source these procedures for the router's own commands.
export FLOW_HOOKS := tools/pnr_hooks.tcl
