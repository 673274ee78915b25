# second top-level bench: tag order and sustained rate
TOP_BENCH_DIR ?= $(BUILD)/top
TOP_BOUND      ?= 136
TOP_BOUND_HELD ?= 128
TOP_WINDOW     ?= 32000

.PHONY: top-order top-hit top-rate top-rate-bound

# $(1) log, $(2) plusargs
define top_bench
	@mkdir -p $(TOP_BENCH_DIR)
	@status=0; $(TOP_BENCH_SIM) $(2) > $(1) 2>&1 || status=$$?; \
	grep "^order\|^hit\|^rate\|^FIGURE\|^BENCH" $(1); \
	echo "exit $$status, log $(1)"; \
	[ $$status -eq 0 ] && tail -5 $(1) | grep -q "^BENCH PASS"
endef

top-order:
	$(call top_bench,$(TOP_BENCH_DIR)/order.log,+test=order)

top-hit:
	$(call top_bench,$(TOP_BENCH_DIR)/hit.log,+test=hit)

# every data read back within TOP_BOUND cycles of its acceptance; 136 cycles is listed as a miss
top-rate:
	$(call top_bench,$(TOP_BENCH_DIR)/rate_$(TOP_BOUND).log,+test=rate +bound=$(TOP_BOUND))

# the bound that the interface states, over a longer window
top-rate-bound:
	$(call top_bench,$(TOP_BENCH_DIR)/rate_$(TOP_BOUND_HELD)_long.log,+test=rate +bound=$(TOP_BOUND_HELD) +window=$(TOP_WINDOW))
