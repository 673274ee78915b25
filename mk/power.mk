# registers by clock gate, from the final netlist and the power files of a sign-off run
.PHONY: register-power
register-power:
	@mkdir -p $(CHECK_DIR)
	$(PYTHON) scripts/register_power.py --netlist $(RESULTS)/6_final.v \
	  --activity $(SIGNOFF_OUT)/activity/activity.tcl --power $(SIGNOFF_OUT)/power/instances.tsv \
	  --out $(CHECK_DIR)/register_power.txt

# power of the workload's measured window, against the whole run of the last sign-off
POWER_WINDOW_CONFIG  ?= signoff/tce_window.toml
POWER_WINDOW_OUT     ?= $(CHECK_DIR)/power_window
POWER_WINDOW_THREADS  = 2
POWER_WHOLE_RUN      ?= $(SIGNOFF_OUT)

.PHONY: power-window power-groups
power-window:
	signoff run $(POWER_WINDOW_CONFIG) --only power -j $(POWER_WINDOW_THREADS) --out $(POWER_WINDOW_OUT)
	@$(MAKE) --no-print-directory power-groups

power-groups:
	$(PYTHON) scripts/power_groups.py --whole $(POWER_WHOLE_RUN) --window $(POWER_WINDOW_OUT) \
	  --out $(POWER_WINDOW_OUT)_groups.txt
