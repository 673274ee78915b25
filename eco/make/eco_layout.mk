# revision 2 as a metal-only change on the release 1.2 layout
ECO_LAYOUT          ?= $(BUILD)/eco1/layout
ECO_BASE_DIGEST   = eco/base.sha256
ECO_CHANGE        = eco/change.txt
ECO_STAMPS        = $(BUILD)/eco1/stamps

# the change starts from the rebuilt release 1.2 database, and stops when its digest differs
.PHONY: eco-base eco-change eco-layout eco-database

eco-base: final
	@expected=$$(awk '{ print $$1 }' $(ECO_BASE_DIGEST)); \
	found=$$(sha256sum $(RESULTS)/6_final.odb | awk '{ print $$1 }'); \
	if [ "$$found" != "$$expected" ]; then \
	  echo "eco-base: $(RESULTS)/6_final.odb has sha256 $$found, release 1.2 has $$expected; the change stops"; exit 1; fi; \
	echo "eco-base: $(RESULTS)/6_final.odb equals the release 1.2 database ($$found)"

ECO_CHANGE_KEY := $(call hash_of,$(ECO_CHANGE) $(ECO_BASE_DIGEST) scripts/eco_change.py flow/eco_change.tcl,$(FINAL_KEY))

# spare cells mapped and rewired on the routed database; the changed nets lose their wires
eco-change: eco-base
	$(call run_stage,$(ECO_STAMPS)/change,$(ECO_CHANGE_KEY),\
	  mkdir -p $(ECO_LAYOUT) && \
	  $(PYTHON) scripts/eco_change.py --def $(RESULTS)/6_final.def --change $(ECO_CHANGE) \
	    --tcl $(ECO_LAYOUT)/edits.tcl --spares $(ECO_LAYOUT)/used_spares.txt --nets $(ECO_LAYOUT)/changed_nets.txt \
	    --report $(ECO_LAYOUT)/change_report.txt --registers $(ECO_LAYOUT)/registers.txt && \
	  ECO_BASE_ODB=$(RESULTS)/6_final.odb ECO_EDITS=$(ECO_LAYOUT)/edits.tcl ECO_PATCHED_ODB=$(ECO_LAYOUT)/patched.odb \
	    ECO_PATCHED_DEF=$(ECO_LAYOUT)/patched.def $(PNR_TOOL) -threads $(PNR_THREADS) -no_init -exit flow/eco_change.tcl \
	    > $(ECO_LAYOUT)/eco_change.log 2>&1)
	@grep -h "^change: " $(ECO_LAYOUT)/change_report.txt
	@grep -h "^eco_change: " $(ECO_LAYOUT)/eco_change.log

# the layer values of the release 1.2 database, which the read-back from DEF would otherwise lack
ECO_LAYER_RC = $(BUILD)/eco1/layer_rc.tcl

.PHONY: eco-layer-rc
eco-layer-rc: eco-base
	$(call run_stage,$(ECO_STAMPS)/layer_rc,$(call hash_of,flow/eco_layer_rc.tcl,$(FINAL_KEY)),\
	  ECO_BASE_ODB=$(RESULTS)/6_final.odb ECO_LAYER_RC=$(ECO_LAYER_RC) \
	    $(PNR_TOOL) -threads $(PNR_THREADS) -no_init -exit flow/eco_layer_rc.tcl > $(BUILD)/eco1/layer_rc.log 2>&1 && \
	  grep "^eco_layer_rc: " $(BUILD)/eco1/layer_rc.log)

# the changed nets routed alone, the GDS streamed, and the database and netlist of the change
ECO_LAYOUT_KEY := $(call hash_of,flow/eco_route.tcl scripts/eco_splice.py tools/eco_route.mk mk/eco_route.mk \
                    scripts/def_pin_order.py flow/eco_database.tcl flow/eco_layer_rc.tcl eco/base_path_nets.txt,$(ECO_CHANGE_KEY))
ECO1_LAYOUT_KEY = $(ECO_LAYOUT_KEY)

eco-layout: eco-change eco-layer-rc
	$(call run_stage,$(ECO_STAMPS)/layout,$(ECO_LAYOUT_KEY),\
	  $(MAKE) --no-print-directory eco-route && $(MAKE) --no-print-directory eco-gds && \
	  $(PYTHON) scripts/def_pin_order.py $(ECO_FINAL_DEF) $(ECO_LAYOUT)/database.def && \
	  ECO_LAYER_RC=$(ECO_LAYER_RC) ECO_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" ECO_DEF=$(ECO_LAYOUT)/database.def \
	    ECO_ODB=$(ECO_LAYOUT)/tce_eco1.odb ECO_NET=$(ECO_LAYOUT)/tce_eco1.v \
	    $(PNR_TOOL) -threads $(PNR_THREADS) -no_init -exit flow/eco_database.tcl > $(ECO_LAYOUT)/eco_database.log 2>&1 && \
	  grep "^eco_database: " $(ECO_LAYOUT)/eco_database.log)
	@grep -h "^eco_splice: \(nets\|wire\|vias\)" $(ECO_LAYOUT)/eco_splice.txt 2>/dev/null || true
	@ls -l $(ECO_FINAL_DEF) $(ECO_GDS) $(ECO_LAYOUT)/tce_eco1.odb $(ECO_LAYOUT)/tce_eco1.v

# the project's checks on the changed layout
.PHONY: eco-spares eco-equivalence-layout eco-scan-shift

eco-spares:
	$(MAKE) --no-print-directory check-spares SPARES_DEF=$(ECO_FINAL_DEF) USED_SPARES=$(ECO_LAYOUT)/used_spares.txt \
	  CHECK_DIR=$(BUILD)/eco1/so

eco-equivalence-layout:
	$(MAKE) --no-print-directory eco-equivalence EQ_LAYOUT=$(abspath $(ECO_LAYOUT))/tce_eco1.odb \
	  ECO_SPARES=$(abspath $(ECO_LAYOUT))/used_spares.txt ECO_REGISTERS=$(abspath $(ECO_LAYOUT))/registers.txt

# the scan chains and the reset check on the changed netlist; the new flops are spare flops without scan
eco-scan-shift:
	$(MAKE) --no-print-directory scan-shift GATE_NETLIST=$(ECO_LAYOUT)/tce_eco1.v GATE_DIR=$(BUILD)/eco1/gate

eco-reset-x:
	$(MAKE) --no-print-directory reset-x GATE_NETLIST=$(ECO_LAYOUT)/tce_eco1.v GATE_DIR=$(BUILD)/eco1/gate

# the sign-off of the change; its record check compares with the rows of tce-eco1 in runs/signoff.csv
ECO_SIGNOFF_CONFIG = signoff/tce-eco1.toml

.PHONY: signoff-eco signoff-eco-front signoff-eco-record eco-reset-x

signoff-eco-front:
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_THREADS) --out $(BUILD)/eco1/so/front

signoff-eco:
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_FULL_THREADS)

signoff-eco-record:
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_FULL_THREADS) --record

# a planted wrong connection, by default the address term of bits 2 and 3 in place of the ID select in
# the merge of read-data bit 0; ECO_FAULT_PLANT is a sed expression on the change
# The whole-design check of such a layout has run past 13 minutes and ended undecided, so the change
# and the planted copy are both compared over the cones of what their spare cells reach only. The
# change must be proved equal there, or a difference in the planted copy could come from the cut
# alone, and the planted copy must be shown to differ, each within ECO_FAULT_BUDGET seconds
ECO_FAULT_PLANT  ?= /^aoi21 read_0_n /s/ id_exec_n / clear_n /
ECO_FAULT_BUDGET ?= 180
ECO_FAULT_DIR     = $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)/eco1/fault

# $(1) case, $(2) database, $(3) folder of the lists of the change
define eco_fault_case
	@start=$$(date +%s); status=0; \
	( $(call eco_cone_run,$(ECO_FAULT_DIR)/$(1),$(ECO_FAULT_DIR)/reference,$(2),$(3),$(ECO_FAULT_BUDGET)) ) || status=$$?; \
	echo $$status > $(ECO_FAULT_DIR)/$(1).status; \
	grep -hs "^cone: " $(ECO_FAULT_DIR)/$(1)/cone.txt; \
	$(call eco_cone_findings,$(ECO_FAULT_DIR)/$(1)); \
	verdict=$$($(call eco_cone_verdict,$(ECO_FAULT_DIR)/$(1))); \
	echo "eco-equivalence-fault: $(1), $$verdict, exit $$status, $$(( $$(date +%s) - start )) s"
endef

.PHONY: eco-equivalence-fault
eco-equivalence-fault: eco-change eco-synth
	@[ "$(ECO_FAULT_BUDGET)" -gt 0 ] 2>/dev/null || { echo "eco-equivalence-fault: ECO_FAULT_BUDGET is seconds"; exit 1; }
	rm -rf $(ECO_FAULT_DIR) && mkdir -p $(ECO_FAULT_DIR)
	sed '$(ECO_FAULT_PLANT)' $(ECO_CHANGE) > $(ECO_FAULT_DIR)/change.txt
	@diff $(ECO_CHANGE) $(ECO_FAULT_DIR)/change.txt | grep "^[<>]" || \
	  { echo "eco-equivalence-fault: '$(ECO_FAULT_PLANT)' plants nothing"; exit 1; }
	$(PYTHON) scripts/eco_change.py --def $(RESULTS)/6_final.def --change $(ECO_FAULT_DIR)/change.txt \
	  --tcl $(ECO_FAULT_DIR)/edits.tcl --spares $(ECO_FAULT_DIR)/used_spares.txt --nets $(ECO_FAULT_DIR)/changed_nets.txt \
	  --report $(ECO_FAULT_DIR)/change_report.txt --registers $(ECO_FAULT_DIR)/registers.txt > /dev/null
	ECO_BASE_ODB=$(RESULTS)/6_final.odb ECO_EDITS=$(ECO_FAULT_DIR)/edits.tcl ECO_PATCHED_ODB=$(ECO_FAULT_DIR)/patched.odb \
	  ECO_PATCHED_DEF=$(ECO_FAULT_DIR)/patched.def $(PNR_TOOL) -threads $(ECO_CONE_THREADS) -no_init -exit flow/eco_change.tcl \
	  > $(ECO_FAULT_DIR)/eco_change.log 2>&1
	@$(call eco_cone_reference,$(ECO_FAULT_DIR)/reference)
	$(call eco_fault_case,clean,$(abspath $(ECO_LAYOUT))/patched.odb,$(abspath $(ECO_LAYOUT)))
	$(call eco_fault_case,planted,$(ECO_FAULT_DIR)/patched.odb,$(ECO_FAULT_DIR))
	@failed=0; \
	if [ "$$(cat $(ECO_FAULT_DIR)/clean.status)" != 0 ] || ! $(call eco_cone_equal,$(ECO_FAULT_DIR)/clean); then \
	  echo "eco-equivalence-fault: the cones of the change itself are not proved equal, so the planted case proves nothing"; \
	  failed=1; fi; \
	if [ "$$(cat $(ECO_FAULT_DIR)/planted.status)" = 1 ] && $(call eco_cone_different,$(ECO_FAULT_DIR)/planted); then \
	  echo "eco-equivalence-fault: the planted connection is found"; \
	else echo "eco-equivalence-fault: the planted connection was not found (exit $$(cat $(ECO_FAULT_DIR)/planted.status))"; \
	  failed=1; fi; \
	exit $$failed

# the changed nets over the cells
.PHONY: eco-picture
eco-picture:
	mkdir -p $(BUILD)/eco1/pictures
	$(PYTHON) scripts/eco_picture.py --def $(ECO_FINAL_DEF) --nets $(ECO_LAYOUT)/changed_nets.txt \
	  --output $(BUILD)/eco1/pictures/changed_nets.def
	QT_QPA_PLATFORM=offscreen LAYOUT_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	  LAYOUT_DEF=$(BUILD)/eco1/pictures/changed_nets.def PICTURE=$(BUILD)/eco1/pictures/tce_eco1_changed.png \
	  openroad -no_init -threads 4 -exit flow/eco_picture.tcl > $(BUILD)/eco1/pictures/picture.log 2>&1
	@ls -l $(BUILD)/eco1/pictures/tce_eco1_changed.png
