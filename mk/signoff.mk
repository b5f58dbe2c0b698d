# SIGN-OFF
# make signoff builds both levels to GDS, runs the sign-off command on each, then the project's own checks of
# what the command does not measure. Every step runs even when one before it fails, and the target fails at
# the end if any did; a run whose misses are all on the pending list ends OPEN and counts as run.
SIGNOFF_OUT ?= build/signoff
# Each own check with its row in signoff/pending, which lists it while it fails.
OWN_CHECKS := scan-shift=scan_shift reset-sim=reset_four_state bus-stages=bus_stage_count \
  layout-targets=layout_targets flat-timing=flat_timing flat-budgets=partition_budgets
SIGNOFF_SUMMARY = $(SIGNOFF_OUT)/summary.txt

.PHONY: signoff signoff-part signoff-top own-checks handoff

signoff-part: final-part
	signoff run signoff/fpd_part.toml --out $(SIGNOFF_OUT)/fpd_part

signoff-top: final-top
	signoff run signoff/fpd_top.toml --out $(SIGNOFF_OUT)/fpd_top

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
# GDS, abstract, timing views, netlist, SPEF and SDC of each level, as chip integration takes them.
HANDOFF_DIR ?= build/handoff
handoff_level = mkdir -p $(HANDOFF_DIR)/$(1) && \
	cp $(2)/$(1).gds $(2)/$(1).lef $(2)/$(1).v $(2)/$(1).spef $(2)/$(1)_ss.lib $(2)/$(1)_tt.lib $(2)/$(1)_ff.lib \
	  $(HANDOFF_DIR)/$(1)/ && \
	cp constraints/$(1).func.sdc constraints/$(1).shift.sdc $(HANDOFF_DIR)/$(1)/

handoff: final-part final-top
	rm -rf $(HANDOFF_DIR)
	$(call handoff_level,fpd_part,$(PART_DIR)/final)
	$(call handoff_level,fpd_top,$(TOP_DIR)/final)
	cp doc/bus_plan.csv $(HANDOFF_DIR)/
	cd $(HANDOFF_DIR) && find . -type f | sort | xargs sha256sum > manifest.sha256
