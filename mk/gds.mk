# dates in the GDS headers
# KLayout stamps the time of writing into the library and every structure, so two builds of the same
# database gave two digests. The flow's merge cannot be told otherwise, so each hand-off GDS is
# written again after it with the dates left at zero.
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)

# $(1) GDS, $(2) target when not in place
gds_undate = $(GDS_PYTHON) scripts/gds_stamps.py rewrite $(1)$(if $(2), --output $(2))

GDS_HANDOFF     ?= $(RESULTS)/6_final.gds $(VIEWS_DIR)/tce.gds

.PHONY: check-gds-stamps gds-stamp-faults

check-gds-stamps:
	$(PYTHON) scripts/gds_stamps.py check $(GDS_HANDOFF)

# bad inputs, each a copy of the final GDS: a date in the library header, a date in the first
# structure header, and the stream cut in half
GDS_FAULTS = $(BUILD)/gds_faults
GDS_FAULT_SOURCE ?= $(RESULTS)/6_final.gds

gds-stamp-faults:
	@$(PYTHON) scripts/gds_stamps.py check $(GDS_FAULT_SOURCE) > /dev/null || \
	  { echo "gds-stamp-faults: $(GDS_FAULT_SOURCE) must pass before faults are planted in it"; exit 1; }
	rm -rf $(GDS_FAULTS) && mkdir -p $(GDS_FAULTS)

# the header record takes 6 bytes, so the library dates start at byte 10
	@cp $(GDS_FAULT_SOURCE) $(GDS_FAULTS)/library_dated.gds
	@printf '\x07\xea\x00\x0c' | dd of=$(GDS_FAULTS)/library_dated.gds bs=1 seek=10 conv=notrunc status=none
	@start=$$(grep -obUaP -m 1 '\x00\x1c\x05\x02' $(GDS_FAULT_SOURCE) | head -1 | cut -d: -f1); \
	test -n "$$start" || { echo "gds-stamp-faults: no structure header found in $(GDS_FAULT_SOURCE)"; exit 1; }; \
	cp $(GDS_FAULT_SOURCE) $(GDS_FAULTS)/structure_dated.gds && \
	printf '\x07\xea\x00\x0c' | dd of=$(GDS_FAULTS)/structure_dated.gds bs=1 seek=$$(( start + 4 )) conv=notrunc status=none
	@head -c $$(( $$(stat -c %s $(GDS_FAULT_SOURCE)) / 2 )) $(GDS_FAULT_SOURCE) > $(GDS_FAULTS)/truncated.gds

	@failed=0; for fault in library_dated:'library dated 2026-12-' structure_dated:'1 of [0-9]* structures dated' truncated:'cut short'; do \
	  name=$${fault%%:*}; expected=$${fault#*:}; status=0; \
	  $(PYTHON) scripts/gds_stamps.py check $(GDS_FAULTS)/$$name.gds > $(GDS_FAULTS)/$$name.log 2>&1 || status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "^FAIL .*$$expected" $(GDS_FAULTS)/$$name.log; then \
	    echo "gds-stamp-faults: $$name.gds fails, $$(sed 's/^FAIL  [^:]*: //' $(GDS_FAULTS)/$$name.log)"; \
	  else cat $(GDS_FAULTS)/$$name.log; echo "gds-stamp-faults: $$name.gds was not failed as expected (exit $$status)"; failed=1; fi; \
	done; exit $$failed
