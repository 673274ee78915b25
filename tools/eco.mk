# proof of the RTL difference
# Both trees get the same mask, which returns 0 for reads of 0x000 and 0x060, so an equivalence of the
# masked trees leaves the read data of those two addresses as the only difference. The variant must
# replace the base and the base the variant. The new flops are then read by nothing, and the free
# registers of mode replace let them stand unpaired.
ECO_PROOF_THREADS = 8
ECO_PROOF_ROOT    = $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)/eco1/proof
ECO_PROOF_JOBS    = forward:base:variant backward:variant:base

eco_proof_ref = $(SYNTH_TOOL) ref --top $(TOP) $(foreach lib,$(SLOW_CELL_LIBS) $(MACRO_LIBS),--lib $(abspath $(lib))) \
  --remove-port scan_out --ignore-assertions --threads $(ECO_PROOF_THREADS)

# the checker reads word cells only in the golden, so each candidate is mapped to gate cells first,
# with its x tied to 0
eco_proof_gates = yosys -q -l $(1)/$(2)_gates.log -p "read_liberty -lib $(SLOW_CELL_LIBS); \
  read_verilog $(1)/in/$(2).v.boxes; read_verilog -icells $(1)/in/$(2).v; hierarchy -top $(TOP); techmap; \
  setundef -zero; opt_clean; select $(TOP); write_verilog -noattr -noexpr -selected $(1)/in/$(2)_gates.v"

# $(1) run folder, $(2) patches for the variant ahead of the mask
define eco_proof_run
	@rm -rf $(1) && mkdir -p $(1)/in $(1)/base $(1)/variant
	@cp -r rtl $(1)/base/rtl && cp -r $(ECO_DIR)/rtl $(1)/variant/rtl
	@for change in $(2); do \
	  patch -d $(1)/variant -p1 --batch --fuzz=0 --no-backup-if-mismatch < $$change > $(1)/variant/change.log 2>&1 || \
	    { cat $(1)/variant/change.log; exit 1; }; \
	done

	@for tree in base variant; do \
	  cp $(1)/$$tree/rtl/tce_regs.sv $(1)/$$tree/tce_regs.unmasked && \
	  patch -d $(1)/$$tree -p1 --batch --fuzz=0 --no-backup-if-mismatch < $(ECO_MASK) > $(1)/$$tree/mask.log 2>&1 || \
	    { cat $(1)/$$tree/mask.log; exit 1; }; \
	  diff $(1)/$$tree/tce_regs.unmasked $(1)/$$tree/rtl/tce_regs.sv | grep '^[<>]' > $(1)/$$tree/mask.diff; \
	done
	@test -s $(1)/base/mask.diff && cmp -s $(1)/base/mask.diff $(1)/variant/mask.diff || \
	  { echo "eco-proof: the mask does not change both trees alike"; exit 1; }

	@echo "eco-proof: references and gate maps in $(1)"
	@$(eco_proof_ref) --findings $(1)/base.findings -o $(1)/in/base.v \
	  $(patsubst rtl/%,$(1)/base/rtl/%,$(RTL_SOURCES)) > $(1)/base.log 2>&1 || { tail -5 $(1)/base.log; exit 1; }
	@$(eco_proof_ref) --findings $(1)/variant.findings -o $(1)/in/variant.v \
	  $(patsubst $(ECO_DIR)/rtl/%,$(1)/variant/rtl/%,$(ECO_REFERENCE_SOURCES)) > $(1)/variant.log 2>&1 || \
	  { tail -5 $(1)/variant.log; exit 1; }
	@$(call eco_proof_gates,$(1),base) & base=$$!; $(call eco_proof_gates,$(1),variant) & variant=$$!; \
	wait $$base && wait $$variant || { tail -5 $(1)/base_gates.log $(1)/variant_gates.log; exit 1; }

	@cd $(1) && failed=0 && for job in $(ECO_PROOF_JOBS); do \
	  name=$${job%%:*}; golden=$$(echo $$job | cut -d: -f2); candidate=$${job##*:}; \
	  sed -e "s|@TOP@|$(TOP)|g" -e "s|@LIBERTY@|$(EQ_LIBERTY)|" -e "s|@THREADS@|$(ECO_PROOF_THREADS)|" \
	    -e "s|@GOLDEN@|$$golden|g" -e "s|@CANDIDATE@|$$candidate|g" -e "s|@JOB@|$$name|g" \
	    $(CURDIR)/tools/eqcheck/eco_proof.yaml > $$name.yaml || exit 1; \
	  start=$$(date +%s); status=0; \
	  eqcheck --config $$name.yaml > $$name.out 2>&1 || status=$$?; \
	  echo $$status > $$name.status; \
	  verdict=$$(grep -ho 'Verdict: [A-Z-]* (exit [0-9]*)' $$name.out || echo 'gave no verdict'); \
	  echo "eco-proof: $$name, $$candidate replaces $$golden, $$verdict, $$(( $$(date +%s) - start )) s"; \
	  grep -h "Found difference" $$name.out | head -2; \
	  [ $$status -eq 0 ] || failed=1; \
	done; exit $$failed
endef

# equivalence of a changed layout
# as in EQ_RUN, but with the sources of either tree, the hints of their synthesis, and the spare cells
# of the change kept in the netlist
ECO_EQ_DIR = $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)/eco1/eq

ECO_EQ_RUN = rm -rf $(ECO_EQ_DIR) && mkdir -p $(ECO_EQ_DIR)/in && \
  { $(SYNTH_TOOL) ref --top $(TOP) $(foreach lib,$(SLOW_CELL_LIBS) $(MACRO_LIBS),--lib $(abspath $(lib))) \
    --remove-port scan_out --findings $(ECO_EQ_DIR)/in/findings.txt -o $(ECO_EQ_DIR)/in/ref.v $(ECO_EQ_SOURCES) \
    > $(ECO_EQ_DIR)/ref.log 2>&1 || { tail -5 $(ECO_EQ_DIR)/ref.log; false; }; } && \
  { if [ -n "$(ECO_REGISTERS)" ]; then $(PYTHON) scripts/eco_register_names.py --registers $(ECO_REGISTERS) \
      --netlist $(ECO_SYNTH_DIR)/tce.v --output $(ECO_EQ_DIR)/in/rename.txt; else : > $(ECO_EQ_DIR)/in/rename.txt; fi; } && \
  { EQ_LAYOUT_ODB=$(abspath $(EQ_LAYOUT)) EQ_NETLIST=$(ECO_EQ_DIR)/in/net.v EQ_KEEP_SPARES=$(abspath $(ECO_SPARES)) \
    EQ_RENAME=$(ECO_EQ_DIR)/in/rename.txt \
    $(PNR_TOOL) -threads $(PNR_THREADS) -no_init -exit tools/eqcheck/netlist.tcl > $(ECO_EQ_DIR)/netlist.log 2>&1 || \
    { grep -h "Error\|ERROR" $(ECO_EQ_DIR)/netlist.log; false; }; } && \
  grep -h "^netlist: " $(ECO_EQ_DIR)/netlist.log | cut -c1-160 && \
  cp -r $(ECO_EQ_HINTS) $(ECO_EQ_DIR)/in/stages && \
  sed -e "s|@TOP@|$(TOP)|g" -e "s|@LIBERTY@|$(EQ_LIBERTY)|" -e "s|@THREADS@|$(EQ_THREADS)|" \
    tools/eqcheck/job.yaml > $(ECO_EQ_DIR)/job.yaml && \
  cd $(ECO_EQ_DIR) && eqcheck --config job.yaml > run.log 2>&1; \
  status=$$?; grep -hs "Verdict" $(ECO_EQ_DIR)/run.log; exit $$status

# equivalence of a changed layout over the fan-in cones of what its spare cells reach
# The registers that end the cones become inputs of both designs, and Yosys carries both designs to
# JSON and back for the cut. No hints are given, because the synthesis stages describe the whole design.
ECO_CONE_THREADS  = 4
ECO_CONE_INVERTER = INVx1_ASAP7_75t_L/A/Y
ECO_CONE_LIBS     = $(abspath $(SLOW_CELL_LIBS) $(MACRO_LIBS))
ECO_CONE_JOB      = tools/eqcheck/cone.yaml

eco_cone_json = { yosys -q -p "$(foreach lib,$(ECO_CONE_LIBS),read_liberty -lib $(lib);) read_verilog $(1); \
  hierarchy -top $(TOP); write_json $(2)" > $(2).log 2>&1 || { tail -5 $(2).log; false; }; }
eco_cone_verilog = { yosys -q -p "read_json $(1); select $(TOP); write_verilog -noattr -noexpr -selected $(2)" \
  > $(1).log 2>&1 || { tail -5 $(1).log; false; }; }

# $(1) folder
eco_cone_reference = rm -rf $(1) && mkdir -p $(1) && \
  { $(SYNTH_TOOL) ref --top $(TOP) $(foreach lib,$(ECO_CONE_LIBS),--lib $(lib)) --remove-port scan_out \
    --threads $(ECO_CONE_THREADS) --findings $(1)/findings.txt -o $(1)/ref.v $(ECO_EQ_SOURCES) \
    > $(1)/ref.log 2>&1 || { tail -5 $(1)/ref.log; false; }; } && \
  $(call eco_cone_json,$(1)/ref.v,$(1)/ref.json)

# $(1) folder, $(2) reference folder, $(3) database, $(4) folder of the lists of the change, $(5) budget
# in seconds
eco_cone_run = rm -rf $(1) && mkdir -p $(1)/in && \
  $(PYTHON) scripts/eco_register_names.py --registers $(4)/registers.txt --netlist $(ECO_SYNTH_DIR)/tce.v --output $(1)/rename.txt && \
  { EQ_LAYOUT_ODB=$(3) EQ_NETLIST=$(1)/net.v EQ_KEEP_SPARES=$(4)/used_spares.txt EQ_RENAME=$(1)/rename.txt \
    $(PNR_TOOL) -threads $(ECO_CONE_THREADS) -no_init -exit tools/eqcheck/netlist.tcl > $(1)/netlist.log 2>&1 || \
    { grep -h "Error\|ERROR" $(1)/netlist.log; false; }; } && \
  $(call eco_cone_json,$(1)/net.v,$(1)/net.json) && \
  $(PYTHON) tools/eqcheck/cone.py --top $(TOP) --liberty $(ECO_CONE_LIBS) --golden $(2)/ref.json \
    --candidate $(1)/net.json --spares $(4)/used_spares.txt --rename $(1)/rename.txt --changed-nets $(4)/changed_nets.txt \
    --inverter $(ECO_CONE_INVERTER) --golden-out $(1)/ref_cut.json --candidate-out $(1)/net_cut.json \
    --report $(1)/cone.txt > /dev/null && \
  $(call eco_cone_verilog,$(1)/ref_cut.json,$(1)/in/ref.v) && \
  $(call eco_cone_verilog,$(1)/net_cut.json,$(1)/in/net.v) && \
  cp $(2)/ref.v.boxes $(1)/in/ref.v.boxes && \
  sed -e "s|@TOP@|$(TOP)|g" -e "s|@LIBERTY@|$(EQ_LIBERTY)|" -e "s|@THREADS@|$(ECO_CONE_THREADS)|" \
    -e "s|@BUDGET@|$(5)|" $(ECO_CONE_JOB) > $(1)/job.yaml && \
  cd $(1) && timeout $$(( $(5) + 60 )) eqcheck --config job.yaml > run.log 2>&1

# $(1) folder of a run
eco_cone_verdict = grep -hso "Verdict: [A-Z-]*" $(1)/run.log || echo "no verdict"
eco_cone_findings = grep -hs "Found difference\|diagnosis: points" $(1)/run.log | cut -c1-160 | head -3
eco_cone_equal = grep -q "Verdict: EQUIVALENT (exit 0)" $(1)/run.log
eco_cone_different = grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $(1)/run.log
