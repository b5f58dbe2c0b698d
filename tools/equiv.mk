# EQUIVALENCE
# eqcheck proves the last netlist of the layout flow against each level's RTL, which gatesyn writes as its
# reference. Where the last stage left only a DEF, OpenROAD writes its netlist. eqcheck refuses a path
# through a link and inputs in its working folder, so the job runs in the real build folder with its inputs
# one folder down. The partition stands at the top as a box.
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 3600
EQUIV_RESET_CYCLES ?= 8
EQUIV_STEPS := final route cts place floorplan synth
EQUIV_LIBERTY = $(SS_LIBS) $(SRAM_LIBS)

equiv_source = $(firstword $(wildcard $(foreach step,$(EQUIV_STEPS),build/$(1)/$(step)/$(1).v build/$(1)/$(step)/$(1).def)))
equiv_block_lef = $(firstword $(wildcard $(foreach step,$(EQUIV_STEPS),build/$(1)/$(step)/$(1).lef)))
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
# $(1) level, $(2) clocks, $(3) boxes, $(4) resets (active low), $(5) an extra job line
# The reference's findings decide how an x of the RTL counts: where it writes x, any value may stand for it.
define equiv_job
	set -e; \
	source=$(call equiv_source,$(1)); \
	test -n "$$source" || { echo "no netlist or layout of $(1) under build/$(1)"; exit 1; }; \
	work=$$(realpath -m build)/$(1)/equiv; \
	rm -rf $$work; \
	mkdir -p $$work/in $$work/out; \
	echo "$(1): $$source against the RTL in $$work"; \
	netlist=$$source; \
	if [ "$${source%.def}" != "$$source" ]; then \
	  netlist=$$work/out/layout.v; \
	  { for lef in $(FLOW_LEF) $(foreach box,$(3),$(call equiv_block_lef,$(box))); do echo "read_lef $$lef"; done; \
	    echo "read_def $$source"; echo "write_verilog $$netlist"; } > $$work/out/layout.tcl; \
	  openroad -no_splash -exit $$work/out/layout.tcl > $$work/out/layout.log 2>&1 || { tail -5 $$work/out/layout.log; exit 1; }; \
	fi; \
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
	  if grep -q '^x ' $$work/out/findings.txt; then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	  echo "coarse_cells: true"; \
	  echo "clock: $(call equiv_list,$(2))"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "reset: {$(subst :,: ,$(subst $(space),$(comma)$(space),$(strip $(foreach reset,$(4),$(reset):0))))}"; \
	  echo "reset_cycles: $(EQUIV_RESET_CYCLES)"; \
	  $(if $(5),echo "$(5)";) \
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
	$(call equiv_job,fpd_part,clk_core,,rst_core_n,)

# Two asynchronous clocks: eqcheck's pulse guard is off, and the crossings are left to sign-off.
equiv-top:
	$(call equiv_job,fpd_top,clk_core clk_fabric,fpd_part,rst_core_n rst_fabric_n,control_rule: off)
