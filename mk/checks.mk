# BUS STAGES AND LAYOUT TARGETS
# Both checks read the latest stage present of each level, and neither has the stages as prerequisites, so a
# check never rebuilds the layout it reads.
CHECKS_DIR ?= build/checks
latest_stage = $(firstword $(wildcard $(foreach stage,final route grt cts place,$(1)/$(stage)/$(2))))
TOP_NETLIST ?= $(or $(call latest_stage,$(TOP_DIR),fpd_top.v),$(TOP_DIR)/place/fpd_top.v)
PART_NETLIST ?= $(PART_DIR)/final/fpd_part.v
TOP_DB ?= $(or $(call latest_stage,$(TOP_DIR),fpd_top.odb),$(TOP_DIR)/place/fpd_top.odb)
PART_DB ?= $(PART_DIR)/final/fpd_part.odb
BUS_PLAN ?= doc/bus_plan.csv

.PHONY: bus-stages layout-targets bus-routes

bus-stages:
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; python3 scripts/bus_stages.py --top $(TOP_NETLIST) --part $(PART_NETLIST) --plan $(BUS_PLAN) \
	  --platform $(PLATFORM_DIR) | tee $(CHECKS_DIR)/bus_stages.txt

# The partition's run leaves its cell counts for the top's run, which gives the verdict of both levels, so
# the top still runs when the partition fails.
layout_run = LAYOUT_LEVEL=$(1) LAYOUT_PART_DB=$(PART_DB) LAYOUT_TOP_DB=$(TOP_DB) LAYOUT_OUT=$(CHECKS_DIR) \
  $(PNR) -no_splash -exit scripts/layout_targets.tcl

layout-targets:
	@mkdir -p $(CHECKS_DIR)
	rm -f $(CHECKS_DIR)/layout_fpd_part.tsv
	-set -o pipefail; $(call layout_run,fpd_part) 2>&1 | tee $(CHECKS_DIR)/layout_fpd_part.txt
	set -o pipefail; $(call layout_run,fpd_top) 2>&1 | tee $(CHECKS_DIR)/layout_fpd_top.txt

# BUS ROUTES
# The routed top's bus wires, repeaters and stations beside the bus plan. The table names the commit whose flow
# built the layout, by default the checkout's own.
BUS_ROUTES_DEF ?= $(TOP_DIR)/final/fpd_top.def
BUS_ROUTES_PART_LEF ?= $(PART_DIR)/final/fpd_part.lef
BUS_ROUTES_DOC ?= $(CHECKS_DIR)/bus_routes.rst
LAYOUT_COMMIT ?= $(shell git rev-parse --short HEAD)

bus-routes:
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; BUS_ROUTES_DEF=$(BUS_ROUTES_DEF) BUS_ROUTES_PART_LEF=$(BUS_ROUTES_PART_LEF) BUS_ROUTES_PLAN=$(BUS_PLAN) \
	  BUS_ROUTES_OUT=$(CHECKS_DIR) openroad -no_splash -exit scripts/bus_routes.tcl 2>&1 | tee $(CHECKS_DIR)/bus_routes.log
	python3 scripts/bus_routes.py --routes $(CHECKS_DIR) --plan $(BUS_PLAN) --commit $(LAYOUT_COMMIT) --out $(BUS_ROUTES_DOC)
