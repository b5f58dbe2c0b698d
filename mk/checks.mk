# BUS STAGES
# The check reads the latest stage present of each level and does not have the stages as prerequisites, so it
# never rebuilds the layout it reads.
CHECKS_DIR ?= build/checks
latest_stage = $(firstword $(wildcard $(foreach stage,final route place,$(1)/$(stage)/$(2))))
TOP_NETLIST ?= $(or $(call latest_stage,$(TOP_DIR),fpd_top.v),$(TOP_DIR)/place/fpd_top.v)
PART_NETLIST ?= $(PART_DIR)/final/fpd_part.v
BUS_PLAN ?= doc/bus_plan.csv

.PHONY: bus-stages

bus-stages:
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; python3 scripts/bus_stages.py --top $(TOP_NETLIST) --part $(PART_NETLIST) --plan $(BUS_PLAN) \
	  --platform $(PLATFORM_DIR) | tee $(CHECKS_DIR)/bus_stages.txt
