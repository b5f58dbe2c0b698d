# PARTITION BUDGETS
# The partition's port budgets against its four placed contexts at the top, after make place-top. The
# stages are not prerequisites, so a changed budget never rebuilds the layout it is checked against.
BUDGET_DIR ?= build/budgets
BUDGET_SPEC ?= signoff/fpd_part.toml
budget_run = BUDGET_LEVEL=$(1) BUDGET_TOP_DIR=$(TOP_DIR)/place BUDGET_PART_DIR=$(PART_DIR)/place \
  BUDGET_OUT=$(BUDGET_DIR) BUDGET_SPEC=$(BUDGET_SPEC) openroad -no_splash -exit scripts/partition_budgets.tcl

.PHONY: budgets
budgets:
	rm -rf $(BUDGET_DIR) && mkdir -p $(BUDGET_DIR)
	set -o pipefail; $(call budget_run,fpd_part) 2>&1 | tee $(BUDGET_DIR)/fpd_part.log
	set -o pipefail; $(call budget_run,fpd_top) 2>&1 | tee $(BUDGET_DIR)/fpd_top.log
