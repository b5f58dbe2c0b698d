# BENCHES
# make sim-top RUN=workload, make sim-part RUN="test=part part=2" (one run, its plusargs without +),
# RUNS="test=edges test=part,part=1" (several, plusargs joined by commas), make bench (every run of both
# benches), make bench-lanes4 or bench-lanes BENCH_LANES=8 (DR1 runs at a lane count). SIM_ENGINE selects the
# simulator (tools/sim.mk).
SIM_DIR ?= build/sim
PERIOD_NS := 0.709
RUN ?=
RUNS ?=

comma := ,
space := $(subst x,,x x)

design_list = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] if sys.argv[2] == "rtl" else d["bench"]["files"]))' $(1) $(2))
design_runs = python3 -c 'import json, sys; [print(",".join(w.lstrip("+") for w in p.split())) for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' $(1)
run_word = $(if $(findstring =,$(1)),$(1),test=$(1))
run_list = $(if $(RUNS),$(RUNS),$(if $(RUN),$(subst $(space),$(comma),$(foreach word,$(RUN),$(call run_word,$(word))))))

SIM_MACRO_MODELS := tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v
TOP_SIM_FILES = $(call design_list,designs/fpd_top.json,rtl) $(SIM_MACRO_MODELS) $(SIM_CELL_MODELS) \
	$(call design_list,designs/fpd_top.json,bench)
PART_SIM_FILES = $(call design_list,designs/fpd_part.json,rtl) $(SIM_MACRO_MODELS) $(SIM_CELL_MODELS) \
	$(call design_list,designs/fpd_part.json,bench)

# $(1) bench module, $(2) folder, $(3) files, $(4) design description, $(5) runs (plusargs joined by commas,
# runs apart by spaces; empty for all of the description's runs)
define sim_bench
	@mkdir -p $(2)
	@$(call sim_build,$(1),$(2),$(3))
	@passed=0; failed=0; \
	runs="$(5)"; if [ -z "$$runs" ]; then runs=$$($(call design_runs,$(4))); fi; \
	for run in $$runs; do \
		args=$$(echo "$$run" | tr ',' '\n' | sed 's/^/+/' | tr '\n' ' '); \
		log=$(2)/run.$$(echo "$$run" | tr '=,' '-_').log; \
		start=$$(date +%s%N); \
		$(call sim_run,$(1),$(2),$$args +period_ns=$(PERIOD_NS)) > $$log 2>&1; \
		status=$$?; \
		seconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
		if grep -qiE '^%Error|^ERROR:|assertion failed' $$log; then verdict="assertion or simulator error"; fi; \
		if [ $$status -ne 0 ] && [ "$$verdict" = "BENCH PASS" ]; then verdict="exit status $$status"; fi; \
		if [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); verdict="$${verdict:-no verdict}"; fi; \
		printf '%-36s %-26s %8d ms  %s\n' "$(1) $$run" "$$verdict" "$$seconds" "$$log"; \
	done; \
	echo "$$passed passed, $$failed failed"
endef

.PHONY: sim-top sim-part bench bench-lanes4

sim-top:
	$(call sim_bench,fpd_tb,$(SIM_DIR)/$(SIM_ENGINE)/top,$(TOP_SIM_FILES),designs/fpd_top.json,$(run_list))

sim-part:
	$(call sim_bench,fpd_part_tb,$(SIM_DIR)/$(SIM_ENGINE)/part,$(PART_SIM_FILES),designs/fpd_part.json,$(run_list))

bench:
	@mkdir -p $(SIM_DIR)
	@$(MAKE) --no-print-directory sim-top RUN= RUNS= | tee $(SIM_DIR)/bench-top.txt
	@$(MAKE) --no-print-directory sim-part RUN= RUNS= | tee $(SIM_DIR)/bench-part.txt
	@cat $(SIM_DIR)/bench-top.txt $(SIM_DIR)/bench-part.txt \
		| awk '/^[0-9]+ passed, [0-9]+ failed$$/ { p += $$1; f += $$3 } END { print p " passed, " f " failed" }'

# Another lane count from a copy of the size package (BENCH_LANES 4, 6 or 8), so the covariance wait is checked
# where it is tightest (DR1): the report's covariance-late bit and the partition's error flag must stay 0.
BENCH_LANES ?= 4
LANES_DIR = $(SIM_DIR)/$(SIM_ENGINE)/lanes$(BENCH_LANES)
LANES_PACKAGE = $(LANES_DIR)/fpd_pkg.sv

.PHONY: bench-lanes
bench-lanes:
	@mkdir -p $(LANES_DIR)
	@sed 's/localparam int LANES = [0-9]*;/localparam int LANES = $(BENCH_LANES);/' rtl/fpd_pkg.sv > $(LANES_PACKAGE)
	@grep -q 'localparam int LANES = $(BENCH_LANES);' $(LANES_PACKAGE)
	$(call sim_bench,fpd_tb,$(LANES_DIR)/top,$(patsubst rtl/fpd_pkg.sv,$(LANES_PACKAGE),$(TOP_SIM_FILES)),designs/fpd_top.json,test=workload)
	$(call sim_bench,fpd_part_tb,$(LANES_DIR)/part,$(patsubst rtl/fpd_pkg.sv,$(LANES_PACKAGE),$(PART_SIM_FILES)),designs/fpd_part.json,test=part$(comma)part=3 test=schedule)

bench-lanes4:
	@$(MAKE) --no-print-directory bench-lanes BENCH_LANES=4
