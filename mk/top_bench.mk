# second top-level bench: tag order and sustained rate
TOP_BENCH_DIR ?= $(BUILD)/top
TOP_RETURN    ?= 135
TOP_BOUND     ?= 125
TOP_WINDOW    ?= 32000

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

# data reads answered TOP_RETURN cycles after their request, which puts the second beat up to
# 146 cycles after the read's acceptance
top-rate:
	$(call top_bench,$(TOP_BENCH_DIR)/rate_$(TOP_RETURN).log,+test=rate +return=$(TOP_RETURN))

# the return time up to which the interface states the rate, over a longer window, since 8,000
# cycles read 2.000 and 2.001 in turn there
top-rate-bound:
	$(call top_bench,$(TOP_BENCH_DIR)/rate_$(TOP_BOUND).log,+test=rate +return=$(TOP_BOUND) +window=$(TOP_WINDOW))
