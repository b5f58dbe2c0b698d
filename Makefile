# Haderslev-FPD build: RTL checks, benches, layout stages and sign-off of fpd_part and fpd_top.

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "make test      benches and model tests"
	@echo "make signoff   every level from synthesis to GDS, then the sign-off command and the own checks"
	@echo "make handoff   GDS, LEF, Liberty, netlist, SPEF and SDC of each level"
	@echo "make ci-flow   what CI runs after make test"
