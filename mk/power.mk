# registers by clock gate, from the final netlist and the power files of a sign-off run
.PHONY: register-power
register-power:
	@mkdir -p $(CHECK_DIR)
	$(PYTHON) scripts/register_power.py --netlist $(RESULTS)/6_final.v \
	  --activity $(SIGNOFF_OUT)/activity/activity.tcl --power $(SIGNOFF_OUT)/power/instances.tsv \
	  --out $(CHECK_DIR)/register_power.txt
