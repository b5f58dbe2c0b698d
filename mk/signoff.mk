# SIGN-OFF
# make signoff builds both levels to GDS, runs the sign-off command on each, then the project's own checks of
# what the command does not measure. Every step runs even when one before it fails, and the target fails at
# the end if any did; a run whose misses are all on the pending list ends OPEN and counts as run.
SIGNOFF_OUT ?= build/signoff
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv in place of comparing them, for a release
# run whose layouts move them.
SIGNOFF_ARGS ?=
# Each own check with its row in signoff/pending, which lists it while it fails.
OWN_CHECKS := scan-shift=scan_shift reset-sim=reset_four_state bus-stages=bus_stage_count \
  layout-targets=layout_targets flat-timing=flat_timing flat-budgets=partition_budgets
SIGNOFF_SUMMARY = $(SIGNOFF_OUT)/summary.txt

.PHONY: signoff signoff-part signoff-top own-checks handoff handoff-doc

signoff-part: final-part
	signoff run signoff/fpd_part.toml $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/fpd_part

signoff-top: final-top
	signoff run signoff/fpd_top.toml $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/fpd_top

own-checks: final-part final-top
	python3 scripts/run_checks.py $(SIGNOFF_OUT)/own $(OWN_CHECKS)

signoff: final-part final-top
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(SIGNOFF_SUMMARY)
	@status=0; \
	for step in signoff-part signoff-top own-checks; do \
		if $(MAKE) --no-print-directory $$step > $(SIGNOFF_OUT)/$$step.log 2>&1; then verdict=done; \
		else verdict=failed; status=1; fi; \
		echo "$$step: $$verdict, $$(grep -E '^SIGNOFF (PASS|OPEN|FAIL|ERROR|PARTIAL)' $(SIGNOFF_OUT)/$$step.log | tail -1)" \
			| tee -a $(SIGNOFF_SUMMARY); \
		grep -E '^(PASS|FAIL|OPEN)  ' $(SIGNOFF_OUT)/$$step.log | sed 's/^/  /' | tee -a $(SIGNOFF_SUMMARY); \
	done; exit $$status

# HAND-OFF VIEWS
# GDS, abstract, timing views, netlist, SPEF and SDC of each level, as chip integration takes them, with a
# manifest. HANDOFF_STAGES= takes the views of layouts already built without rebuilding them.
HANDOFF_DIR ?= build/handoff
HANDOFF_STAGES ?= final-part final-top
HANDOFF_JOBS ?= 3
HANDOFF_TIMEOUT ?= 30m
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_LEVELS := fpd_part fpd_top
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss tt ff
HANDOFF_FROM_fpd_part = $(PART_DIR)/final
HANDOFF_FROM_fpd_top = $(TOP_DIR)/final
HANDOFF_LIBS_ss = $(SS_LIBS) $(SRAM_LIBS)
HANDOFF_LIBS_tt = $(TT_LIBS) $(SRAM_LIBS)
HANDOFF_LIBS_ff = $(FF_LIBS) $(SRAM_LIBS)
# The top is read with the partition's views as handed off.
handoff_block_lib = $(if $(filter fpd_top,$(1)),$(HANDOFF_DIR)/fpd_part/fpd_part_$(2).lib)
handoff_block_lef = $(if $(filter fpd_top,$(1)),$(HANDOFF_DIR)/fpd_part/fpd_part.lef)
handoff_origin = $(HANDOFF_FROM_$(1)) ($(notdir $(wildcard $(HANDOFF_FROM_$(1))/done.*)))
handoff_views = $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(1)_$(corner).lib) $(addprefix $(1)/$(1).,gds lef v spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(1)/$(1).$(mode).$(corner).sdc))

# STAND-ALONE SDC
# The sign-off constraints are read on the routed netlist and its SPEF, one corner a session as sign-off times
# them, and each port reference that the sign-off command's sdc.tcl returns is written out as its reference
# pin. The sessions run in OpenROAD, as sign-off does, because sdc.tcl picks the pin by another rule under the
# router. The result is then read alone against the netlist and must give the same constraints.
define handoff_sdc_rule
$(HANDOFF_LOGS)/$(1).$(2).$(3).ok:
	@echo "hand-off SDC $(1) $(2) $(3)"
	@HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_VIEWS=$(HANDOFF_DIR)/$(1) \
	  HANDOFF_ORIGIN="$$(call handoff_origin,$(1))" HANDOFF_SDC=constraints/$(1).$(2).sdc \
	  HANDOFF_OUT=$(HANDOFF_DIR)/$(1)/$(1).$(2).$(3).sdc HANDOFF_READ=$(HANDOFF_LOGS)/$(1).$(2).$(3).signoff.sdc \
	  HANDOFF_LIBERTY="$$(HANDOFF_LIBS_$(3)) $$(call handoff_block_lib,$(1),$(3))" \
	  HANDOFF_LEF="$$(FLOW_LEF) $$(call handoff_block_lef,$(1))" \
	  timeout $$(HANDOFF_TIMEOUT) openroad -no_splash -exit -threads 2 scripts/handoff_sdc.tcl \
	  > $(HANDOFF_LOGS)/$(1).$(2).$(3).resolve.log 2>&1 || { tail -3 $(HANDOFF_LOGS)/$(1).$(2).$(3).resolve.log; exit 1; }
	@python3 scripts/handoff_sdc_check.py $(1) $(HANDOFF_DIR)/$(1)/$(1).$(2).$(3).sdc \
	  --netlist $(HANDOFF_DIR)/$(1)/$(1).v --liberty "$$(HANDOFF_LIBS_$(3)) $$(call handoff_block_lib,$(1),$(3))" \
	  --lef "$$(FLOW_LEF) $$(call handoff_block_lef,$(1))" --expected $(HANDOFF_LOGS)/$(1).$(2).$(3).signoff.sdc \
	  --log $(HANDOFF_LOGS)/$(1).$(2).$(3).check.log
	@touch $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc_rule,$(level),$(mode),$(corner))))))

# READ-BACK
# Each level's LEF and Liberty beside the kit's tech LEF alone, then its netlist linked to the kit (and at the
# top to the partition's views) with its SPEF and SDC, and its GDS against its abstract.
define handoff_read_rule
$(HANDOFF_LOGS)/$(1).read.ok: $(HANDOFF_LOGS)/$(1).func.ss.ok
	@echo "hand-off read-back $(1)"
	@for step in abstract netlist; do \
	  HANDOFF_LEVEL=$(1) HANDOFF_STEP=$$$$step HANDOFF_VIEWS=$(HANDOFF_DIR)/$(1) HANDOFF_KIT_LEF=$$(TECH_LEF) \
	    HANDOFF_CELL_LEF="$$(CELL_LEFS) $$(SRAM_LEFS) $$(call handoff_block_lef,$(1))" \
	    HANDOFF_LIBERTY="$$(HANDOFF_LIBS_ss) $$(call handoff_block_lib,$(1),ss)" \
	    timeout $$(HANDOFF_TIMEOUT) openroad -no_splash -exit -threads 2 scripts/handoff_read.tcl \
	    > $(HANDOFF_LOGS)/$(1).$$$$step.log 2>&1; \
	  grep '^HANDOFF READ' $(HANDOFF_LOGS)/$(1).$$$$step.log; \
	  grep -q '^HANDOFF READ PASS' $(HANDOFF_LOGS)/$(1).$$$$step.log || { tail -3 $(HANDOFF_LOGS)/$(1).$$$$step.log; exit 1; }; \
	done
	@timeout $$(HANDOFF_TIMEOUT) klayout -zz -r scripts/handoff_gds.py -rd gds=$(HANDOFF_DIR)/$(1)/$(1).gds -rd top=$(1) \
	  -rd lef=$(HANDOFF_DIR)/$(1)/$(1).lef -rd allow_empty='$$(GDS_ALLOW_EMPTY)' > $(HANDOFF_LOGS)/$(1).gds.log 2>&1; \
	  status=$$$$?; cat $(HANDOFF_LOGS)/$(1).gds.log; exit $$$$status
	@touch $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_read_rule,$(level))))

HANDOFF_CHECKS = $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_LOGS)/$(level).read.ok \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LOGS)/$(level).$(mode).$(corner).ok)))

# The partition's checks come first, because the top is read with the partition's views.
handoff: $(HANDOFF_STAGES)
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_LOGS) $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_LEVELS))
	$(foreach level,$(HANDOFF_LEVELS),cp $(addprefix $(HANDOFF_FROM_$(level))/,$(filter-out %.sdc,$(notdir \
	  $(call handoff_views,$(level))))) $(HANDOFF_DIR)/$(level)/ &&) true
	cp doc/bus_plan.csv $(HANDOFF_DIR)/
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) $(filter $(HANDOFF_LOGS)/fpd_part.%,$(HANDOFF_CHECKS))
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) $(filter $(HANDOFF_LOGS)/fpd_top.%,$(HANDOFF_CHECKS))
	python3 scripts/handoff_manifest.py $(HANDOFF_DIR) $(foreach level,$(HANDOFF_LEVELS),\
	  --origin $(level)=$(HANDOFF_FROM_$(level))) --expect $(foreach level,$(HANDOFF_LEVELS),$(call handoff_views,$(level)))

# The integration notes take their tables from the hand-off folder, and their IR figures from whole sign-off
# runs where they exist.
handoff-doc:
	python3 scripts/handoff_doc.py $(HANDOFF_DIR) $(foreach level,$(HANDOFF_LEVELS),--from $(level)=$(HANDOFF_FROM_$(level)) \
	  $(if $(wildcard $(SIGNOFF_OUT)/$(level)/report.json),--signoff $(level)=$(SIGNOFF_OUT)/$(level)/report.json))
