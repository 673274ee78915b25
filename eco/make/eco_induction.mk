# release 1.4 variant against the release 1.3 variant
# The two copies differ only in the register block. Its two forms are renamed into one miter, which
# keeps every shared register equal and each predecoded flop equal to its compare of the command in
# the execute cycle, by k-induction from the reset.
ECO_INDUCTION_DIR  = $(ECO_DIR)/induction
ECO_INDUCTION_JOB  = eco/proof/induction.sby
ECO_INDUCTION_JOBS = 2

include tools/eco_induction.mk

.PHONY: eco-induction eco-induction-fault eco-induction-sources eco-induction-checker eco-bench-reference \
  eco-bench-predecode

# a rename or a planted change that does not land as written stops the run
eco-induction-sources: eco-rtl
	rm -rf $(ECO_INDUCTION_DIR)/sources && mkdir -p $(ECO_INDUCTION_DIR)/sources
	test "$$(diff -rq $(ECO_DIR)/rtl $(ECO_PREDECODE_DIR)/rtl)" = \
	  "Files $(ECO_DIR)/rtl/tce_regs.sv and $(ECO_PREDECODE_DIR)/rtl/tce_regs.sv differ"
	sed 's/^module tce_regs (/module tce_regs_reference (/' $(ECO_DIR)/rtl/tce_regs.sv \
	  > $(ECO_INDUCTION_DIR)/sources/reference.sv
	sed 's/^module tce_regs (/module tce_regs_predecode (/' $(ECO_PREDECODE_DIR)/rtl/tce_regs.sv \
	  > $(ECO_INDUCTION_DIR)/sources/predecode.sv
	test "$$(grep -c '^module ' $(ECO_INDUCTION_DIR)/sources/reference.sv)" = 1
	grep -q '^module tce_regs_reference (' $(ECO_INDUCTION_DIR)/sources/reference.sv
	test "$$(grep -c '^module ' $(ECO_INDUCTION_DIR)/sources/predecode.sv)" = 1
	grep -q '^module tce_regs_predecode (' $(ECO_INDUCTION_DIR)/sources/predecode.sv
# the ID flop compared with the STATUS address
	sed 's/id_execute <= latch & (held_addr == ADDR_ID\[11:2\]);/id_execute <= latch \& (held_addr == ADDR_STATUS[11:2]);/' \
	  $(ECO_INDUCTION_DIR)/sources/predecode.sv > $(ECO_INDUCTION_DIR)/sources/planted.sv
	test "$$(diff $(ECO_INDUCTION_DIR)/sources/predecode.sv $(ECO_INDUCTION_DIR)/sources/planted.sv | grep -c '^>')" = 1

# $(1) task, $(2) verdict the task must end in
define eco_induction_run
	@rm -rf $(ECO_INDUCTION_DIR)/run_$(1)
	@start=$$(date +%s); \
	sby -f -j $(ECO_INDUCTION_JOBS) --prefix $(ECO_INDUCTION_DIR)/run $(ECO_INDUCTION_JOB) $(1) \
	  > $(ECO_INDUCTION_DIR)/$(1).log 2>&1; \
	verdict=$$(cut -d ' ' -f 1 $(ECO_INDUCTION_DIR)/run_$(1)/status 2>/dev/null || echo MISSING); \
	grep -h "summary: \(engine_\|successful\|  failed\)" $(ECO_INDUCTION_DIR)/$(1).log | sed 's/^.*summary: /  /'; \
	echo "eco-induction: $(1) $$verdict, expected $(2), $$(( $$(date +%s) - start )) s"; \
	test "$$verdict" = $(2)
endef

eco-induction: eco-induction-sources
	$(call eco_induction_run,predecode,PASS)

# the planted copy has to end in a counterexample of the base case
eco-induction-fault: eco-induction-sources
	$(call eco_induction_run,planted,FAIL)
	@grep -q "counterexample trace \[basecase\]" $(ECO_INDUCTION_DIR)/planted.log || \
	  { echo "eco-induction-fault: no counterexample trace"; exit 1; }

# the checker's attempt on the same pair, kept for a later version of the checker
eco-induction-checker: eco-rtl
	@start=$$(date +%s); status=0; ( $(ECO_CHECKER_RUN) ) || status=$$?; \
	echo "eco-induction-checker took $$(( $$(date +%s) - start )) s, exit $$status"; exit $$status

# variant bench in the simulator
# Every run of the design description's bench, with its defines, on the release 1.3 variant RTL, and
# with TCE_PREDECODE added on the release 1.4 variant RTL. The define switches on the bench's checker
# of the predecoded flops, which is bound into the register block. It stays out of the design
# description, because sign-off refuses a bench that reaches inside the design.
ECO_BENCH_RUNS_DIR = $(ECO_DIR)/bench_runs
ECO_BENCH_TIMEOUT  = 900
ECO_BENCH_DESIGN   = eco/design.json
ECO_BENCH_MODELS   = $(sort $(wildcard sim/cells/*.v)) $(sort $(wildcard sim/macros/*.v))
ECO_BENCH_FILES    = $(ECO_TB_DIR)/tce_tb_aes_pkg.sv $(ECO_TB_DIR)/tce_tb.sv

# $(1) name, $(2) RTL sources, $(3) further defines
define eco_bench_runs
	@test -n "$(strip $(2))" || { echo "eco-bench-$(1): no sources, run make eco-rtl"; exit 1; }
	@rm -rf $(ECO_BENCH_RUNS_DIR)/$(1) && mkdir -p $(ECO_BENCH_RUNS_DIR)/$(1)
	@$(PYTHON) -c 'import json, sys; bench = json.load(open(sys.argv[1]))["bench"]; \
	  print("\n".join(f"+define+{name}={value}" for name, value in bench["defines"].items()))' \
	  $(ECO_BENCH_DESIGN) > $(ECO_BENCH_RUNS_DIR)/$(1)/defines.txt
	@$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	  $(ECO_BENCH_DESIGN) > $(ECO_BENCH_RUNS_DIR)/$(1)/runs.txt
	@test -s $(ECO_BENCH_RUNS_DIR)/$(1)/runs.txt
	@failed=0; index=0; \
	while read -r plusargs; do \
	  index=$$((index + 1)); log=$(ECO_BENCH_RUNS_DIR)/$(1)/run$$index.log; start=$$(date +%s); status=0; \
	  timeout $(ECO_BENCH_TIMEOUT) $(ECO_BENCH_SIM) $$(cat $(ECO_BENCH_RUNS_DIR)/$(1)/defines.txt) $(3) \
	    $(ECO_BENCH_MODELS) $(2) $(ECO_BENCH_FILES) $$plusargs > $$log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then result=passed; \
	  else result="failed (exit $$status)"; failed=1; grep -h "BENCH FAIL\|ERROR" $$log | head -3; fi; \
	  echo "eco-bench-$(1): $$plusargs $$result, $$(( $$(date +%s) - start )) s, $$log"; \
	done < $(ECO_BENCH_RUNS_DIR)/$(1)/runs.txt; exit $$failed
endef

eco-bench-reference: eco-rtl eco-bench
	$(call eco_bench_runs,reference,$(ECO_REFERENCE_SOURCES),)

eco-bench-predecode: eco-rtl eco-bench
	$(call eco_bench_runs,predecode,$(ECO_SOURCES),+define+TCE_PREDECODE=1)
