SHELL := /bin/bash
.DEFAULT_GOAL := place

FLOW_HOME    ?= /opt/orfs/flow
SIGNOFF_HOME ?= /opt/signoff
PYTHON       ?= python3

# build folders
BUILD        ?= build
SYNTH_DIR    ?= $(BUILD)/synth
FLOW_DIR     ?= $(BUILD)/flow
PLATFORM_DIR  = $(BUILD)/platform/asap7
RESULTS       = $(FLOW_DIR)/results/asap7/tce/base
REPORTS       = $(FLOW_DIR)/reports/asap7/tce/base
LOGS          = $(FLOW_DIR)/logs/asap7/tce/base
STAMPS        = $(FLOW_DIR)/stamps

# design
TOP          = tce
RTL_PACKAGES = $(sort $(wildcard rtl/*_pkg.sv))
RTL_SOURCES ?= $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*.sv)))
SDC_FUNC    ?= constraints/tce_func.sdc

# libraries at the slow corner, LVT first
LIB_DIR        = $(PLATFORM_DIR)/lib/NLDM
VT_FLAVOURS    = LVT SLVT
SLOW_CELL_LIBS = $(foreach vt,$(VT_FLAVOURS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
MACRO_SHAPES   = fakeram_256x64 fakeram7_64x28 fakeregfile_64x64 fakeram7_64x256
MACRO_LIBS     = $(foreach shape,$(MACRO_SHAPES),$(LIB_DIR)/$(shape).lib)
TECH_LEF       = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS      = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                 $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS     = $(foreach shape,$(MACRO_SHAPES),$(PLATFORM_DIR)/lef/$(shape).lef)

# the kit's list, and DFFHQx4, which has no scan twin
DONT_USE     = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
SLVT_MAX_PCT = 35

include tools/tools.mk

# stage keys
# a stage runs again when the digest of its inputs differs from the one its stamp holds;
# file dates are not used, because the build folder outlives checkouts
hash_of = $(firstword $(shell { printf '%s\n' '$(2)'; cat $(1); } 2>/dev/null | sha256sum))

SETUP_KEY     := $(shell $(PYTHON) scripts/setup_platform.py --digest)
SYNTH_KEY     := $(call hash_of,$(RTL_SOURCES) $(SDC_FUNC) tools/synth.tcl tools/tools.mk,\
                   $(SETUP_KEY) $(TOOL_VERSIONS) $(RTL_SOURCES) $(SLOW_CELL_LIBS) $(MACRO_LIBS) $(DONT_USE) $(SLVT_MAX_PCT))
FLOORPLAN_KEY := $(call hash_of,flow/config.mk flow/floorplan.tcl flow/scan_cells.tcl \
                   flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl,$(SYNTH_KEY))
PLACE_KEY     := $(call hash_of,tools/repair_settings.tcl flow/scan_stitch.tcl flow/spare_cells.tcl flow/pins.tcl flow/place_repair.tcl \
                   flow/place_report.tcl,$(FLOORPLAN_KEY))
LAYOUT_COMMON := flow/modes.tcl flow/stage_report.tcl $(SDC_FUNC) constraints/tce_shift.sdc
CTS_KEY       := $(call hash_of,flow/cts.tcl flow/post_cts.tcl flow/gate_balance.tcl flow/scan_order.tcl flow/clock_balance.tcl $(LAYOUT_COMMON),$(PLACE_KEY))
ROUTE_KEY     := $(call hash_of,flow/global_route.tcl flow/post_global_route.tcl $(LAYOUT_COMMON),$(CTS_KEY))
ECO_KEY       := $(call hash_of,flow/eco.tcl $(LAYOUT_COMMON),$(ROUTE_KEY))
FINAL_KEY     := $(call hash_of,flow/final.tcl flow/final_timing.tcl $(LAYOUT_COMMON),$(ECO_KEY))

# $(1) stamp, $(2) key, $(3) commands
define run_stage
	@mkdir -p $(dir $(1))
	@if [ "$$(cat $(1) 2>/dev/null)" = "$(2)" ]; then \
	  echo "$(notdir $(1)) is current ($(2))"; \
	else \
	  rm -f $(1); \
	  start=$$(date +%s); \
	  ( $(3) ) || exit 1; \
	  echo "$(notdir $(1)) took $$(( $$(date +%s) - start )) s"; \
	  echo $(2) > $(1); \
	fi
endef

.PHONY: setup synth floorplan place cts route eco final gds pictures equivalence clean

setup:
	$(PYTHON) scripts/setup_platform.py --target $(PLATFORM_DIR)

synth: setup
	$(call run_stage,$(SYNTH_DIR)/stamps/synth,$(SYNTH_KEY),$(SYNTH_RUN))
	@cat $(SYNTH_DIR)/summary.txt

floorplan: synth
	$(call run_stage,$(STAMPS)/floorplan,$(FLOORPLAN_KEY),\
	  $(FLOW_MAKE) do-yosys do-1_synth do-floorplan && \
	  LAYOUT_ODB=$(RESULTS)/2_floorplan.odb LAYOUT_DEF=$(RESULTS)/2_floorplan.def $(PNR_DEF))
	@grep -h "^floorplan:\|^macros: row\|^scan_swap: [0-9]" $(LOGS)/2_1_floorplan.log $(LOGS)/2_2_floorplan_macro.log

place: floorplan
	$(call run_stage,$(STAMPS)/place,$(PLACE_KEY),\
	  $(FLOW_MAKE) do-place && \
	  LAYOUT_ODB=$(RESULTS)/3_place.odb LAYOUT_DEF=$(RESULTS)/3_place.def $(PNR_DEF))
	@sed -n '/^place summary: cells/,/^tns/p' $(LOGS)/3_5_place_dp.log

cts: place
	$(call run_stage,$(STAMPS)/cts,$(CTS_KEY),\
	  $(FLOW_MAKE) do-cts && \
	  LAYOUT_ODB=$(RESULTS)/4_cts.odb LAYOUT_DEF=$(RESULTS)/4_cts.def $(PNR_DEF))
	@grep -h "^cts: \|^post_cts_repair: " $(LOGS)/4_1_cts.log

# global route, detailed route with antenna repair, and fill cells
route: cts
	$(call run_stage,$(STAMPS)/route,$(ROUTE_KEY),\
	  $(FLOW_MAKE) do-route)
	@grep -h "^global_route: " $(LOGS)/5_1_grt.log
	@grep -h "Number of violations\|Total wire length" $(LOGS)/5_2_route.log | tail -2

# the ECO step times the routed design with extracted parasitics and repairs it only where a
# scene fails; its database then takes the place of the routed one
eco: route
	$(call run_stage,$(STAMPS)/eco,$(ECO_KEY),\
	  rm -f $(RESULTS)/5_4_eco.odb && \
	  $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco > /dev/null && \
	  if [ -f $(RESULTS)/5_4_eco.odb ]; then cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb; \
	  else cp $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_route.odb; fi)
	@grep -h "^routed: \|^eco" $(LOGS)/5_4_eco.log

# final database, DEF, netlist and GDS
final: eco
	$(call run_stage,$(STAMPS)/final,$(FINAL_KEY),\
	  $(FLOW_MAKE) do-finish && $(FLOW_MAKE) do-gds)
	@$(call gds_undate,$(RESULTS)/6_final.gds)
	@grep -h "^final: " $(LOGS)/6_report.log
	@ls -l $(RESULTS)/6_final.odb $(RESULTS)/6_final.def $(RESULTS)/6_final.v $(RESULTS)/6_final.gds

gds: final

pictures: place
	mkdir -p $(FLOW_DIR)/pictures
	QT_QPA_PLATFORM=offscreen LAYOUT_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	  LAYOUT_DEF=$(RESULTS)/3_place.def PICTURE=$(FLOW_DIR)/pictures/tce_place.png \
	  openroad -no_init -threads 4 -exit flow/picture.tcl > $(FLOW_DIR)/pictures/picture.log 2>&1
	@ls -l $(FLOW_DIR)/pictures/tce_place.png
	if [ -f $(RESULTS)/6_final.def ]; then \
	  QT_QPA_PLATFORM=offscreen LAYOUT_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	    LAYOUT_DEF=$(RESULTS)/6_final.def PICTURE=$(FLOW_DIR)/pictures/tce_final.png \
	    openroad -no_init -threads 4 -exit flow/picture.tcl >> $(FLOW_DIR)/pictures/picture.log 2>&1 && \
	  ls -l $(FLOW_DIR)/pictures/tce_final.png; fi

equivalence: place
	@$(EQ_RUN)

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(BUILD)/platform $(BUILD)/eq

include $(wildcard mk/*.mk)
