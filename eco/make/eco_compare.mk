# null change
# the read-back of a spliced DEF alone moves the timing of unchanged paths, so the release 1.2 DEF
# goes through the same splice and read-back with nothing changed, and a change is timed against that
ECO_NULL_DIR = $(BUILD)/eco1/null
ECO_NULL_ODB = $(ECO_NULL_DIR)/tce_null.odb
ECO_NULL_KEY := $(call hash_of,scripts/eco_splice.py scripts/def_pin_order.py flow/eco_database.tcl flow/eco_layer_rc.tcl mk/eco_compare.mk,\
                  $(FINAL_KEY))

ECO_COMPARE_THREADS = 4
ECO_COMPARE_RUN     = $(PNR_TOOL) -threads $(ECO_COMPARE_THREADS) -no_init -exit

.PHONY: eco-null eco-compare-reference eco-compare-timing eco-compare-fault

eco-null: eco-base eco-layer-rc
	$(call run_stage,$(ECO_STAMPS)/null,$(ECO_NULL_KEY),\
	  rm -rf $(ECO_NULL_DIR) && mkdir -p $(ECO_NULL_DIR) && \
	  : > $(ECO_NULL_DIR)/changed_nets.txt && : > $(ECO_NULL_DIR)/used_spares.txt && \
	  $(PYTHON) scripts/eco_splice.py --null --patched $(ECO_BASE_DEF) --routed $(ECO_BASE_DEF) \
	    --nets $(ECO_NULL_DIR)/changed_nets.txt --tech-lef $(TECH_LEF) --layers $(ECO_MIN_LAYER)-$(ECO_MAX_LAYER) \
	    --rules-from $(ECO_RULES_FROM) --output $(ECO_NULL_DIR)/tce_null.def --report $(ECO_NULL_DIR)/eco_splice.txt \
	    > $(ECO_NULL_DIR)/eco_splice.log && \
	  $(PYTHON) scripts/def_pin_order.py $(ECO_NULL_DIR)/tce_null.def $(ECO_NULL_DIR)/database.def && \
	  ECO_LAYER_RC=$(ECO_LAYER_RC) ECO_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" ECO_DEF=$(ECO_NULL_DIR)/database.def \
	    ECO_ODB=$(ECO_NULL_ODB) ECO_NET=$(ECO_NULL_DIR)/tce_null.v \
	    $(ECO_COMPARE_RUN) flow/eco_database.tcl > $(ECO_NULL_DIR)/eco_database.log 2>&1 && \
	  grep "^eco_database: " $(ECO_NULL_DIR)/eco_database.log)
	@grep -h "^nets spliced" $(ECO_NULL_DIR)/eco_splice.txt
	@ls -l $(ECO_NULL_DIR)/tce_null.def $(ECO_NULL_ODB)

# timing comparison
# both layouts are extracted as the views are and timed with the same libraries and constraints, one
# session per mode and corner. The worst paths of release 1.2 are kept in a file of their own, written
# from the release 1.2 database by eco-compare-reference.
ECO_COMPARE_LAYOUT ?= $(ECO_LAYOUT)/tce_eco1.odb
ECO_COMPARE_NETS   ?= $(dir $(ECO_COMPARE_LAYOUT))changed_nets.txt
ECO_COMPARE_SPARES ?= $(dir $(ECO_COMPARE_LAYOUT))used_spares.txt
ECO_COMPARE_DIR    ?= $(BUILD)/eco1/compare
ECO_COMPARE_PATHS   = eco/base_paths.txt
ECO_KEEP_OFF_NETS   = eco/base_path_nets.txt
ECO_COMPARE_RULES   = $(PLATFORM_DIR)/rcx_patterns.rules
ECO_COMPARE_MODES   = func shift

# $(1) database, $(2) folder, $(3) release 1.2 paths, $(4) cells of the change, $(5) corner, $(6) mode
define eco_compare_session
	@ECO_TIMING_LIBS="$(VIEW_LIBS_$(5))" ECO_TIMING_ODB=$(1) ECO_TIMING_SPEF=$(2)/tce.spef \
	  ECO_TIMING_SDC=$(VIEW_SDC_$(6)) ECO_TIMING_MODE=$(6) ECO_TIMING_CORNER=$(5) \
	  ECO_TIMING_PATHS=$(3) ECO_TIMING_SPARES=$(4) ECO_TIMING_OUT=$(2)/$(6)_$(5).txt \
	  $(ECO_COMPARE_RUN) flow/eco_timing.tcl > $(2)/$(6)_$(5).log 2>&1 || \
	  { echo "eco-compare: the $(6) $(5) session on $(1) failed, see $(2)/$(6)_$(5).log"; exit 1; }

endef

# $(1) database, $(2) folder, $(3) release 1.2 paths, $(4) cells of the change
define eco_compare_timing
	@test -f $(1) || { echo "eco-compare: no database $(1)"; exit 1; }
	@rm -rf $(2) && mkdir -p $(2) && date +%s > $(2)/start
	@ECO_TIMING_ODB=$(1) ECO_TIMING_RULES=$(ECO_COMPARE_RULES) ECO_TIMING_SPEF=$(2)/tce.spef \
	  $(ECO_COMPARE_RUN) flow/eco_extract.tcl > $(2)/extract.log 2>&1 || \
	  { echo "eco-compare: the extraction of $(1) failed, see $(2)/extract.log"; exit 1; }
	$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(ECO_COMPARE_MODES),$(call eco_compare_session,$(1),$(2),$(3),$(4),$(corner),$(mode))))
	@echo "eco-compare: $(1) extracted and timed in $$(( $$(date +%s) - $$(cat $(2)/start) )) s"

endef

eco-compare-reference: eco-base
	$(call eco_compare_timing,$(RESULTS)/6_final.odb,$(ECO_COMPARE_DIR)/release,,)
	$(PYTHON) scripts/eco_compare.py reference --modes $(ECO_COMPARE_MODES) --corners $(VIEW_CORNERS) \
	  --timing $(ECO_COMPARE_DIR)/release --database $(RESULTS)/6_final.odb --output $(ECO_COMPARE_PATHS) \
	  --nets-output $(ECO_KEEP_OFF_NETS)

eco-compare-timing: eco-null
	@test -f $(ECO_COMPARE_NETS) && test -f $(ECO_COMPARE_SPARES) || \
	  { echo "eco-compare: no $(ECO_COMPARE_NETS) or $(ECO_COMPARE_SPARES)"; exit 1; }
	$(call eco_compare_timing,$(ECO_NULL_ODB),$(ECO_COMPARE_DIR)/null,$(ECO_COMPARE_PATHS),)
	$(call eco_compare_timing,$(ECO_COMPARE_LAYOUT),$(ECO_COMPARE_DIR)/changed,$(ECO_COMPARE_PATHS),$(ECO_COMPARE_SPARES))
	$(PYTHON) scripts/eco_compare.py compare --modes $(ECO_COMPARE_MODES) --corners $(VIEW_CORNERS) \
	  --null $(ECO_COMPARE_DIR)/null --changed $(ECO_COMPARE_DIR)/changed --paths $(ECO_COMPARE_PATHS) \
	  --base-digest $(ECO_BASE_DIGEST) --nets $(ECO_COMPARE_NETS) --spares $(ECO_COMPARE_SPARES) \
	  --report $(ECO_COMPARE_DIR)/report.txt

# a planted load: a free spare input of the released layout joins a clock leaf that no new flop uses, and
# the change is laid out again with it. The comparison must fail, and name that leaf
ECO_FAULT_PIN    ?= spare_g10_02_nand2_0/A
ECO_FAULT_LEAF   ?= clknet_0_u_cache_u_fill__00782_
ECO_FAULT_LAYOUT  = $(BUILD)/eco1/compare_fault/layout

eco-compare-fault: eco-null
	@test -f $(ECO_LAYOUT)/edits.tcl || { echo "eco-compare-fault: no change in $(ECO_LAYOUT), run make eco-layout"; exit 1; }
	@! grep -qx "$(firstword $(subst /, ,$(ECO_FAULT_PIN)))" $(ECO_LAYOUT)/used_spares.txt || \
	  { echo "eco-compare-fault: $(ECO_FAULT_PIN) is a pin of the change"; exit 1; }
	rm -rf $(dir $(ECO_FAULT_LAYOUT)) && mkdir -p $(ECO_FAULT_LAYOUT)
	cat $(ECO_LAYOUT)/edits.tcl flow/eco_fault_load.tcl > $(ECO_FAULT_LAYOUT)/edits.tcl
	ECO_BASE_ODB=$(RESULTS)/6_final.odb ECO_EDITS=$(ECO_FAULT_LAYOUT)/edits.tcl \
	  ECO_PATCHED_ODB=$(ECO_FAULT_LAYOUT)/patched.odb ECO_PATCHED_DEF=$(ECO_FAULT_LAYOUT)/patched.def \
	  ECO_FAULT_PIN=$(ECO_FAULT_PIN) ECO_FAULT_LEAF=$(ECO_FAULT_LEAF) ECO_FAULT_NETS=$(ECO_FAULT_LAYOUT)/planted_nets.txt \
	  $(ECO_COMPARE_RUN) flow/eco_change.tcl > $(ECO_FAULT_LAYOUT)/eco_change.log 2>&1 || \
	  { tail -3 $(ECO_FAULT_LAYOUT)/eco_change.log; exit 1; }
	cat $(ECO_LAYOUT)/changed_nets.txt $(ECO_FAULT_LAYOUT)/planted_nets.txt | awk '!seen[$$0]++' \
	  > $(ECO_FAULT_LAYOUT)/changed_nets.txt
	cp $(ECO_LAYOUT)/used_spares.txt $(ECO_FAULT_LAYOUT)/used_spares.txt
	$(MAKE) --no-print-directory eco-route ECO_LAYOUT=$(ECO_FAULT_LAYOUT) PNR_THREADS=$(ECO_COMPARE_THREADS)
	$(PYTHON) scripts/def_pin_order.py $(ECO_FAULT_LAYOUT)/tce_eco1.def $(ECO_FAULT_LAYOUT)/database.def
	ECO_LAYER_RC=$(ECO_LAYER_RC) ECO_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" ECO_DEF=$(ECO_FAULT_LAYOUT)/database.def \
	  ECO_ODB=$(ECO_FAULT_LAYOUT)/tce_eco1.odb ECO_NET=$(ECO_FAULT_LAYOUT)/tce_eco1.v \
	  $(ECO_COMPARE_RUN) flow/eco_database.tcl > $(ECO_FAULT_LAYOUT)/eco_database.log 2>&1
	@status=0; $(MAKE) --no-print-directory eco-compare-timing ECO_COMPARE_LAYOUT=$(ECO_FAULT_LAYOUT)/tce_eco1.odb \
	  ECO_COMPARE_DIR=$(dir $(ECO_FAULT_LAYOUT))compare > $(dir $(ECO_FAULT_LAYOUT))compare.log 2>&1 || status=$$?; \
	grep -h "^eco-compare: FAIL" $(dir $(ECO_FAULT_LAYOUT))compare.log | head -5; \
	if [ $$status -ne 0 ] && grep -q "^  leaf $(ECO_FAULT_LEAF) " $(dir $(ECO_FAULT_LAYOUT))compare/report.txt; then \
	  echo "eco-compare-fault: the comparison fails with the planted load on $(ECO_FAULT_LEAF) (exit $$status)"; \
	else echo "eco-compare-fault: the comparison did not find the planted load on $(ECO_FAULT_LEAF) (exit $$status)"; exit 1; fi

# the change's own paths in the parasitics of a sign-off run of tce-eco1, worst per endpoint, every mode
# and corner; fails on a negative slack
ECO_SIGNOFF_RUN  ?= $(BUILD)/signoff/tce-eco1
ECO_NEW_PATHS    ?= $(BUILD)/eco1/new_paths
ECO_SIGNOFF_CORNER_slow    = SS
ECO_SIGNOFF_CORNER_typical = TT
ECO_SIGNOFF_CORNER_fast    = FF

.PHONY: eco-new-paths
eco-new-paths:
	@test -f $(ECO_SIGNOFF_RUN)/layout/final.def || { echo "eco-new-paths: no sign-off layout in $(ECO_SIGNOFF_RUN)"; exit 1; }
	@cmp -s $(ECO_SIGNOFF_RUN)/layout/final.def $(ECO_FINAL_DEF) || { echo "eco-new-paths: $(ECO_SIGNOFF_RUN) signed off another layout than $(ECO_FINAL_DEF)"; exit 1; }
	@rm -rf $(ECO_NEW_PATHS) && mkdir -p $(ECO_NEW_PATHS)
	@for mode in $(ECO_COMPARE_MODES); do for corner in $(VIEW_CORNERS); do \
	  case $$corner in slow) libs="$(VIEW_LIBS_slow)"; so=SS;; typical) libs="$(VIEW_LIBS_typical)"; so=TT;; \
	    fast) libs="$(VIEW_LIBS_fast)"; so=FF;; esac; \
	  case $$mode in func) sdc=$(VIEW_SDC_func);; shift) sdc=$(VIEW_SDC_shift);; esac; \
	  test -f $(ECO_SIGNOFF_RUN)/parasitics/$$so.spef || { echo "eco-new-paths: no $$so parasitics"; exit 1; }; \
	  ECO_TIMING_LIBS="$$libs" ECO_TIMING_ODB=$(ECO_LAYOUT)/tce_eco1.odb \
	    ECO_TIMING_SPEF=$(ECO_SIGNOFF_RUN)/parasitics/$$so.spef ECO_TIMING_SDC=$$sdc \
	    ECO_TIMING_SPARES=$(ECO_LAYOUT)/used_spares.txt ECO_TIMING_OUT=$(ECO_NEW_PATHS)/$${mode}_$$corner.txt \
	    $(ECO_COMPARE_RUN) flow/eco_new_paths.tcl > $(ECO_NEW_PATHS)/$${mode}_$$corner.log 2>&1 || \
	    { echo "eco-new-paths: the $$mode $$corner session failed, see $(ECO_NEW_PATHS)/$${mode}_$$corner.log"; exit 1; }; \
	done; done
	$(PYTHON) scripts/eco_new_paths.py --output $(ECO_NEW_PATHS)/report.txt \
	  --sessions $(foreach mode,$(ECO_COMPARE_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode):$(corner):$(ECO_NEW_PATHS)/$(mode)_$(corner).txt))
