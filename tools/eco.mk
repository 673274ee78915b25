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
