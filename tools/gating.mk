# equivalence of an RTL tree with the frozen RTL, the SRAM wrappers boxed in both
# the checker reads word cells only in the golden, so the candidate's reference goes to Yosys's gate
# cells with its x tied to 0; the gate pins of the wrappers leave the candidate's boxes
EQ_FROZEN_THREADS = 3
EQ_FROZEN_BOXES   = tce_sram_256x64 tce_sram_64x256 tce_sram_64x28 tce_rf_64x64
EQ_FROZEN_PINS    = clock_enable read_clock_enable write_clock_enable test_enable
EQ_FROZEN_ROOT    = $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)/eq_frozen

eq_frozen_ref = $(SYNTH_TOOL) ref --top $(TOP) $(foreach lib,$(SLOW_CELL_LIBS) $(MACRO_LIBS),--lib $(abspath $(lib))) \
  $(foreach box,$(EQ_FROZEN_BOXES),--blackbox $(box)) --remove-port scan_out --ignore-assertions \
  --threads $(EQ_FROZEN_THREADS)

eq_frozen_sources = $$(ls $(1)/*_pkg.sv) $$(ls $(1)/*.sv | grep -v '_pkg\.sv$$')

# $(1) run folder, $(2) folder of the candidate's RTL; the golden is the RTL of FROZEN_COMMIT
define eq_frozen_run
	@rm -rf $(1) && mkdir -p $(1)/in $(1)/frozen
	@git archive $(FROZEN_COMMIT) rtl | tar -x -C $(1)/frozen
	@echo "references of $(FROZEN_COMMIT) and $(2) in $(1)"
	@$(eq_frozen_ref) --findings $(1)/in/golden.findings -o $(1)/in/golden.v \
	  $(call eq_frozen_sources,$(1)/frozen/rtl) > $(1)/golden.log 2>&1 || { tail -5 $(1)/golden.log; exit 1; }
	@$(eq_frozen_ref) --findings $(1)/candidate.findings -o $(1)/candidate_words.v \
	  $(call eq_frozen_sources,$(2)) > $(1)/candidate.log 2>&1 || { tail -5 $(1)/candidate.log; exit 1; }
	@$(PYTHON) tools/eqcheck/strip_pins.py --modules $(EQ_FROZEN_BOXES) --pins $(EQ_FROZEN_PINS) \
	  --input $(1)/candidate_words.v --output $(1)/candidate_boxed.v
	@yosys -q -l $(1)/yosys.log -p "read_liberty -lib $(SLOW_CELL_LIBS); read_verilog $(1)/in/golden.v.boxes; \
	  read_verilog -icells $(1)/candidate_boxed.v; hierarchy -top $(TOP); techmap; setundef -zero; opt_clean; \
	  select $(TOP); write_verilog -noattr -noexpr -selected $(1)/in/candidate.v" || { tail -5 $(1)/yosys.log; exit 1; }
	@sed -e "s|@TOP@|$(TOP)|g" -e "s|@LIBERTY@|$(EQ_LIBERTY)|" -e "s|@THREADS@|$(EQ_FROZEN_THREADS)|" \
	  tools/eqcheck/frozen.yaml > $(1)/job.yaml
	@cd $(1) && status=0 && eqcheck --config job.yaml > run.log 2>&1 || status=$$?; \
	  grep -h "Verdict" run.log; exit $$status
endef

# the locked bench on a patched copy of the design, run from that copy's folder
# the bench's file list predates the x4 and x5 gates, whose models are added here
LATE_READ_SIM = $(SIM_TOOL) sim --threads $(SIM_THREADS) -f tb/tce_tb.f sim/cells/ICGx4_ASAP7_75t_L.v sim/cells/ICGx5_ASAP7_75t_L.v --top tce_tb --seed 1
