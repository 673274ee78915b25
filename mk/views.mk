VIEWS_DIR    = $(BUILD)/views
VIEWS_WORK   = $(BUILD)/views_work
VIEWS_ODB    = $(RESULTS)/6_final.odb
VIEWS_DEF    = $(RESULTS)/6_final.def
VIEWS_GDS    = $(RESULTS)/6_final.gds
VIEWS_NET    = $(RESULTS)/6_final.v
VIEWS_STAMP  = $(STAMPS)/final
VIEWS_KEY    = $(FINAL_KEY)
VIEWS_RUN    = $(PNR_TOOL) -threads $(PNR_THREADS) -no_init -exit
EXTRACT_TOOL ?= openroad
EXTRACT_RUN  = $(EXTRACT_TOOL) -threads $(PNR_THREADS) -no_splash -no_init -exit
TIMER       ?= sta

# corners, slowest first
VIEW_CORNERS      = slow typical fast
VIEW_LIBS_slow    = $(SLOW_CELL_LIBS) $(MACRO_LIBS)
VIEW_LIBS_typical = $(subst _SS_,_TT_,$(SLOW_CELL_LIBS)) $(MACRO_LIBS)
VIEW_LIBS_fast    = $(FAST_CELL_LIBS) $(MACRO_LIBS)
VIEW_SAMPLE       = n_rd_valid

# the functional models keep their first names, and the shift models carry the mode
VIEW_MODES         = func shift
VIEW_SDC_func      = $(SDC_FUNC)
VIEW_SDC_shift     = $(SDC_SHIFT)
view_model         = tce_$(if $(filter func,$(1)),,$(1)_)$(2)

VIEW_FILES = tce.gds tce.lef tce.v $(foreach corner,$(VIEW_CORNERS),tce_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call view_model,$(mode),$(corner)).lib)) \
  tce_func.sdc tce_shift.sdc setup_platform.py

# the model counts the clock port's driving cell into every arc (about 25 ps), which would make hold
# at the top look better than flat timing, so the models are written without set_driving_cell
views_sdc = $(VIEWS_WORK)/tce_$(1)_undriven.sdc

# each mode and corner is modelled in a session of its own, because a model written with several corners
# loaded takes figures of the slow corner (here the minimum periods of both clocks), which can hide
# hold misses at the top
define timing_view
	@start=$$(date +%s); \
	VIEWS_LIBS="$(VIEW_LIBS_$(2))" VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_DIR)/tce_$(2).spef \
	  VIEWS_SDC=$(call views_sdc,$(1)) VIEWS_LIBRARY=$(call view_model,$(1),$(2)) \
	  VIEWS_LIB=$(VIEWS_DIR)/$(call view_model,$(1),$(2)).lib VIEWS_SAMPLE=$(VIEW_SAMPLE) \
	  $(VIEWS_RUN) flow/views_timing.tcl > $(VIEWS_WORK)/timing_$(1)_$(2).log 2>&1 || \
	  { echo "views: the $(1) $(2) model failed, see $(VIEWS_WORK)/timing_$(1)_$(2).log"; exit 1; }; \
	echo "views: $(1) $(2) model took $$(( $$(date +%s) - start )) s"

endef

# the flat runs of the sample path take one thread each
VIEW_CHECK_JOBS ?= 3

VIEW_CHECK_ARGS = --def $(VIEWS_DEF) --database $(VIEWS_ODB) --stamp $(VIEWS_STAMP) \
  --corners $(VIEW_CORNERS) --modes $(VIEW_MODES) --sample $(VIEW_SAMPLE) --timer $(TIMER) \
  $(foreach corner,$(VIEW_CORNERS),--libs $(corner) $(VIEW_LIBS_$(corner))) \
  --flat-timer $(PNR_TOOL) --jobs $(VIEW_CHECK_JOBS) \
  --func-sdc $(SDC_FUNC) --shift-sdc $(SDC_SHIFT) --platform-script scripts/setup_platform.py

# the abstract in an empty test floorplan, routed on the block's own signal layers: the router's pin
# access, and each pin against the GDS
ABSTRACT_LAYERS     = M2-M7
ABSTRACT_CHECK_ARGS = --def $(VIEWS_DEF) --tech-lef $(TECH_LEF) --cell-lefs $(CELL_LEFS) \
  --tracks $(PLATFORM_DIR)/openRoad/make_tracks.tcl --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt \
  --layers $(ABSTRACT_LAYERS) --router $(PNR_TOOL) --threads $(PNR_THREADS)

.PHONY: views check-views check-abstract view-faults

# the views must come from a final database built from this checkout, so a stale one stops here
# rather than starting the flow again; ALLOW_STALE_FINAL=1 writes the views of it as it stands
ALLOW_STALE_FINAL ?= 0

views:
	@test -f $(VIEWS_ODB) || { echo "views: no final database $(VIEWS_ODB), run make final first"; exit 1; }
	@if [ "$$(cat $(VIEWS_STAMP) 2>/dev/null)" != "$(VIEWS_KEY)" ]; then \
	  echo "views: the final database has stage key $$(cat $(VIEWS_STAMP) 2>/dev/null), the checkout $(VIEWS_KEY)"; \
	  if [ "$(ALLOW_STALE_FINAL)" != 1 ]; then echo "views: run make final, or set ALLOW_STALE_FINAL=1"; exit 1; fi; fi
	rm -rf $(VIEWS_DIR) $(VIEWS_WORK)
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)

	$(call gds_undate,$(VIEWS_GDS),$(VIEWS_DIR)/tce.gds)
	cp $(VIEWS_NET) $(VIEWS_DIR)/tce.v
	cp $(SDC_FUNC) $(VIEWS_DIR)/tce_func.sdc
	cp $(SDC_SHIFT) $(VIEWS_DIR)/tce_shift.sdc
	cp scripts/setup_platform.py $(VIEWS_DIR)/setup_platform.py

	@start=$$(date +%s); \
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_LEF=$(VIEWS_DIR)/tce.lef $(VIEWS_RUN) flow/views.tcl > $(VIEWS_WORK)/views.log 2>&1 || \
	  { echo "views: abstract failed, see $(VIEWS_WORK)/views.log"; exit 1; }; \
	echo "views: abstract took $$(( $$(date +%s) - start )) s"

# OpenROAD extracts the final DEF as the sign-off command does, because the router's own extraction read
# 9.5% more wire capacitance than sign-off on the release 1.2 layout
	@start=$$(date +%s); \
	VIEWS_LIBS="$(VIEW_LIBS_slow)" VIEWS_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" VIEWS_DEF=$(VIEWS_DEF) \
	  VIEWS_RC=$(PLATFORM_DIR)/setRC.tcl VIEWS_RULES=$(PLATFORM_DIR)/rcx_patterns.rules VIEWS_SPEF=$(VIEWS_WORK)/tce.spef \
	  $(EXTRACT_RUN) flow/views_extract.tcl > $(VIEWS_WORK)/extract.log 2>&1 || \
	  { echo "views: extraction failed, see $(VIEWS_WORK)/extract.log"; exit 1; }; \
	grep -q '^\*D_NET' $(VIEWS_WORK)/tce.spef || { echo "views: the extraction wrote no net, see $(VIEWS_WORK)/extract.log"; exit 1; }; \
	echo "views: extraction took $$(( $$(date +%s) - start )) s"
# the header's date is cleared, so that a rebuild repeats the manifest
	sed -i '1,20s/^\*DATE .*/*DATE ""/' $(VIEWS_WORK)/tce.spef

# the kit's extraction rules hold one model, so every corner gets the same parasitics
	$(foreach corner,$(VIEW_CORNERS),cp $(VIEWS_WORK)/tce.spef $(VIEWS_DIR)/tce_$(corner).spef;) rm $(VIEWS_WORK)/tce.spef

	$(foreach mode,$(VIEW_MODES),sed '/^\s*set_driving_cell\b/d' $(VIEW_SDC_$(mode)) > $(call views_sdc,$(mode));)
	@if grep -n set_driving_cell $(foreach mode,$(VIEW_MODES),$(call views_sdc,$(mode))); then \
	  echo "views: an SDC of the models still drives the ports"; exit 1; fi
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call timing_view,$(mode),$(corner))))

	@cd $(VIEWS_DIR) && for name in $(VIEW_FILES); do \
	  printf '%-20s %10d  %s\n' $$name $$(stat -c %s $$name) $$(sha256sum $$name | cut -d ' ' -f 1); \
	done > manifest.txt
# provenance lines: the database by digest, its stage key, and the commit, marked -dirty where the tree differs
	@{ echo "# database $(notdir $(VIEWS_ODB)) $$(sha256sum $(VIEWS_ODB) | cut -d ' ' -f 1)"; \
	  echo "# stage_key $$(cat $(VIEWS_STAMP))"; \
	  commit=$$(git rev-parse --verify -q HEAD || echo none); \
	  if [ -n "$$(git --no-optional-locks status --porcelain 2>/dev/null)" ]; then commit=$$commit-dirty; fi; \
	  echo "# commit $$commit"; } >> $(VIEWS_DIR)/manifest.txt
	@cat $(VIEWS_DIR)/manifest.txt

check-views:
	$(PYTHON) scripts/check_views.py $(VIEW_CHECK_ARGS) --views $(VIEWS_DIR) --work $(VIEWS_WORK)/check

check-abstract:
	$(PYTHON) scripts/check_abstract.py $(ABSTRACT_CHECK_ARGS) --lef $(VIEWS_DIR)/tce.lef --gds $(VIEWS_DIR)/tce.gds \
	  --work $(VIEWS_WORK)/abstract

view-faults:
	$(PYTHON) tests/faults/view_faults.py --views $(VIEWS_DIR) --out $(VIEWS_WORK)/faults \
	  --abstract-args "$(ABSTRACT_CHECK_ARGS)" --check-args $(VIEW_CHECK_ARGS)
