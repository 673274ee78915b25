SIGNOFF_CONFIG  ?= signoff/tce.toml
SIGNOFF_THREADS ?= 4
CHECK_DIR       ?= $(BUILD)/so

PLACED_DEF     = $(RESULTS)/3_place.def
SYNTH_NETLIST  = $(SYNTH_DIR)/tce.v
FAST_CELL_LIBS = $(subst _SS_,_FF_,$(SLOW_CELL_LIBS))
SDC_SHIFT     ?= constraints/tce_shift.sdc

# each step runs on its own, and a failing one does not stop the next
CI_STEPS ?= signoff-front model-test unit top-order top-hit top-rate top-rate-bound setup synth floorplan place signoff-early check-floorplan \
  check-placed route eco final check-routed check-final check-dont-use check-spares equivalence-final scan-shift reset-x \
  views check-views check-abstract check-withdrawn check-faults gate-faults view-faults check-gds-stamps

.PHONY: ci signoff signoff-front signoff-early signoff-full check-floorplan check-placed check-routed check-final \
  final-figures equivalence-final check-withdrawn check-faults check-dont-use check-spares

ci:
	$(PYTHON) scripts/ci_steps.py --make "$(MAKE)" --logs $(CHECK_DIR)/ci $(CI_STEPS)

signoff-front:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_THREADS) --out $(CHECK_DIR)/front

signoff-early:
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(SIGNOFF_THREADS) --out $(CHECK_DIR)/early

check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF) --config flow/config.mk \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --netlist $(SYNTH_NETLIST)

check-placed:
	$(PYTHON) scripts/check_placed.py --def $(PLACED_DEF) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --slow-libs $(SLOW_CELL_LIBS) $(MACRO_LIBS) --fast-libs $(FAST_CELL_LIBS) $(MACRO_LIBS) \
	  --rc $(PLATFORM_DIR)/setRC.tcl --mode func $(SDC_FUNC) --mode shift $(SDC_SHIFT) \
	  --threads $(SIGNOFF_THREADS) --logs $(CHECK_DIR)/placed

# the bad inputs of tests/faults are kept apart, since they name the withdrawn shape on purpose
check-withdrawn:
	$(PYTHON) scripts/check_withdrawn.py $(BUILD) rtl sim --exclude $(CHECK_DIR)/faults

check-faults:
	$(PYTHON) tests/faults/run_faults.py --out $(CHECK_DIR)/faults --def $(PLACED_DEF) --final-def $(RESULTS)/6_final.def \
	  --dont-use '$(DONT_USE)' --fill-cells "$(FLOW_FILL_CELLS)" \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --netlist $(SYNTH_NETLIST) \
	  --placed-check --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --slow-libs $(SLOW_CELL_LIBS) $(MACRO_LIBS) --fast-libs $(FAST_CELL_LIBS) $(MACRO_LIBS) \
	  --rc $(PLATFORM_DIR)/setRC.tcl --mode func $(SDC_FUNC) --threads $(SIGNOFF_THREADS)

# the routed layout: no router violation, and slack with extracted parasitics in every scene
check-routed:
	$(PYTHON) scripts/check_routed.py --route-log $(LOGS)/5_2_route.log --eco-log $(LOGS)/5_4_eco.log \
	  --final-log $(LOGS)/6_report.log

equivalence-final:
	$(MAKE) --no-print-directory equivalence EQ_LAYOUT=$(abspath $(RESULTS))/6_final.odb

# the final layout against the outline, threshold-voltage and clock-tree targets
final-figures:
	@mkdir -p $(CHECK_DIR)
	$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/final_figures.tcl RUN_LOG_NAME_STEM=6_figures > /dev/null
	grep "^figures: " $(LOGS)/6_figures.log > $(CHECK_DIR)/final_figures.txt

# hold buffers of the final layout by the ends they feed, and the scan hops by clock leaf
.PHONY: hold-classes
hold-classes:
	@mkdir -p $(CHECK_DIR)
	$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/hold_classes.tcl RUN_LOG_NAME_STEM=6_hold_classes > /dev/null
	grep "^hold: " $(LOGS)/6_hold_classes.log > $(CHECK_DIR)/hold_classes.txt
	@cat $(CHECK_DIR)/hold_classes.txt

check-final: final-figures
	$(PYTHON) scripts/check_final.py --figures $(CHECK_DIR)/final_figures.txt --config flow/config.mk

# cells of the don't-use list in the final layout, other than those of the scan swap, the RTL and the fill stage
# the fill cells come from the flow's settings, and a flow that can't be read gives none, which the check fails
FLOW_FILL_CELLS = $$($(FLOW_MAKE) print-FILL_CELLS | sed -n 's/^FILL_CELLS: //p')

check-dont-use:
	$(PYTHON) scripts/check_dont_use.py --patterns '$(DONT_USE)' --fill-cells "$(FLOW_FILL_CELLS)" \
	  --final-def $(RESULTS)/6_final.def --scan-def $(RESULTS)/2_floorplan.def

# the spare-cell groups of the final layout against those that placement made, with a list of them
# after a metal-only change, USED_SPARES names the spares taken into use and SPARES_DEF the changed layout
SPARES_DEF  ?= $(RESULTS)/6_final.def
USED_SPARES ?=

check-spares:
	$(PYTHON) scripts/spare_cells.py --def $(SPARES_DEF) --placed-def $(PLACED_DEF) \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) --patterns '$(DONT_USE)' --report $(CHECK_DIR)/spare_cells.txt$(if $(USED_SPARES), --used $(USED_SPARES))

# the whole sign-off, which holds the memory of the machine for its length, so it runs alone
SIGNOFF_FULL_THREADS ?= 8

signoff-full:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_FULL_THREADS)

# the same run, rewriting runs/signoff.csv; only for a run accepted as the new baseline,
# whose commit names that run, because the record check judges every other run against it
.PHONY: signoff-record
signoff-record:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_FULL_THREADS) --record

# from a clean checkout to the GDS, then the command and the project's own checks, each on its own
SIGNOFF_STEPS ?= setup synth floorplan place cts route eco final signoff-full check-floorplan check-placed \
  check-routed check-final check-dont-use check-spares equivalence-final scan-shift reset-x views check-views check-abstract \
  check-withdrawn check-faults gate-faults view-faults check-gds-stamps gds-stamp-faults model-test unit top-order top-hit top-rate top-rate-bound

signoff:
	$(PYTHON) scripts/ci_steps.py --make "$(MAKE)" --logs $(CHECK_DIR)/signoff $(SIGNOFF_STEPS)

# the worst path of each group in the timing of a sign-off run's folder, for finding a cause
SIGNOFF_OUT ?= $(BUILD)/signoff/tce

.PHONY: worst-paths
worst-paths:
	$(PYTHON) scripts/worst_paths.py --run $(SIGNOFF_OUT) --sdc $(SDC_FUNC) \
	  --slow-libs $(SLOW_CELL_LIBS) $(MACRO_LIBS) --fast-libs $(FAST_CELL_LIBS) $(MACRO_LIBS) \
	  --threads $(SIGNOFF_THREADS) --logs $(CHECK_DIR)/worst_paths

# another draw of the DRC windows, and the die windows that the draws in build/ have covered
DRC_SEED ?= 2
DRC_FOLDERS ?= $(wildcard $(BUILD)/signoff/tce/drc $(CHECK_DIR)/drc_seed*/drc)

.PHONY: drc-seed drc-windows
drc-seed:
	signoff run $(SIGNOFF_CONFIG) --only drc --seed $(DRC_SEED) -j $(SIGNOFF_FULL_THREADS) --out $(CHECK_DIR)/drc_seed$(DRC_SEED)

drc-windows:
	$(PYTHON) scripts/drc_windows.py $(DRC_FOLDERS) --def $(RESULTS)/6_final.def --lef $(CELL_LEFS) $(MACRO_LEFS)
