# metal-only change on the released layout
# the router moves neighbours and clock trunks on a routed database, so the changed nets are routed
# in a scratch session from the patched DEF in which every other net is held as special wiring, and
# only their new wiring is spliced back into the patched DEF
ECO_LAYOUT          ?= $(BUILD)/eco1/layout
ECO_PATCHED_DEF  ?= $(ECO_LAYOUT)/patched.def
ECO_CHANGED_NETS ?= $(ECO_LAYOUT)/changed_nets.txt
ECO_ROUTED_DEF   ?= $(ECO_LAYOUT)/scratch_routed.def
ECO_FINAL_DEF    ?= $(ECO_LAYOUT)/tce_eco1.def
ECO_GDS          ?= $(ECO_LAYOUT)/tce_eco1.gds
ECO_XOR_TABLE    ?= $(ECO_LAYOUT)/xor.txt
ECO_BASE_DEF     ?= $(RESULTS)/6_final.def
ECO_BASE_GDS     ?= $(RESULTS)/6_final.gds

# routing layers of the change, with the M1 pins reached by V1 from M2
ECO_MIN_LAYER ?= M2
ECO_MAX_LAYER ?= M4
ECO_XOR_ALLOW ?= V1,M2,V2,M3,V3,M4

# the clock's non-default spacing holds from its lowest routing layer up. Below it the release keeps
# only the default spacing to clock wires at their pins, and the splice asks no more of new wires.
ECO_RULES_FROM ?= M4

# the changed nets keep a track away from clock wires and from the nets of release 1.2's worst paths
# from M3 up, so that unchanged clock arrivals and worst paths hold their timing; on M2 the grown
# wires shut cell pins in (no access point for the router)
ECO_CLEAR_FROM    ?= M3
ECO_CLEAR_TRACKS  ?= 1
ECO_KEEP_OFF_NETS ?= eco/base_path_nets.txt

ECO_XOR_THREADS = 8
ECO_XOR_PYTHON ?= $(or $(PYTHON_EXE),python3)
ECO_LAYER_MAP   = $(PLATFORM_DIR)/KLayout/asap7.lyt

include tools/eco_route.mk

# the stock flow streams the DEF of its own results folder, so the final DEF is copied into the
# results folder of a variant of its own
ECO_STREAM_VARIANT = eco1
ECO_STREAM_WORK    = $(ECO_LAYOUT)/stream
ECO_STREAM_RESULTS = $(ECO_STREAM_WORK)/results/asap7/tce/$(ECO_STREAM_VARIANT)
ECO_STREAM_LOG     = $(ECO_STREAM_WORK)/logs/asap7/tce/$(ECO_STREAM_VARIANT)/6_1_merge.log
ECO_STREAM = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(abspath $(ECO_STREAM_WORK)) BUILD_DIR=$(abspath $(BUILD)) FLOW_VARIANT=$(ECO_STREAM_VARIANT)

ECO_FAULTS = $(ECO_LAYOUT)/faults

.PHONY: eco-route eco-gds eco-xor eco-stream-check eco-faults

eco-route: setup
	@test -f $(ECO_PATCHED_DEF) || { echo "eco-route: no patched DEF $(ECO_PATCHED_DEF)"; exit 1; }
	@test -f $(ECO_CHANGED_NETS) || { echo "eco-route: no list of changed nets $(ECO_CHANGED_NETS)"; exit 1; }
	@mkdir -p $(ECO_LAYOUT) $(dir $(ECO_ROUTED_DEF)) $(dir $(ECO_FINAL_DEF))
	@rm -f $(ECO_ROUTED_DEF) $(ECO_FINAL_DEF)
	@echo "eco-route: layers $(ECO_MIN_LAYER)-$(ECO_MAX_LAYER), $$(grep -c . $(ECO_CHANGED_NETS)) changed nets"
	@start=$$(date +%s); \
	ECO_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" ECO_PATCHED_DEF=$(ECO_PATCHED_DEF) \
	  ECO_CHANGED_NETS=$(ECO_CHANGED_NETS) ECO_MIN_LAYER=$(ECO_MIN_LAYER) ECO_MAX_LAYER=$(ECO_MAX_LAYER) \
	  ECO_RULES_FROM=$(ECO_RULES_FROM) ECO_CLEAR_FROM=$(ECO_CLEAR_FROM) ECO_CLEAR_TRACKS=$(ECO_CLEAR_TRACKS) ECO_KEEP_OFF_NETS=$(ECO_KEEP_OFF_NETS) \
	  ECO_GUIDE=$(ECO_LAYOUT)/eco_route.guide ECO_DRC_REPORT=$(ECO_LAYOUT)/eco_route_drc.rpt \
	  ECO_ROUTED_DEF=$(ECO_ROUTED_DEF) ECO_DETAILED_ROUTE_ARGS="$(ECO_DETAILED_ROUTE_ARGS)" \
	  $(ECO_ROUTE_RUN) > $(ECO_LAYOUT)/eco_route.log 2>&1; \
	status=$$?; \
	grep -h "^eco_route: \|^Error" $(ECO_LAYOUT)/eco_route.log; \
	echo "eco-route: scratch route took $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ] || [ ! -f $(ECO_ROUTED_DEF) ]; then \
	  echo "eco-route: the scratch route failed (exit $$status), see $(ECO_LAYOUT)/eco_route.log"; exit 1; fi
	$(PYTHON) scripts/eco_splice.py --patched $(ECO_PATCHED_DEF) --routed $(ECO_ROUTED_DEF) \
	  --nets $(ECO_CHANGED_NETS) --tech-lef $(TECH_LEF) --layers $(ECO_MIN_LAYER)-$(ECO_MAX_LAYER) \
	  --rules-from $(ECO_RULES_FROM) --output $(ECO_FINAL_DEF) --report $(ECO_LAYOUT)/eco_splice.txt
	@ECO_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" ECO_CHECK_DEF=$(ECO_FINAL_DEF) \
	  ECO_DRC_REPORT=$(ECO_LAYOUT)/eco_final_drc.rpt $(ECO_ROUTE_RUN) > $(ECO_LAYOUT)/eco_final_check.log 2>&1; \
	status=$$?; grep -h "^eco_route: \|^Error" $(ECO_LAYOUT)/eco_final_check.log; \
	if [ $$status -ne 0 ]; then echo "eco-route: the final DEF fails the router's check, see $(ECO_LAYOUT)/eco_final_check.log"; exit 1; fi

# a stream that loses vias or cells only warns, so any warning but the usual one on DEF units fails
eco-gds: setup
	@test -f $(ECO_FINAL_DEF) || { echo "eco-gds: no final DEF $(ECO_FINAL_DEF)"; exit 1; }
	rm -rf $(ECO_STREAM_WORK) && mkdir -p $(ECO_STREAM_RESULTS) $(dir $(ECO_STREAM_LOG)) $(dir $(ECO_GDS))
	cp $(ECO_FINAL_DEF) $(ECO_STREAM_RESULTS)/6_final.def
	@start=$$(date +%s); \
	$(ECO_STREAM) do-gds > $(ECO_LAYOUT)/eco_gds.log 2>&1 || \
	  { tail -5 $(ECO_LAYOUT)/eco_gds.log; echo "eco-gds: the stream failed, see $(ECO_LAYOUT)/eco_gds.log"; exit 1; }; \
	echo "eco-gds: stream took $$(( $$(date +%s) - start )) s"
	@if grep -v "DEF UNITS does not match reader DBU" $(ECO_STREAM_LOG) | grep -i "warning\|error" | grep -v "ignored. Matches GDS_ALLOW_EMPTY"; then \
	  echo "eco-gds: the stream log has warnings or errors, see $(ECO_STREAM_LOG)"; exit 1; fi
	$(call gds_undate,$(ECO_STREAM_RESULTS)/6_final.gds,$(ECO_GDS))
	@ls -l $(ECO_GDS)

eco-xor:
	@test -f $(ECO_GDS) || { echo "eco-xor: no GDS $(ECO_GDS)"; exit 1; }
	@test -f $(ECO_BASE_GDS) || { echo "eco-xor: no GDS $(ECO_BASE_GDS)"; exit 1; }
	$(ECO_XOR_PYTHON) scripts/gds_xor.py $(ECO_GDS) $(ECO_BASE_GDS) --layer-map $(ECO_LAYER_MAP) \
	  --threads $(ECO_XOR_THREADS) --allow=$(ECO_XOR_ALLOW) --table $(ECO_XOR_TABLE)

# the released DEF streamed this way must give the released GDS, layer for layer
eco-stream-check:
	$(MAKE) --no-print-directory eco-gds ECO_FINAL_DEF=$(ECO_BASE_DEF) ECO_GDS=$(ECO_LAYOUT)/base_restream.gds
	$(MAKE) --no-print-directory eco-xor ECO_GDS=$(ECO_LAYOUT)/base_restream.gds ECO_XOR_ALLOW= \
	  ECO_XOR_TABLE=$(ECO_LAYOUT)/base_restream_xor.txt

# bad inputs: a routed DEF without the first changed net, a truncated GDS, and the change against the
# released GDS with no layer allowed to differ
eco-faults:
	@test -f $(ECO_ROUTED_DEF) && test -f $(ECO_GDS) || { echo "eco-faults: run eco-route and eco-gds first"; exit 1; }
	rm -rf $(ECO_FAULTS) && mkdir -p $(ECO_FAULTS)
	@name=$$(grep -m 1 . $(ECO_CHANGED_NETS)); \
	awk -v prefix="    - $$name " '{ if (index($$0, prefix) == 1) $$0 = "    - absent_" substr($$0, 7); print }' \
	  $(ECO_ROUTED_DEF) > $(ECO_FAULTS)/routed_missing.def; \
	! cmp -s $(ECO_ROUTED_DEF) $(ECO_FAULTS)/routed_missing.def || \
	  { echo "eco-faults: $$name was not found in $(ECO_ROUTED_DEF)"; exit 1; }; \
	$(PYTHON) scripts/eco_splice.py --patched $(ECO_PATCHED_DEF) --routed $(ECO_FAULTS)/routed_missing.def \
	  --nets $(ECO_CHANGED_NETS) --tech-lef $(TECH_LEF) --layers $(ECO_MIN_LAYER)-$(ECO_MAX_LAYER) \
	  --output $(ECO_FAULTS)/final_missing.def > $(ECO_FAULTS)/splice.log; status=$$?; \
	if [ $$status -eq 1 ] && grep -qF "$$name: not in the routed DEF" $(ECO_FAULTS)/splice.log && \
	  [ ! -f $(ECO_FAULTS)/final_missing.def ]; then echo "eco-faults: the splice refuses the routed DEF without $$name"; \
	else cat $(ECO_FAULTS)/splice.log; echo "eco-faults: the splice took a routed DEF without $$name (exit $$status)"; exit 1; fi
	@head -c $$(( $$(stat -c %s $(ECO_GDS)) / 2 )) $(ECO_GDS) > $(ECO_FAULTS)/truncated.gds; \
	$(ECO_XOR_PYTHON) scripts/gds_xor.py $(ECO_FAULTS)/truncated.gds $(ECO_BASE_GDS) --layer-map $(ECO_LAYER_MAP) \
	  --threads $(ECO_XOR_THREADS) > $(ECO_FAULTS)/xor_truncated.log 2>&1; status=$$?; \
	if [ $$status -eq 2 ] && grep -q "cannot be read" $(ECO_FAULTS)/xor_truncated.log; then \
	  echo "eco-faults: the comparison refuses a truncated GDS"; \
	else cat $(ECO_FAULTS)/xor_truncated.log; echo "eco-faults: a truncated GDS was compared (exit $$status)"; exit 1; fi
	@$(ECO_XOR_PYTHON) scripts/gds_xor.py $(ECO_GDS) $(ECO_BASE_GDS) --layer-map $(ECO_LAYER_MAP) \
	  --threads $(ECO_XOR_THREADS) --allow= > $(ECO_FAULTS)/xor_none_allowed.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q "layers outside the empty list differ" $(ECO_FAULTS)/xor_none_allowed.log; then \
	  echo "eco-faults: the comparison fails the change where no layer may differ"; \
	else cat $(ECO_FAULTS)/xor_none_allowed.log; echo "eco-faults: the change passed with no layer allowed (exit $$status)"; exit 1; fi
