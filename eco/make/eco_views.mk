# changed layout
ECO1_DIR    ?= $(BUILD)/eco1
ECO1_LAYOUT ?= $(ECO1_DIR)/layout
ECO1_ODB    ?= $(ECO1_LAYOUT)/tce_eco1.odb
ECO1_DEF    ?= $(ECO1_LAYOUT)/tce_eco1.def
ECO1_GDS    ?= $(ECO1_LAYOUT)/tce_eco1.gds
ECO1_NET    ?= $(ECO1_LAYOUT)/tce_eco1.v
ECO1_USED   ?= $(ECO1_LAYOUT)/used_spares.txt

# the stage that writes the changed layout keeps its key in this stamp and names it in ECO1_LAYOUT_KEY
ECO1_STAMP  ?= $(ECO1_DIR)/stamps/layout
ECO1_KEY    ?= $(ECO1_LAYOUT_KEY)

ECO1_VIEWS_DIR  ?= $(ECO1_DIR)/views
ECO1_VIEWS_WORK ?= $(ECO1_DIR)/views_work

ECO1_VIEW_SETTINGS = VIEWS_ODB=$(ECO1_ODB) VIEWS_DEF=$(ECO1_DEF) VIEWS_GDS=$(ECO1_GDS) VIEWS_NET=$(ECO1_NET) \
  VIEWS_STAMP=$(ECO1_STAMP) VIEWS_KEY=$(ECO1_KEY) VIEWS_DIR=$(ECO1_VIEWS_DIR) VIEWS_WORK=$(ECO1_VIEWS_WORK)

.PHONY: eco-views eco-check-views eco-check-abstract eco-check-pins eco-check-spares

# without a key the stale-database test of the views would compare two empty strings
eco-views:
	@test -n "$(ECO1_KEY)" || { echo "eco-views: no stage key for $(ECO1_ODB), set ECO1_KEY"; exit 1; }
	@$(MAKE) --no-print-directory views $(ECO1_VIEW_SETTINGS)

eco-check-views:
	@$(MAKE) --no-print-directory check-views $(ECO1_VIEW_SETTINGS)

eco-check-abstract:
	@$(MAKE) --no-print-directory check-abstract $(ECO1_VIEW_SETTINGS)

# a chip that places the block by release 1.2's abstract must find the same pins in release 1.3's
# every PIN block is compared line by line, so names, directions, layers, shapes and their order all count.
# Numbers are compared to 0.1 nm rather than as written.
ECO1_BASE_LEF  ?= $(VIEWS_DIR)/tce.lef
ECO1_PINS_LEF  ?= $(ECO1_VIEWS_DIR)/tce.lef
ECO1_PINS_WORK ?= $(ECO1_VIEWS_WORK)/pins
pin_blocks = awk '/^  PIN /{on=1} on{for(i=1;i<=NF;i++) if($$i~/^-?[0-9]*[.]?[0-9]+$$/) $$i=sprintf("%.4f",$$i); print} /^  END /{on=0}'

eco-check-pins:
	@test -s $(ECO1_BASE_LEF) || { echo "FAIL  no release LEF $(ECO1_BASE_LEF), run make views"; exit 1; }
	@test -s $(ECO1_PINS_LEF) || { echo "FAIL  no LEF $(ECO1_PINS_LEF), run make eco-views"; exit 1; }
	@mkdir -p $(ECO1_PINS_WORK)
	$(pin_blocks) $(ECO1_BASE_LEF) > $(ECO1_PINS_WORK)/release.txt
	$(pin_blocks) $(ECO1_PINS_LEF) > $(ECO1_PINS_WORK)/changed.txt
	@pins=$$(grep -c '^  PIN ' $(ECO1_PINS_WORK)/release.txt); \
	if [ "$$pins" -eq 0 ]; then echo "FAIL  no PIN block read from $(ECO1_BASE_LEF)"; exit 1; fi; \
	if diff $(ECO1_PINS_WORK)/release.txt $(ECO1_PINS_WORK)/changed.txt > $(ECO1_PINS_WORK)/pins.diff; then \
	  echo "PASS  $$pins pins of $(ECO1_PINS_LEF) equal to those of $(ECO1_BASE_LEF)"; \
	else \
	  echo "FAIL  the pins of $(ECO1_PINS_LEF) differ from those of $(ECO1_BASE_LEF), $$(grep -c '^[<>]' $(ECO1_PINS_WORK)/pins.diff) lines:"; \
	  head -20 $(ECO1_PINS_WORK)/pins.diff; exit 1; \
	fi

# the placed layout of release 1.2 still names the groups
eco-check-spares:
	@test -f $(ECO1_USED) || { echo "eco-check-spares: no list of spares in use $(ECO1_USED)"; exit 1; }
	@$(MAKE) --no-print-directory check-spares SPARES_DEF=$(ECO1_DEF) USED_SPARES=$(ECO1_USED) CHECK_DIR=$(ECO1_DIR)/so

# the hand-off views of the change must repeat the committed manifest in a clean rebuild; the commit line
# differs by design
ECO1_MANIFEST ?= eco/views_manifest.txt

.PHONY: eco-check-manifest
eco-check-manifest:
	@test -s $(ECO1_VIEWS_DIR)/manifest.txt || { echo "FAIL  no manifest in $(ECO1_VIEWS_DIR), run make eco-views"; exit 1; }
	@test -s $(ECO1_MANIFEST) || { echo "FAIL  no committed manifest $(ECO1_MANIFEST)"; exit 1; }
	@grep -v '^# commit \|^# written ' $(ECO1_MANIFEST) > $(ECO1_VIEWS_WORK)/manifest.expected
	@grep -v '^# commit ' $(ECO1_VIEWS_DIR)/manifest.txt > $(ECO1_VIEWS_WORK)/manifest.found
	@if diff $(ECO1_VIEWS_WORK)/manifest.expected $(ECO1_VIEWS_WORK)/manifest.found; then \
	  echo "PASS  $$(grep -vc '^#' $(ECO1_VIEWS_WORK)/manifest.found) views and the database digest equal to $(ECO1_MANIFEST)"; \
	else echo "FAIL  the views of $(ECO1_VIEWS_DIR) differ from $(ECO1_MANIFEST)"; exit 1; fi

# the timing models of the change against those of release 1.2, table by table; a table in one model
# only fails, a difference is printed
.PHONY: eco-compare-views
eco-compare-views:
	@for model in $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call view_model,$(mode),$(corner)))); do \
	  $(PYTHON) scripts/compare_liberty.py $(VIEWS_DIR)/$$model.lib $(ECO1_VIEWS_DIR)/$$model.lib || exit 1; \
	done
