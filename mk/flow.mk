# LAYOUT FLOW
# Each stage saves its database under build/LEVEL/STAGE and is redone only when the content of its inputs
# changes: the stamp's name is a hash of the input files, the settings and the stage before it. A stage waits
# for the stamp before it without comparing dates, since a rebuilt stage of the same content is newer.

FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
STAGE_TIMEOUT ?= 3h

# LIBRARIES
# Synthesis and placement see the slow corner only, the stages from the clock tree on both corners. RVT comes
# first and gives the time unit, flops and clock buffers.
VT_NAMES := RVT LVT SLVT
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SS_LIBS := $(foreach vt,$(VT_NAMES),\
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
FF_LIBS := $(foreach vt,$(VT_NAMES),\
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz)
# The typical corner serves only the partition's timing views.
TT_LIBS := $(foreach vt,$(VT_NAMES),\
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz)
SRAM_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
SRAM_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
# The platform has no layout of the fakeram SRAMs, so they stay black boxes in the GDS.
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
GDS_ALLOW_EMPTY := fakeram.*
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

# CELL CHOICE
# The platform's weak and fractional cells stay out for routability. DFFHQx4 and DFFLQx4 have no scan twin,
# and scan flops enter only by the swap after the floorplan.
export FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*

# DESIGN FILES
PART_RTL = rtl/fpd_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/part/*.sv))
TOP_RTL = rtl/fpd_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/top/*.sv))
PART_SDC ?= constraints/fpd_part.func.sdc
TOP_SDC ?= constraints/fpd_top.func.sdc
PART_DIR ?= build/fpd_part
TOP_DIR ?= build/fpd_top

# STAGE KEYS
content_key = $(firstword $(shell (echo '$(2)'; cat $(1) 2>/dev/null) | sha256sum))
stamp = $(1)/done.$(shell echo $(2) | cut -c1-16)

SYNTH_FILES := tools/synth.tcl tools/synth.mk
FLOORPLAN_FILES := flow/load.tcl flow/floorplan.tcl flow/tapcells.tcl flow/scan_swap.tcl flow/cell_count.tcl \
  flow/picture.tcl tools/pnr.mk tools/pnr_hooks.tcl
PLACE_FILES := flow/load.tcl flow/place.tcl flow/scan_stitch.tcl flow/cell_count.tcl flow/picture.tcl \
  flow/views.tcl tools/pnr.mk tools/pnr_hooks.tcl
TOP_PLACE_FILES := $(PLACE_FILES) flow/scan_enable_tree.tcl
CTS_FILES := flow/load_corners.tcl flow/cts.tcl flow/cell_count.tcl flow/stage_reports.tcl flow/picture.tcl \
  tools/pnr.mk tools/pnr_hooks.tcl
TOP_CTS_FILES := flow/load_corners.tcl flow/cts_top.tcl flow/ready_hold.tcl flow/cell_count.tcl flow/stage_reports.tcl flow/picture.tcl \
  tools/pnr.mk tools/pnr_hooks.tcl
GLOBAL_ROUTE_FILES := flow/load_corners.tcl flow/global_route.tcl flow/cell_count.tcl flow/stage_reports.tcl \
  flow/picture.tcl tools/pnr.mk tools/pnr_hooks.tcl
ROUTE_FILES := flow/load_corners.tcl flow/route.tcl flow/cell_count.tcl flow/stage_reports.tcl flow/picture.tcl \
  tools/pnr.mk tools/pnr_hooks.tcl
ECO_FILES := flow/load_corners.tcl flow/eco.tcl flow/rcx_spef.tcl flow/rcx_extract.tcl flow/rcx_slew.tcl flow/ready_hold.tcl flow/hold_trim.tcl \
  flow/cell_count.tcl flow/stage_reports.tcl flow/picture.tcl \
  tools/pnr.mk tools/pnr_hooks.tcl tools/pnr_eco.tcl
FINAL_FILES := flow/load.tcl flow/final.tcl flow/final_views.tcl flow/rcx_extract.tcl flow/stream.py flow/cell_count.tcl \
  flow/picture.tcl scripts/lef_pin_rows.py scripts/lef_outline.py tools/pnr.mk tools/pnr_hooks.tcl

# The settings of the stages from the clock tree on do not touch the placement's key.
place_settings = $(filter-out %/route_settings.tcl,$(wildcard flow/$(1)/*.tcl))

# The partition's lane multipliers are deep for the period too, and its routed margin was only 10 ps at the
# search of medium effort.
PART_SYNTH_EFFORT ?= high
PART_SYNTH_KEY := $(call content_key,$(PART_RTL) $(PART_SDC) $(SYNTH_FILES),$(SS_LIBS) $(FLOW_DONT_USE) \
  $(PART_SYNTH_EFFORT))
PART_FLOORPLAN_KEY := $(call content_key,$(FLOORPLAN_FILES) $(call place_settings,fpd_part),$(PART_SYNTH_KEY))
PART_PLACE_KEY := $(call content_key,$(PLACE_FILES) $(call place_settings,fpd_part),$(PART_FLOORPLAN_KEY))
PART_CTS_KEY := $(call content_key,$(CTS_FILES) $(wildcard flow/fpd_part/*.tcl),$(PART_PLACE_KEY) $(FF_LIBS))
PART_GLOBAL_ROUTE_KEY := $(call content_key,$(GLOBAL_ROUTE_FILES) $(wildcard flow/fpd_part/*.tcl),$(PART_CTS_KEY))
PART_ROUTE_KEY := $(call content_key,$(ROUTE_FILES) $(wildcard flow/fpd_part/*.tcl),$(PART_GLOBAL_ROUTE_KEY))
PART_FINAL_KEY := $(call content_key,$(FINAL_FILES) $(PART_SDC),$(PART_ROUTE_KEY) $(TT_LIBS) $(CELL_GDS))
# The top's arithmetic in the back end is deep for its period, and a longer search of synthesis pays there.
TOP_SYNTH_EFFORT ?= high
TOP_SYNTH_KEY := $(call content_key,$(TOP_RTL) $(TOP_SDC) $(SYNTH_FILES),$(SS_LIBS) $(FLOW_DONT_USE) $(PART_PLACE_KEY) \
  $(TOP_SYNTH_EFFORT))
TOP_FLOORPLAN_KEY := $(call content_key,$(FLOORPLAN_FILES) $(call place_settings,fpd_top),$(TOP_SYNTH_KEY))
TOP_PLACE_KEY := $(call content_key,$(TOP_PLACE_FILES) $(call place_settings,fpd_top),$(TOP_FLOORPLAN_KEY))
TOP_CTS_KEY := $(call content_key,$(TOP_CTS_FILES) $(wildcard flow/fpd_top/*.tcl),$(TOP_PLACE_KEY) $(FF_LIBS) $(PART_FINAL_KEY))
TOP_GLOBAL_ROUTE_KEY := $(call content_key,$(GLOBAL_ROUTE_FILES) $(wildcard flow/fpd_top/*.tcl),$(TOP_CTS_KEY))
TOP_ROUTE_KEY := $(call content_key,$(ROUTE_FILES) $(wildcard flow/fpd_top/*.tcl),$(TOP_GLOBAL_ROUTE_KEY))
TOP_SHIFT_SDC := constraints/fpd_top.shift.sdc
TOP_ECO_KEY := $(call content_key,$(ECO_FILES) $(wildcard flow/fpd_top/*.tcl) $(TOP_SHIFT_SDC),$(TOP_ROUTE_KEY))
TOP_FINAL_KEY := $(call content_key,$(FINAL_FILES) $(TOP_SDC),$(TOP_ECO_KEY) $(TT_LIBS) $(CELL_GDS))

PART_SYNTH_DONE := $(call stamp,$(PART_DIR)/synth,$(PART_SYNTH_KEY))
PART_FLOORPLAN_DONE := $(call stamp,$(PART_DIR)/floorplan,$(PART_FLOORPLAN_KEY))
PART_PLACE_DONE := $(call stamp,$(PART_DIR)/place,$(PART_PLACE_KEY))
PART_CTS_DONE := $(call stamp,$(PART_DIR)/cts,$(PART_CTS_KEY))
PART_GLOBAL_ROUTE_DONE := $(call stamp,$(PART_DIR)/grt,$(PART_GLOBAL_ROUTE_KEY))
PART_ROUTE_DONE := $(call stamp,$(PART_DIR)/route,$(PART_ROUTE_KEY))
PART_FINAL_DONE := $(call stamp,$(PART_DIR)/final,$(PART_FINAL_KEY))
TOP_SYNTH_DONE := $(call stamp,$(TOP_DIR)/synth,$(TOP_SYNTH_KEY))
TOP_FLOORPLAN_DONE := $(call stamp,$(TOP_DIR)/floorplan,$(TOP_FLOORPLAN_KEY))
TOP_PLACE_DONE := $(call stamp,$(TOP_DIR)/place,$(TOP_PLACE_KEY))
TOP_CTS_DONE := $(call stamp,$(TOP_DIR)/cts,$(TOP_CTS_KEY))
TOP_GLOBAL_ROUTE_DONE := $(call stamp,$(TOP_DIR)/grt,$(TOP_GLOBAL_ROUTE_KEY))
TOP_ROUTE_DONE := $(call stamp,$(TOP_DIR)/route,$(TOP_ROUTE_KEY))
TOP_ECO_DONE := $(call stamp,$(TOP_DIR)/eco,$(TOP_ECO_KEY))
TOP_FINAL_DONE := $(call stamp,$(TOP_DIR)/final,$(TOP_FINAL_KEY))

# COMMON ENVIRONMENT
export FLOW_LEF := $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)
PART_LIBERTY := $(SS_LIBS) $(SRAM_LIBS)
PART_FAST_LIBERTY := $(FF_LIBS) $(SRAM_LIBS)
TOP_LIBERTY := $(SS_LIBS) $(SRAM_LIBS) $(PART_DIR)/place/fpd_part_ss.lib
# Heavy stages run on a fixed set of cores, one at a time.
PNR_CPUS ?= 0-7
pinned = taskset -c $(PNR_CPUS)
picture = FLOW_PICTURE_DEF=$(1) FLOW_PICTURE_PNG=$(2) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl

.PHONY: synth-part floorplan-part place-part cts-part grt-part route-part final-part synth-top floorplan-top place-top \
  cts-top grt-top route-top eco-top final-top check-floorplan
synth-part: $(PART_SYNTH_DONE)
floorplan-part: $(PART_FLOORPLAN_DONE)
place-part: $(PART_PLACE_DONE)
cts-part: $(PART_CTS_DONE)
grt-part: $(PART_GLOBAL_ROUTE_DONE)
route-part: $(PART_ROUTE_DONE)
final-part: $(PART_FINAL_DONE)
synth-top: $(TOP_SYNTH_DONE)
floorplan-top: $(TOP_FLOORPLAN_DONE)
place-top: $(TOP_PLACE_DONE)
cts-top: $(TOP_CTS_DONE)
grt-top: $(TOP_GLOBAL_ROUTE_DONE)
route-top: $(TOP_ROUTE_DONE)
eco-top: $(TOP_ECO_DONE)
final-top: $(TOP_FINAL_DONE)

# PARTITION
$(PART_SYNTH_DONE):
	rm -rf $(@D) && mkdir -p $(@D)
	FLOW_TOP=fpd_part FLOW_OUT=$(@D) FLOW_RTL="$(PART_RTL)" FLOW_SDC=$(PART_SDC) FLOW_LIBERTY="$(PART_LIBERTY)" \
	  FLOW_SYNTH_EFFORT=$(PART_SYNTH_EFFORT) timeout $(STAGE_TIMEOUT) $(SYNTH_RUN) > $(@D)/synth.log 2>&1
	touch $@

$(PART_FLOORPLAN_DONE): | $(PART_SYNTH_DONE)
	rm -rf $(@D) && mkdir -p $(@D)
	FLOW_LEVEL=fpd_part FLOW_OUT=$(@D) FLOW_NETLIST=$(PART_DIR)/synth/fpd_part.v FLOW_SDC=$(PART_SDC) \
	  FLOW_LIBERTY="$(PART_LIBERTY)" timeout $(STAGE_TIMEOUT) $(PNR_RUN) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1
	$(call picture,$(@D)/fpd_part.def,$(@D)/fpd_part.png) > $(@D)/picture.log 2>&1
	touch $@

$(PART_PLACE_DONE): | $(PART_FLOORPLAN_DONE)
	rm -rf $(@D) && mkdir -p $(@D)
	FLOW_LEVEL=fpd_part FLOW_IN=$(PART_DIR)/floorplan FLOW_OUT=$(@D) FLOW_SDC=$(PART_SDC) \
	  FLOW_LIBERTY="$(PART_LIBERTY)" timeout $(STAGE_TIMEOUT) $(PNR_RUN) flow/place.tcl > $(@D)/place.log 2>&1
	FLOW_LEVEL=fpd_part FLOW_IN=$(@D) FLOW_OUT=$(@D) FLOW_SDC=$(PART_SDC) \
	  FLOW_LIBERTY="$(PART_LIBERTY)" timeout $(STAGE_TIMEOUT) $(PNR_RUN) flow/views.tcl > $(@D)/views.log 2>&1
	$(call picture,$(@D)/fpd_part.def,$(@D)/fpd_part.png) > $(@D)/picture.log 2>&1
	touch $@

# PARTITION CLOCK TREE AND ROUTING
# Each stage ends early at its deadline and then fails, so a cut-short stage is never taken as done.
PART_STAGE_ENV = FLOW_LEVEL=fpd_part FLOW_OUT=$(@D) FLOW_SDC=$(PART_SDC) FLOW_LIBERTY="$(PART_LIBERTY)" \
  FLOW_FAST_LIBERTY="$(PART_FAST_LIBERTY)"
$(PART_CTS_DONE) $(PART_GLOBAL_ROUTE_DONE): PNR_DEADLINE = 1200
$(PART_ROUTE_DONE): PNR_DEADLINE = 2700

$(PART_CTS_DONE): | $(PART_PLACE_DONE)
	rm -rf $(@D) && mkdir -p $(@D)
	$(PART_STAGE_ENV) FLOW_IN=$(PART_DIR)/place timeout $(STAGE_TIMEOUT) $(pinned) $(PNR_RUN) flow/cts.tcl \
	  > $(@D)/cts.log 2>&1
	$(call picture,$(@D)/fpd_part.def,$(@D)/fpd_part.png) > $(@D)/picture.log 2>&1
	touch $@

$(PART_GLOBAL_ROUTE_DONE): | $(PART_CTS_DONE)
	rm -rf $(@D) && mkdir -p $(@D)
	$(PART_STAGE_ENV) FLOW_IN=$(PART_DIR)/cts timeout $(STAGE_TIMEOUT) $(pinned) $(PNR_RUN) flow/global_route.tcl \
	  > $(@D)/grt.log 2>&1
	$(call picture,$(@D)/fpd_part.def,$(@D)/fpd_part.png) > $(@D)/picture.log 2>&1
	touch $@

$(PART_ROUTE_DONE): | $(PART_GLOBAL_ROUTE_DONE)
	rm -rf $(@D) && mkdir -p $(@D)
	$(PART_STAGE_ENV) FLOW_IN=$(PART_DIR)/grt timeout $(STAGE_TIMEOUT) $(pinned) $(PNR_RUN) flow/route.tcl \
	  > $(@D)/route.log 2>&1
	$(call picture,$(@D)/fpd_part.def,$(@D)/fpd_part.png) > $(@D)/picture.log 2>&1
	touch $@

# PARTITION FINAL
# Fill, the database, netlist and abstract, then one session per corner for the timing views, each with only
# that corner's libraries, and last the GDS.
PART_VIEW_LIBS_ss := $(SS_LIBS) $(SRAM_LIBS)
PART_VIEW_LIBS_tt := $(TT_LIBS) $(SRAM_LIBS)
PART_VIEW_LIBS_ff := $(FF_LIBS) $(SRAM_LIBS)
$(PART_FINAL_DONE): PNR_DEADLINE = 1200
part_view = FLOW_LEVEL=fpd_part FLOW_OUT=$(@D) FLOW_CORNER=$(1) FLOW_LIBERTY="$(PART_VIEW_LIBS_$(1))" \
  timeout $(STAGE_TIMEOUT) $(pinned) $(PNR_RUN) flow/final_views.tcl > $(@D)/views_$(1).log 2>&1

$(PART_FINAL_DONE): | $(PART_ROUTE_DONE)
	rm -rf $(@D) && mkdir -p $(@D)
	FLOW_LEVEL=fpd_part FLOW_IN=$(PART_DIR)/route FLOW_OUT=$(@D) FLOW_SDC=$(PART_SDC) FLOW_LIBERTY="$(PART_LIBERTY)" \
	  timeout $(STAGE_TIMEOUT) $(pinned) $(PNR_RUN) flow/final.tcl > $(@D)/final.log 2>&1
	$(call part_view,ss)
	$(call part_view,tt)
	$(call part_view,ff)
	timeout $(STAGE_TIMEOUT) klayout -zz -r flow/stream.py -rd tech=$(KLAYOUT_TECH) -rd def=$(@D)/fpd_part.def \
	  -rd top=fpd_part -rd lefs="$(FLOW_LEF)" -rd gds="$(CELL_GDS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  -rd out=$(@D)/fpd_part.gds > $(@D)/stream.log 2>&1
	$(call picture,$(@D)/fpd_part.def,$(@D)/fpd_part.png) > $(@D)/picture.log 2>&1
	touch $@

# TOP
$(TOP_SYNTH_DONE): | $(PART_PLACE_DONE)
	rm -rf $(@D) && mkdir -p $(@D)
	FLOW_TOP=fpd_top FLOW_OUT=$(@D) FLOW_RTL="$(TOP_RTL)" FLOW_SDC=$(TOP_SDC) FLOW_LIBERTY="$(TOP_LIBERTY)" \
	  FLOW_SYNTH_EFFORT=$(TOP_SYNTH_EFFORT) \
	  timeout $(STAGE_TIMEOUT) $(SYNTH_RUN) > $(@D)/synth.log 2>&1
	touch $@

$(TOP_FLOORPLAN_DONE): | $(TOP_SYNTH_DONE)
	rm -rf $(@D) && mkdir -p $(@D)
	FLOW_LEVEL=fpd_top FLOW_OUT=$(@D) FLOW_NETLIST=$(TOP_DIR)/synth/fpd_top.v FLOW_SDC=$(TOP_SDC) \
	  FLOW_LIBERTY="$(TOP_LIBERTY)" FLOW_BLOCK_LEF=$(PART_DIR)/place/fpd_part.lef \
	  timeout $(STAGE_TIMEOUT) $(PNR_RUN) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1
	FLOW_BLOCK_LEF=$(PART_DIR)/place/fpd_part.lef $(call picture,$(@D)/fpd_top.def,$(@D)/fpd_top.png) > $(@D)/picture.log 2>&1
	touch $@

$(TOP_PLACE_DONE): | $(TOP_FLOORPLAN_DONE)
	rm -rf $(@D) && mkdir -p $(@D)
	FLOW_LEVEL=fpd_top FLOW_IN=$(TOP_DIR)/floorplan FLOW_OUT=$(@D) FLOW_SDC=$(TOP_SDC) \
	  FLOW_LIBERTY="$(TOP_LIBERTY)" FLOW_BLOCK_LEF=$(PART_DIR)/place/fpd_part.lef \
	  timeout $(STAGE_TIMEOUT) $(PNR_RUN) flow/place.tcl > $(@D)/place.log 2>&1
	FLOW_BLOCK_LEF=$(PART_DIR)/place/fpd_part.lef $(call picture,$(@D)/fpd_top.def,$(@D)/fpd_top.png) > $(@D)/picture.log 2>&1
	touch $@

# TOP CLOCK TREE AND ROUTING
# From the clock tree on, the top times the partitions by the views of the routed partition, one corner
# each, and its picture and GDS take the partition's abstract and layout.
PART_FINAL_LEF = $(PART_DIR)/final/fpd_part.lef
TOP_STAGE_ENV = FLOW_LEVEL=fpd_top FLOW_OUT=$(@D) FLOW_SDC=$(TOP_SDC) \
  FLOW_LIBERTY="$(SS_LIBS) $(SRAM_LIBS) $(PART_DIR)/final/fpd_part_ss.lib" \
  FLOW_FAST_LIBERTY="$(FF_LIBS) $(SRAM_LIBS) $(PART_DIR)/final/fpd_part_ff.lib"
top_picture = FLOW_BLOCK_LEF=$(PART_FINAL_LEF) $(call picture,$(@D)/fpd_top.def,$(@D)/fpd_top.png) > $(@D)/picture.log 2>&1
$(TOP_CTS_DONE) $(TOP_GLOBAL_ROUTE_DONE): PNR_DEADLINE = 1200
$(TOP_ROUTE_DONE): PNR_DEADLINE = 2700
$(TOP_ECO_DONE): PNR_DEADLINE = 2700

$(TOP_CTS_DONE): | $(TOP_PLACE_DONE) $(PART_FINAL_DONE)
	rm -rf $(@D) && mkdir -p $(@D)
	$(TOP_STAGE_ENV) FLOW_IN=$(TOP_DIR)/place timeout $(STAGE_TIMEOUT) $(pinned) $(PNR_RUN) flow/cts_top.tcl \
	  > $(@D)/cts.log 2>&1
	$(top_picture)
	touch $@

$(TOP_GLOBAL_ROUTE_DONE): | $(TOP_CTS_DONE)
	rm -rf $(@D) && mkdir -p $(@D)
	$(TOP_STAGE_ENV) FLOW_IN=$(TOP_DIR)/cts timeout $(STAGE_TIMEOUT) $(pinned) $(PNR_RUN) flow/global_route.tcl \
	  > $(@D)/grt.log 2>&1
	$(top_picture)
	touch $@

$(TOP_ROUTE_DONE): | $(TOP_GLOBAL_ROUTE_DONE)
	rm -rf $(@D) && mkdir -p $(@D)
	$(TOP_STAGE_ENV) FLOW_IN=$(TOP_DIR)/grt timeout $(STAGE_TIMEOUT) $(pinned) $(PNR_RUN) flow/route.tcl \
	  > $(@D)/route.log 2>&1
	$(top_picture)
	touch $@

# TOP ECO
# The last misses are repaired on the routed database, timed with the cuts' resistance as sign-off times them:
# first in shift mode, which the earlier stages do not time (its scan inputs need hold), then in func. The
# stage extracts in OpenROAD too, which reads the partition's abstract.
$(TOP_ECO_DONE): | $(TOP_ROUTE_DONE)
	rm -rf $(@D) && mkdir -p $(@D)/shift
	$(TOP_STAGE_ENV) FLOW_SDC=$(TOP_SHIFT_SDC) FLOW_OUT=$(@D)/shift FLOW_IN=$(TOP_DIR)/route FLOW_BLOCK_LEF=$(PART_FINAL_LEF) \
	  FLOW_ECO_HOOKS=tools/pnr_eco.tcl timeout $(STAGE_TIMEOUT) $(pinned) $(PNR_RUN) flow/eco.tcl > $(@D)/shift/eco.log 2>&1
	$(TOP_STAGE_ENV) FLOW_IN=$(@D)/shift FLOW_BLOCK_LEF=$(PART_FINAL_LEF) FLOW_ECO_HOOKS=tools/pnr_eco.tcl timeout $(STAGE_TIMEOUT) $(pinned) \
	  $(PNR_RUN) flow/eco.tcl > $(@D)/eco.log 2>&1
	$(top_picture)
	touch $@

# TOP FINAL
# As for the partition, with the partition's layout merged into the GDS. The stream takes its LEF paths from
# the DEF's folder, so the partition's abstract is given in full; without it the mirrored partitions were
# placed without their height.
TOP_VIEW_LIBS_ss := $(SS_LIBS) $(SRAM_LIBS) $(PART_DIR)/final/fpd_part_ss.lib
TOP_VIEW_LIBS_tt := $(TT_LIBS) $(SRAM_LIBS) $(PART_DIR)/final/fpd_part_tt.lib
TOP_VIEW_LIBS_ff := $(FF_LIBS) $(SRAM_LIBS) $(PART_DIR)/final/fpd_part_ff.lib
$(TOP_FINAL_DONE): PNR_DEADLINE = 1200
top_view = FLOW_LEVEL=fpd_top FLOW_OUT=$(@D) FLOW_CORNER=$(1) FLOW_LIBERTY="$(TOP_VIEW_LIBS_$(1))" \
  timeout $(STAGE_TIMEOUT) $(pinned) $(PNR_RUN) flow/final_views.tcl > $(@D)/views_$(1).log 2>&1

$(TOP_FINAL_DONE): | $(TOP_ECO_DONE)
	rm -rf $(@D) && mkdir -p $(@D)
	FLOW_LEVEL=fpd_top FLOW_IN=$(TOP_DIR)/eco FLOW_OUT=$(@D) FLOW_SDC=$(TOP_SDC) FLOW_LIBERTY="$(TOP_VIEW_LIBS_ss)" \
	  FLOW_BLOCK_LEF=$(PART_FINAL_LEF) timeout $(STAGE_TIMEOUT) $(pinned) $(PNR_RUN) flow/final.tcl > $(@D)/final.log 2>&1
	$(call top_view,ss)
	$(call top_view,tt)
	$(call top_view,ff)
	timeout $(STAGE_TIMEOUT) klayout -zz -r flow/stream.py -rd tech=$(KLAYOUT_TECH) -rd def=$(@D)/fpd_top.def \
	  -rd top=fpd_top -rd lefs="$(FLOW_LEF) $(abspath $(PART_FINAL_LEF))" -rd gds="$(CELL_GDS) $(PART_DIR)/final/fpd_part.gds" \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd out=$(@D)/fpd_top.gds > $(@D)/stream.log 2>&1
	$(top_picture)
	touch $@

# FLOORPLAN CHECK
check-floorplan: $(PART_PLACE_DONE) $(TOP_PLACE_DONE)
	python3 scripts/check_floorplan.py fpd_part
	python3 scripts/check_floorplan.py fpd_top
