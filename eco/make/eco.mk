# release 1.3 variant
ECO_DIR       ?= $(BUILD)/eco1
ECO_PATCH     ?= eco/rtl.patch
ECO_SYNTH_DIR  = $(ECO_DIR)/synth
ECO_RTL_KEY    = $(call hash_of,$(sort $(wildcard rtl/*)) $(ECO_PATCH) $(ECO_PREDECODE_PATCH),$(sort $(wildcard rtl/*)))

# release 1.4 variant: the release 1.3 variant rewritten in the form of the change, with the command
# compared at the latch edge; it is what the change is synthesized from and proved against, and the
# release 1.3 variant stays the functional reference
ECO_PREDECODE_PATCH ?= eco/predecode.patch
ECO_PREDECODE_DIR    = $(ECO_DIR)/predecode
ECO_REFERENCE_SOURCES = $(shell cat $(ECO_DIR)/rtl.f 2>/dev/null)
ECO_SOURCES    = $(shell cat $(ECO_PREDECODE_DIR)/rtl.f 2>/dev/null)

include tools/eco.mk

.PHONY: eco-rtl eco-synth eco-keys eco-proof eco-proof-fault eco-equivalence

# variant sources
# a hunk that lands with an offset or fuzz fails too, because the patch was written against
# this exact tree
# the stamp is dropped when the copy no longer matches what the last run wrote, so that an edit
# under build/ cannot reach synthesis or the proof
ECO_RTL_DIGEST = cat $(ECO_DIR)/rtl.f $$(cat $(ECO_DIR)/rtl.f) $(ECO_PREDECODE_DIR)/rtl.f \
  $$(cat $(ECO_PREDECODE_DIR)/rtl.f) 2>/dev/null | sha256sum

eco-rtl:
	@if [ "$$($(ECO_RTL_DIGEST))" != "$$(cat $(ECO_DIR)/stamps/rtl.copy 2>/dev/null)" ]; then \
	  rm -f $(ECO_DIR)/stamps/rtl; fi
	$(call run_stage,$(ECO_DIR)/stamps/rtl,$(ECO_RTL_KEY),\
	  rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/rtl.f && mkdir -p $(ECO_DIR) && cp -r rtl $(ECO_DIR)/rtl && \
	  patch -d $(ECO_DIR) -p1 --batch --fuzz=0 --no-backup-if-mismatch < $(ECO_PATCH) > $(ECO_DIR)/rtl_patch.log 2>&1 && \
	  ! grep -i "offset\|fuzz\|fail\|reject\|ignor" $(ECO_DIR)/rtl_patch.log && \
	  test -z "$$(find $(ECO_DIR)/rtl -name '*.rej' -o -name '*.orig')" && \
	  { ls $(ECO_DIR)/rtl/*.sv | LC_ALL=C sort | grep '_pkg\.sv$$'; \
	    ls $(ECO_DIR)/rtl/*.sv | LC_ALL=C sort | grep -v '_pkg\.sv$$'; } > $(ECO_DIR)/rtl.f && \
	  rm -rf $(ECO_PREDECODE_DIR) && mkdir -p $(ECO_PREDECODE_DIR) && cp -r $(ECO_DIR)/rtl $(ECO_PREDECODE_DIR)/rtl && \
	  patch -d $(ECO_PREDECODE_DIR) -p1 --batch --fuzz=0 --no-backup-if-mismatch < $(ECO_PREDECODE_PATCH) \
	    > $(ECO_DIR)/predecode_patch.log 2>&1 && \
	  ! grep -i "offset\|fuzz\|fail\|reject\|ignor" $(ECO_DIR)/predecode_patch.log && \
	  test -z "$$(find $(ECO_PREDECODE_DIR)/rtl -name '*.rej' -o -name '*.orig')" && \
	  sed 's|^$(ECO_DIR)/rtl/|$(ECO_PREDECODE_DIR)/rtl/|' $(ECO_DIR)/rtl.f > $(ECO_PREDECODE_DIR)/rtl.f && \
	  $(ECO_RTL_DIGEST) > $(ECO_DIR)/stamps/rtl.copy || \
	  { cat $(ECO_DIR)/rtl_patch.log $(ECO_DIR)/predecode_patch.log 2>/dev/null; \
	    echo "eco-rtl: $(ECO_PATCH) or $(ECO_PREDECODE_PATCH) does not apply cleanly"; exit 1; })
	@echo "eco-rtl: $$(grep -c . $(ECO_DIR)/rtl.f) sources in $(ECO_DIR)/rtl.f, \
	$$(diff -r rtl $(ECO_DIR)/rtl | grep -c '^[<>]') lines differ from rtl/"
	@echo "eco-rtl: $$(grep -c . $(ECO_PREDECODE_DIR)/rtl.f) sources in $(ECO_PREDECODE_DIR)/rtl.f, \
	$$(diff -r $(ECO_DIR)/rtl $(ECO_PREDECODE_DIR)/rtl | grep -c '^[<>]') lines differ from the release 1.3 variant"

# variant synthesis, with the base settings and its own folder and stamp
eco-synth: eco-rtl
	@test "$(abspath $(ECO_SYNTH_DIR))" != "$(abspath $(SYNTH_DIR))" || \
	  { echo "eco-synth: the variant would be written into $(SYNTH_DIR)"; exit 1; }
	@echo "eco-synth: base synthesis key $(SYNTH_KEY)"
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_SOURCES="$(ECO_SOURCES)"

# the base key and the variant key as the synthesis stage computes them
eco-keys:
	@test -f $(ECO_DIR)/rtl.f || { echo "eco-keys: no $(ECO_DIR)/rtl.f, run make eco-rtl"; exit 1; }
	@echo "base synthesis key    $(SYNTH_KEY)"
	@echo "variant synthesis key $$($(MAKE) -s --no-print-directory eco-print-key RTL_SOURCES="$(ECO_SOURCES)")"

.PHONY: eco-print-key
eco-print-key:
	@echo $(SYNTH_KEY)

# the variant against the base, both masked at the ID and REALM_FAULT reads
ECO_MASK    = eco/proof/mask.patch
ECO_PLANTED = eco/proof/planted.patch

eco-proof: eco-rtl
	$(call eco_proof_run,$(ECO_PROOF_ROOT)/pass,)

# passes only when every job of the proof reports a difference (exit 1), not a pass or no answer
eco-proof-fault: eco-rtl
	@status=0; $(MAKE) --no-print-directory eco-proof-planted || status=$$?; \
	failed=0; for job in $(ECO_PROOF_JOBS); do \
	  name=$${job%%:*}; \
	  if [ "$$(cat $(ECO_PROOF_ROOT)/fault/$$name.status 2>/dev/null)" != 1 ] || \
	    ! grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $(ECO_PROOF_ROOT)/fault/$$name.out; then failed=1; fi; \
	done; \
	if [ $$status -ne 0 ] && [ $$failed -eq 0 ]; then \
	  echo "eco-proof-fault: the planted change is found by every job, as expected"; \
	else echo "eco-proof-fault: the planted change was not found (exit $$status)"; exit 1; fi

.PHONY: eco-proof-planted
eco-proof-planted:
	$(call eco_proof_run,$(ECO_PROOF_ROOT)/fault,$(ECO_PLANTED))

# a changed layout against the variant (or, with ECO_RTL=base, the release 1.2) RTL
# ECO_SPARES lists the spare cells that the change uses, which stay in the netlist
ECO_RTL ?= variant

ifeq ($(ECO_RTL),base)
ECO_EQ_SOURCES = $(RTL_SOURCES)
ECO_EQ_HINTS   = $(SYNTH_DIR)/stages
else
ECO_EQ_SOURCES = $(ECO_SOURCES)
ECO_EQ_HINTS   = $(ECO_SYNTH_DIR)/stages
endif

eco-equivalence: $(if $(filter base,$(ECO_RTL)),,eco-synth)
	@case "$(ECO_RTL)" in base|variant) ;; *) echo "eco-equivalence: ECO_RTL is base or variant"; exit 1;; esac
	@test "$(origin EQ_LAYOUT)" = "command line" || { echo "eco-equivalence: name the layout, EQ_LAYOUT=<odb>"; exit 1; }
	@test -f "$(EQ_LAYOUT)" || { echo "eco-equivalence: no layout $(EQ_LAYOUT)"; exit 1; }
	@test -f "$(ECO_SPARES)" || { echo "eco-equivalence: no list of used spare cells, ECO_SPARES=<file>"; exit 1; }
	@test -d $(ECO_EQ_HINTS) || { echo "eco-equivalence: no synthesis stages in $(ECO_EQ_HINTS)"; exit 1; }
	@echo "eco-equivalence: $(EQ_LAYOUT) against the $(ECO_RTL) RTL, spare cells kept from $(ECO_SPARES)"
	@start=$$(date +%s); status=0; ( $(ECO_EQ_RUN) ) || status=$$?; \
	echo "eco-equivalence took $$(( $$(date +%s) - start )) s, exit $$status"; exit $$status
