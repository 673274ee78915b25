# unit benches of the clusters, in the simulator
SIM_TOOL     ?= poppy
SIM_THREADS   = 2
UNIT_BENCHES  = cache_tb:cache tweak_tb:tweak return_tb:return_tb regs_tb:regs_tb

.PHONY: unit
unit:
	@mkdir -p $(BUILD)/unit; failed=0; \
	for bench in $(UNIT_BENCHES); do \
	  top=$${bench%%:*}; list=$${bench##*:}; \
	  $(SIM_TOOL) sim --threads $(SIM_THREADS) -f tests/unit/$$list.f --top $$top --seed 1 > $(BUILD)/unit/$$top.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && tail -5 $(BUILD)/unit/$$top.log | grep -q "BENCH PASS\| 0 failed"; then \
	    echo "$$top passed"; \
	  else \
	    echo "$$top failed (exit $$status), see $(BUILD)/unit/$$top.log"; failed=1; \
	  fi; \
	done; exit $$failed

# gate-level simulation
GATE_SIM_THREADS = 3
GATE_SIM_ARGS    = sim -nospecify --threads $(GATE_SIM_THREADS) --seed 1
GATE_SIM_TOP     = --top

# the variant bench, one run a call
ECO_BENCH_SIM = $(SIM_TOOL) sim --threads $(SIM_THREADS) --timescale 1ns/1ps --top tce_tb --seed 1

# the second top-level bench, one run a call
TOP_BENCH_SIM = $(SIM_TOOL) sim --threads $(SIM_THREADS) --timescale 1ns/1ps -f tests/top/top.f --top tce_top_tb --seed 1
