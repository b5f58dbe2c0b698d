# FLAT TIMING AND PARTITION BUDGETS
# The top's netlist with the partition's netlist in its four places and each level's own SPEF, under the top's
# constraints, in one session per mode and corner: setup at the slow corner and hold at the fast one. A SPEF
# name may hold % for the corner. The stages are not prerequisites, so a run never rebuilds the layout it times.
# A development run (FLAT_DEVELOPMENT=1) takes the top of an earlier stage (FLAT_TOP_STAGE, placement by
# default), with the netlist and parasitics estimated from its database.
FLAT_DIR ?= build/flat
FLAT_DEVELOPMENT ?= 0
ifeq ($(FLAT_DEVELOPMENT),1)
FLAT_TOP_STAGE ?= place
TOP_SPEF ?= $(FLAT_DIR)/fpd_top.estimated.spef
FLAT_TOP_NETLIST ?= $(FLAT_DIR)/fpd_top.estimated.v
endif
FLAT_TOP_STAGE ?= final
FLAT_TOP_NETLIST ?= $(TOP_DIR)/$(FLAT_TOP_STAGE)/fpd_top.v
PART_DIR ?= build/fpd_part
TOP_DIR ?= build/fpd_top
TOP_SPEF ?= $(TOP_DIR)/final/fpd_top.spef
# A partition final stage without its SPEF has it extracted here from the final database.
PART_SPEF ?= $(firstword $(wildcard $(PART_DIR)/final/fpd_part.spef) $(FLAT_DIR)/fpd_part.spef)
FLAT_SPEC ?= signoff/fpd_part.toml
FLAT_JOBS ?= 2
FLAT_THREADS ?= 2
FLAT_TIMEOUT ?= 30m
FLAT_SESSIONS := func_ss func_ff shift_ss shift_ff
FLAT_LIBS_ss = $(SS_LIBS) $(SRAM_LIBS)
FLAT_LIBS_ff = $(FF_LIBS) $(SRAM_LIBS)

# PARASITICS
flat_parasitics = FLAT_LEVEL=$(1) FLAT_DB=$(2) FLAT_SPEF=$(basename $@).spef FLAT_METHOD=$(3) FLAT_LIBERTY="$(4)" \
  timeout $(FLAT_TIMEOUT) $(PNR_RUN) scripts/flat_parasitics.tcl > $(basename $@).log 2>&1

$(FLAT_DIR)/fpd_part.spef: $(PART_DIR)/final/fpd_part.odb scripts/flat_parasitics.tcl
	mkdir -p $(@D)
	$(call flat_parasitics,fpd_part,$<,extract,)

$(FLAT_DIR)/fpd_top.estimated.spef $(FLAT_DIR)/fpd_top.estimated.v &: $(TOP_DIR)/$(FLAT_TOP_STAGE)/fpd_top.odb \
  scripts/flat_parasitics.tcl
	mkdir -p $(@D)
	FLAT_NETLIST=$(FLAT_DIR)/fpd_top.estimated.v \
	  $(call flat_parasitics,fpd_top,$<,estimate,$(FLAT_LIBS_ss) $(PART_DIR)/final/fpd_part_ss.lib)

$(FLAT_DIR)/fpd_part.spef $(FLAT_DIR)/fpd_top.estimated.spef $(FLAT_DIR)/fpd_top.estimated.v $(FLAT_DIR)/%/rc: PNR_THREADS = $(FLAT_THREADS)

# SESSIONS
# Each session leaves its exit code in rc and never stops make, so the report can name every session that
# crashed, timed out or left a table unwritten.
flat_mode = $(firstword $(subst _, ,$(notdir $(1))))
flat_corner = $(lastword $(subst _, ,$(notdir $(1))))
flat_session = mkdir -p $(@D) && FLAT_MODE=$(call flat_mode,$(@D)) FLAT_CORNER=$(call flat_corner,$(@D)) \
  FLAT_OUT=$(@D) FLAT_LIBERTY="$(FLAT_LIBS_$(call flat_corner,$(@D)))" FLAT_DEVELOPMENT=$(FLAT_DEVELOPMENT) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PART_NETLIST=$(PART_DIR)/final/fpd_part.v \
  FLAT_TOP_SPEF=$(subst %,$(call flat_corner,$(@D)),$(TOP_SPEF)) \
  FLAT_PART_SPEF=$(subst %,$(call flat_corner,$(@D)),$(PART_SPEF)) \
  FLAT_SDC=$(or $(FLAT_SDC),constraints/fpd_top.$(call flat_mode,$(@D)).sdc) \
  timeout $(FLAT_TIMEOUT) $(PNR_RUN) $(1) > $(@D)/session.log 2>&1; echo $$? > $@

$(FLAT_DIR)/timing/%/rc:
	@echo "flat timing session $* in $(@D)"
	@$(call flat_session,scripts/flat_timing.tcl)

$(FLAT_DIR)/budgets/%/rc:
	@echo "flat budget session $* in $(@D)"
	@$(call flat_session,scripts/flat_budgets.tcl)

# TARGETS
flat_inputs = $(filter $(FLAT_DIR)/%,$(PART_SPEF) $(TOP_SPEF) $(FLAT_TOP_NETLIST))

.PHONY: flat-timing flat-budgets
flat-timing: $(flat_inputs)
	rm -rf $(FLAT_DIR)/timing && mkdir -p $(FLAT_DIR)/timing
	$(MAKE) --no-print-directory -j $(FLAT_JOBS) $(FLAT_SESSIONS:%=$(FLAT_DIR)/timing/%/rc)
	python3 scripts/flat_report.py timing $(FLAT_DIR)/timing

flat-budgets: $(flat_inputs)
	rm -rf $(FLAT_DIR)/budgets && mkdir -p $(FLAT_DIR)/budgets
	$(MAKE) --no-print-directory -j $(FLAT_JOBS) $(FLAT_SESSIONS:%=$(FLAT_DIR)/budgets/%/rc)
	python3 scripts/flat_report.py budgets $(FLAT_DIR)/budgets --spec $(FLAT_SPEC)
