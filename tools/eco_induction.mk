# register block of the release 1.4 variant against the release 1.3 variant in the checker
# The checker gives no answer on this pair (eqcheck/eco_induction.yaml lists its runs), so the proof
# of make eco-induction is a k-induction; this job is kept to repeat the attempt on a later version.
ECO_CHECKER_THREADS = 4
ECO_CHECKER_ROOT    = $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)/eco1/induction/checker
ECO_CHECKER_BLOCK   = tce_clock_gate.sv tce_sync.sv tce_regs.sv

eco_checker_ref = $(SYNTH_TOOL) ref --top tce_regs $(foreach lib,$(SLOW_CELL_LIBS) $(MACRO_LIBS),--lib $(abspath $(lib))) \
  --ignore-assertions --threads $(ECO_CHECKER_THREADS)

# $(1) name, $(2) folder of the sources
eco_checker_reference = $(eco_checker_ref) --findings $(ECO_CHECKER_ROOT)/$(1).findings \
  -o $(ECO_CHECKER_ROOT)/in/$(1).v $(addprefix $(2)/,$(ECO_CHECKER_BLOCK)) > $(ECO_CHECKER_ROOT)/$(1).log 2>&1 || \
  { tail -5 $(ECO_CHECKER_ROOT)/$(1).log; false; }

# the checker reads word cells only in the golden
ECO_CHECKER_RUN = rm -rf $(ECO_CHECKER_ROOT) && mkdir -p $(ECO_CHECKER_ROOT)/in && \
  { $(call eco_checker_reference,reference,$(ECO_DIR)/rtl); } && \
  { $(call eco_checker_reference,predecode,$(ECO_PREDECODE_DIR)/rtl); } && \
  { yosys -q -l $(ECO_CHECKER_ROOT)/gates.log -p "read_liberty -lib $(SLOW_CELL_LIBS); \
      read_verilog $(ECO_CHECKER_ROOT)/in/predecode.v.boxes; read_verilog -icells $(ECO_CHECKER_ROOT)/in/predecode.v; \
      hierarchy -top tce_regs; techmap; setundef -zero; opt_clean; select tce_regs; \
      write_verilog -noattr -noexpr -selected $(ECO_CHECKER_ROOT)/in/predecode_gates.v" || \
    { tail -5 $(ECO_CHECKER_ROOT)/gates.log; false; }; } && \
  sed -e "s|@LIBERTY@|$(EQ_LIBERTY)|" -e "s|@THREADS@|$(ECO_CHECKER_THREADS)|" \
    tools/eqcheck/eco_induction.yaml > $(ECO_CHECKER_ROOT)/job.yaml && \
  cd $(ECO_CHECKER_ROOT) && eqcheck --config job.yaml > run.log 2>&1; \
  status=$$?; grep -hs "Verdict" $(ECO_CHECKER_ROOT)/run.log; exit $$status
