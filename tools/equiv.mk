# EQUIVALENCE
# eqcheck proves the last netlist of the layout flow against each level's RTL, which gatesyn writes as its
# reference. eqcheck refuses a path through a link and inputs in its working folder, so the job runs in the
# real build folder with its inputs one folder down. The partition stands at the top as a box.
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 3600
EQUIV_GOLDEN_X ?= free
EQUIV_STEPS := final route cts place floorplan synth
EQUIV_LIBERTY = $(SS_LIBS) $(SRAM_LIBS)

equiv_netlist = $(firstword $(wildcard $(foreach step,$(EQUIV_STEPS),build/$(1)/$(step)/$(1).v)))
equiv_rtl = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
equiv_list = [$(subst $(space),$(comma)$(space),$(strip $(foreach item,$(1),'$(item)')))]
comma := ,
empty :=
space := $(empty) $(empty)

# SCAN OUTPUTS
# Scan is held off by scan_en, and the chains' outputs, which the RTL ties low, leave the netlist's top module.
EQUIV_DROP_SCAN_OUT = python3 -c 'import re, sys; \
  text = open(sys.argv[1]).read(); \
  start = re.search(r"\bmodule\s+" + sys.argv[3] + r"\b", text).start(); \
  head = text.index(";", start); \
  end = text.index("endmodule", head); \
  ports = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", text[start:head]); \
  body = re.sub(r"\boutput(\s*\[[^]]*\])?\s*scan_out\s*;", r"wire\1 scan_out;", text[head:end]); \
  open(sys.argv[2], "w").write(text[:start] + ports + body + text[end:])'

# JOB
# $(1) level, $(2) clocks, $(3) boxes, $(4) extra job lines
define equiv_job
	set -e; \
	netlist=$(call equiv_netlist,$(1)); \
	test -n "$$netlist" || { echo "no netlist of $(1) under build/$(1)"; exit 1; }; \
	work=$$(realpath -m build)/$(1)/equiv; \
	rm -rf $$work; \
	mkdir -p $$work/in $$work/out; \
	echo "$(1): $$netlist against the RTL in $$work"; \
	$(SYNTH) ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBERTY)) $(addprefix --blackbox ,$(3)) \
	  --remove-port scan_out --findings $$work/out/findings.txt -o $$work/in/reference.v $(call equiv_rtl,$(1)) \
	  > $$work/out/reference.log 2>&1 || { tail -20 $$work/out/reference.log; exit 1; }; \
	$(EQUIV_DROP_SCAN_OUT) $$netlist $$work/in/netlist.v $(1); \
	if [ -d build/$(1)/synth/stages ]; then cp -r build/$(1)/synth/stages $$work/in/stages; fi; \
	{ \
	  echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: $(call equiv_list,$(EQUIV_LIBERTY))"; \
	  echo "mode: replace"; \
	  echo "golden_x: $(EQUIV_GOLDEN_X)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: $(call equiv_list,$(2))"; \
	  echo "constants: {scan_en: 0}"; \
	  $(if $(4),echo "$(4)";) \
	  if [ -d $$work/in/stages ]; then echo "hints: ['in/stages']"; fi; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: out/report.json"; \
	  echo "log_file: out/equiv.log"; \
	} > $$work/equiv.yaml; \
	cd $$work && $(EQUIV) --config equiv.yaml > out/equiv.out 2>&1 || { tail -5 out/equiv.out; exit 1; }; \
	tail -1 out/equiv.out
endef

.PHONY: equiv equiv-part equiv-top
equiv: equiv-part equiv-top

equiv-part:
	$(call equiv_job,fpd_part,clk_core,,)

# Two asynchronous clocks: eqcheck's pulse guard is off, and the crossings are left to sign-off.
equiv-top:
	$(call equiv_job,fpd_top,clk_core clk_fabric,fpd_part,control_rule: off)
