# GATE-LEVEL CHECKS
# make scan-shift and make reset-sim run the netlists of both levels from unknown registers, and
# make gate-mutants runs the same checks on copies of the netlists with one connection changed, where each
# check must fail.
GATE_DIR ?= build/gate
PART_NETLIST ?= $(PART_DIR)/final/fpd_part.v
TOP_NETLIST ?= $(TOP_DIR)/place/fpd_top.v
PART_CHAINS ?= $(PART_DIR)/place/scan_chains.txt
TOP_CHAINS ?= $(TOP_DIR)/place/scan_chains.txt
GATE_TIMEOUT ?= 900
GATE_CELL_KIT ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATE_MODELS = $(GATE_DIR)/cells.v $(SIM_MACRO_MODELS)
PART_SCAN_REPORTS = --report $(PART_CHAINS)
TOP_SCAN_REPORTS = --partition-report $(PART_CHAINS) --partitions 4 --report $(TOP_CHAINS)

# MUTANTS
# A chain's first flop takes the scan input of the next chain, or a reset register takes a constant 1.
SCAN_MUTANT_PART_CHAIN ?= 5
SCAN_MUTANT_TOP_CHAIN ?= 33
RESET_MUTANT_PART_FLOP ?= reset_port_n$$_DFF_P_
RESET_MUTANT_TOP_FLOP ?= u_core_reset_sync.q$$_DFF_P_
MUTANT_DIR = $(GATE_DIR)/mutants

# $(1) kind, $(2) label, $(3) run folder, $(4) bench module, $(5) netlists, $(6) more options
gate_run = python3 scripts/gate_run.py $(1) --label $(2) --dir $(3) --timeout $(GATE_TIMEOUT) \
	--sim '$(call gate_sim,$(4),$(3),tb/gate/$(4).sv $(GATE_MODELS) $(5))' $(6)

# The cell models are made from the kit's RVT models for every flavour that the netlists use, and must keep
# unknown values before any netlist runs on them.
gate_models = python3 scripts/gate_models.py --kit $(GATE_CELL_KIT) --out $(GATE_DIR)/cells.v \
	$(PART_NETLIST) $(TOP_NETLIST) && \
	$(call gate_run,cells,cell_models,$(GATE_DIR)/cells,cell_models_tb,)

# $(1) target's name for the verdict line, $(2) commands joined by semicolons, each clearing status on a fault
define gate_verdict
	@mkdir -p $(GATE_DIR); status=0; \
	$(2) \
	if [ $$status -eq 0 ]; then echo "$(1) PASS"; else echo "$(1) FAIL"; exit 1; fi
endef

.PHONY: gate-models scan-shift reset-sim gate-mutants

gate-models:
	$(call gate_verdict,CELL MODELS,$(gate_models) || status=1;)

scan-shift:
	$(call gate_verdict,SCAN SHIFT,\
	$(gate_models) || status=1; \
	if [ $$status -eq 0 ]; then \
	  $(call gate_run,scan,fpd_part_scan,$(GATE_DIR)/part_scan,part_scan_tb,$(PART_NETLIST),$(PART_SCAN_REPORTS)) \
	    || status=1; \
	  $(call gate_run,scan,fpd_top_scan,$(GATE_DIR)/top_scan,top_scan_tb,$(PART_NETLIST) $(TOP_NETLIST),\
	    $(TOP_SCAN_REPORTS)) || status=1; \
	fi;)

reset-sim:
	$(call gate_verdict,RESET SIM,\
	$(gate_models) || status=1; \
	if [ $$status -eq 0 ]; then \
	  $(call gate_run,reset,fpd_part_reset,$(GATE_DIR)/part_reset,part_reset_tb,$(PART_NETLIST)) || status=1; \
	  $(call gate_run,reset,fpd_top_reset,$(GATE_DIR)/top_reset,top_reset_tb,$(PART_NETLIST) $(TOP_NETLIST)) \
	    || status=1; \
	fi;)

# A mutant counts as caught only where its check ran and failed (exit status 1).
gate_caught = { $(1); result=$$?; if [ $$result -eq 1 ]; then echo "caught"; else echo "MISSED"; status=1; fi; }

gate-mutants:
	$(call gate_verdict,GATE MUTANTS,\
	mkdir -p $(MUTANT_DIR); \
	$(gate_models) || status=1; \
	first=$$(python3 scripts/scan_shift_check.py first --report $(PART_CHAINS) --chain $(SCAN_MUTANT_PART_CHAIN)) \
	  && next=$$(python3 scripts/scan_shift_check.py first --report $(PART_CHAINS) \
	    --chain $$(($(SCAN_MUTANT_PART_CHAIN) + 1))) \
	  && python3 scripts/netlist_edit.py $(PART_NETLIST) $(MUTANT_DIR)/fpd_part_scan.v \
	    --connect "$$first" SI "$$next/SI" || status=1; \
	first=$$(python3 scripts/scan_shift_check.py first --report $(TOP_CHAINS) --chain $(SCAN_MUTANT_TOP_CHAIN)) \
	  && next=$$(python3 scripts/scan_shift_check.py first --report $(TOP_CHAINS) \
	    --chain $$(($(SCAN_MUTANT_TOP_CHAIN) + 1))) \
	  && python3 scripts/netlist_edit.py $(TOP_NETLIST) $(MUTANT_DIR)/fpd_top_scan.v \
	    --connect "$$first" SI "$$next/SI" || status=1; \
	python3 scripts/netlist_edit.py $(PART_NETLIST) $(MUTANT_DIR)/fpd_part_reset.v \
	  --connect '$(RESET_MUTANT_PART_FLOP)' D "1'b1" || status=1; \
	python3 scripts/netlist_edit.py $(TOP_NETLIST) $(MUTANT_DIR)/fpd_top_reset.v \
	  --connect '$(RESET_MUTANT_TOP_FLOP)' D "1'b1" || status=1; \
	if [ $$status -eq 0 ]; then \
	  $(call gate_caught,$(call gate_run,scan,fpd_part_scan_mutant,$(MUTANT_DIR)/part_scan,part_scan_tb,\
	    $(MUTANT_DIR)/fpd_part_scan.v,$(PART_SCAN_REPORTS))); \
	  $(call gate_caught,$(call gate_run,scan,fpd_top_scan_mutant,$(MUTANT_DIR)/top_scan,top_scan_tb,\
	    $(PART_NETLIST) $(MUTANT_DIR)/fpd_top_scan.v,$(TOP_SCAN_REPORTS))); \
	  $(call gate_caught,$(call gate_run,reset,fpd_part_reset_mutant,$(MUTANT_DIR)/part_reset,part_reset_tb,\
	    $(MUTANT_DIR)/fpd_part_reset.v)); \
	  $(call gate_caught,$(call gate_run,reset,fpd_top_reset_mutant,$(MUTANT_DIR)/top_reset,top_reset_tb,\
	    $(PART_NETLIST) $(MUTANT_DIR)/fpd_top_reset.v)); \
	fi;)
