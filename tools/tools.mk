SYNTH_TOOL   ?= gatesyn
PNR_TOOL     ?= /usr/local/bin/laypnr
SYNTH_THREADS = 8
PNR_THREADS   = 8

TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>&1 | head -1; $(PNR_TOOL) -version 2>&1 | tail -1)

# synthesis
SYNTH_ENV = \
  SYNTH_OUT_DIR=$(SYNTH_DIR) \
  SYNTH_THREADS=$(SYNTH_THREADS) \
  SYNTH_TOP=$(TOP) \
  SYNTH_SOURCES="$(RTL_SOURCES)" \
  SYNTH_SDC=$(SDC_FUNC) \
  SYNTH_SDC_DIR=$(SIGNOFF_HOME) \
  SYNTH_CELL_LIBS="$(SLOW_CELL_LIBS)" \
  SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
  SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS)" \
  SYNTH_DONT_USE="$(DONT_USE)" \
  SYNTH_SLVT_MAX_PCT=$(SLVT_MAX_PCT)

SYNTH_RUN = mkdir -p $(SYNTH_DIR) && rm -f $(SYNTH_DIR)/tce.v && \
  $(SYNTH_ENV) $(SYNTH_TOOL) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1; \
  status=$$?; \
  grep -h "FLOW-040\|ERROR" $(SYNTH_DIR)/synth.log | tee -a $(SYNTH_DIR)/summary.txt; \
  exit $$status

# layout
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(abspath $(FLOW_DIR)) \
  BUILD_DIR=$(abspath $(BUILD)) \
  SYNTH_NETLIST_FILES=$(abspath $(SYNTH_DIR))/tce.v \
  SDC_FILE=$(abspath $(SDC_FUNC)) \
  DONT_USE_CELLS="$(DONT_USE)" \
  TCE_SLVT_MAX_PCT=$(SLVT_MAX_PCT) \
  OPENROAD_EXE=$(PNR_TOOL) \
  NUM_CORES=$(PNR_THREADS) \
  TCE_REPAIR_SETTINGS=$(CURDIR)/tools/repair_settings.tcl

# odb to DEF for every stage, so that other tools read the layout
PNR_DEF = $(PNR_TOOL) -threads $(PNR_THREADS) -no_init -exit flow/write_def.tcl

# equivalence of the placed netlist with the RTL
# the checker refuses paths through links and inputs in its own folder, so it runs in the
# real build folder with its inputs one level down; the scan outputs leave both designs
EQ_THREADS = 8
EQ_LAYOUT ?= $(RESULTS)/3_place.odb
EQ_DIR     = $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)/eq
EQ_LIBERTY = $(subst $(eval) ,$(comma) ,$(foreach lib,$(SLOW_CELL_LIBS) $(MACRO_LIBS),'$(abspath $(lib))'))
comma := ,

EQ_RUN = rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in && \
  $(SYNTH_TOOL) ref --top $(TOP) $(foreach lib,$(SLOW_CELL_LIBS) $(MACRO_LIBS),--lib $(abspath $(lib))) \
    --remove-port scan_out --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(RTL_SOURCES) \
    > $(EQ_DIR)/ref.log 2>&1 && \
  EQ_LAYOUT_ODB=$(EQ_LAYOUT) EQ_NETLIST=$(EQ_DIR)/in/net.v \
    $(PNR_TOOL) -threads $(PNR_THREADS) -no_init -exit tools/eqcheck/netlist.tcl > $(EQ_DIR)/netlist.log 2>&1 && \
  cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages && \
  sed -e "s|@TOP@|$(TOP)|g" -e "s|@LIBERTY@|$(EQ_LIBERTY)|" -e "s|@THREADS@|$(EQ_THREADS)|" \
    tools/eqcheck/job.yaml > $(EQ_DIR)/job.yaml && \
  cd $(EQ_DIR) && eqcheck --config job.yaml > run.log 2>&1; \
  status=$$?; grep -h "Verdict" $(EQ_DIR)/run.log; exit $$status

# simulation settings stay in a file of their own, so that they do not enter the synthesis key
include tools/sim.mk
