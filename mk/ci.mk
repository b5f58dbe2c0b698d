# TESTS
# make test runs both benches in the simulator and the model's tests.
CI_DIR := build/ci
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

.PHONY: test sim-sram ci-flow ci-function ci-layout ci-early ci-results ci-checks

SRAM_SIM_FILES = rtl/lib/fpd_sram_256x128.sv rtl/lib/fpd_sram_256x64.sv $(SIM_MACRO_MODELS) tb/fpd_sram_tb.sv

sim-sram:
	$(call sim_bench,fpd_sram_tb,$(SIM_DIR)/$(SIM_ENGINE)/sram,$(SRAM_SIM_FILES),designs/fpd_part.json,test=sram)

test:
	@mkdir -p $(CI_DIR)
	$(MAKE) --no-print-directory sim-sram | tee $(CI_DIR)/sram.txt
	@tail -1 $(CI_DIR)/sram.txt | grep -Eqx '1 passed, 0 failed'
	$(MAKE) --no-print-directory bench | tee $(CI_DIR)/bench.txt
	@tail -1 $(CI_DIR)/bench.txt | grep -Eqx '[0-9]+ passed, 0 failed'
	python3 -m pytest -q tests/test_model.py

# CONTINUOUS INTEGRATION
# Function checks at both levels, both levels' layout to GDS, the early sign-off of each placed level, the
# stage results and the own checks against signoff/pending, and equivalence of the last netlists with the
# RTL. The whole sign-off runs are make signoff, which CI leaves out for its time.
ci-flow: ci-function ci-layout ci-early ci-results ci-checks equiv

ci-function:
	@mkdir -p $(CI_DIR)
	signoff run signoff/fpd_part.toml --only $(FUNCTION_CHECKS) --out $(CI_DIR)/fpd_part.function
	signoff run signoff/fpd_top.toml --only $(FUNCTION_CHECKS) --out $(CI_DIR)/fpd_top.function

ci-layout: route-part final-part final-top check-floorplan

ci-early: ci-layout
	signoff run signoff/fpd_part.toml --early $(PART_DIR)/place/fpd_part.def --out $(CI_DIR)/fpd_part.early
	signoff run signoff/fpd_top.toml --early $(TOP_DIR)/place/fpd_top.def --out $(CI_DIR)/fpd_top.early

ci-results: ci-layout
	python3 scripts/check_flow_results.py fpd_part:route fpd_top:eco

ci-checks: ci-layout
	python3 scripts/run_checks.py $(CI_DIR)/own $(OWN_CHECKS)
