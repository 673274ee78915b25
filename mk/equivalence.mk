# the RTL frozen since release 1.1, against which release 1.2 is proved
FROZEN_COMMIT = 2e691cd

include tools/gating.mk

.PHONY: equivalence-frozen equivalence-frozen-fault wrapper-proof wrapper-sources wrapper-contracts check-late-read

# whole design against the frozen RTL
equivalence-frozen:
	$(call eq_frozen_run,$(EQ_FROZEN_ROOT)/tree,rtl)

# the output register of the read return loads on every landing, also while the port is stalled,
# so the check has to end in a difference (exit 1), not in a pass or no answer
EQ_FAULT_RTL = $(EQ_FROZEN_ROOT)/fault_rtl

equivalence-frozen-fault:
	rm -rf $(EQ_FAULT_RTL) && cp -r rtl $(EQ_FAULT_RTL)
	sed -i 's/assign out_enable = load | ~rst_n;/assign out_enable = land | ~rst_n;/' $(EQ_FAULT_RTL)/tce_return.sv
	test "$$(diff rtl/tce_return.sv $(EQ_FAULT_RTL)/tce_return.sv | grep -c '^>')" = 1
	@status=0; $(MAKE) --no-print-directory eq-frozen-fault-run || status=$$?; \
	if grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $(EQ_FROZEN_ROOT)/fault/run.log; then \
	  echo "equivalence-frozen-fault: the planted change is found, as expected"; \
	else echo "equivalence-frozen-fault: the planted change was not found (exit $$status)"; exit 1; fi

.PHONY: eq-frozen-fault-run
eq-frozen-fault-run:
	$(call eq_frozen_run,$(EQ_FROZEN_ROOT)/fault,$(EQ_FAULT_RTL))

# each gated wrapper against its frozen self, and the gate enables of every instance
PROOF_DIR      = $(BUILD)/proof
PROOF_WRAPPERS = tce_sram_256x64 tce_sram_64x256 tce_sram_64x28 tce_rf_64x64
PROOF_PASS     = sram_256x64 sram_64x256 sram_64x28 rf_64x64
PROOF_FAIL     = bad_256x64
PROOF_JOBS     = 3

wrapper-sources:
	rm -rf $(PROOF_DIR)/frozen $(PROOF_DIR)/bad && mkdir -p $(PROOF_DIR)/frozen $(PROOF_DIR)/bad
	for wrapper in $(PROOF_WRAPPERS); do \
	  git show $(FROZEN_COMMIT):rtl/$$wrapper.sv | sed "s/^module $$wrapper (/module $${wrapper}_frozen (/" \
	    > $(PROOF_DIR)/frozen/$${wrapper}_frozen.sv || exit 1; \
	  grep -q "^module $${wrapper}_frozen (" $(PROOF_DIR)/frozen/$${wrapper}_frozen.sv || exit 1; \
	done
# a gate opened by the write enable alone, which reads meet closed
	sed 's/\.enable      (clock_enable)/.enable      (we)/' rtl/tce_sram_256x64.sv > $(PROOF_DIR)/bad/tce_sram_256x64.sv
	test "$$(diff rtl/tce_sram_256x64.sv $(PROOF_DIR)/bad/tce_sram_256x64.sv | grep -c '^>')" = 1

# every task's status file must hold the expected verdict; an error, a time-out or an unknown fails
wrapper-proof: wrapper-sources wrapper-contracts
	sby -f -j $(PROOF_JOBS) --prefix $(PROOF_DIR)/run tests/wrapper/wrappers.sby > $(PROOF_DIR)/sby.log 2>&1 || true
	@failed=0; \
	for task in $(PROOF_PASS) $(PROOF_FAIL); do \
	  verdict=$$(cut -d ' ' -f 1 $(PROOF_DIR)/run_$$task/status 2>/dev/null || echo MISSING); \
	  expected=PASS; case " $(PROOF_FAIL) " in *" $$task "*) expected=FAIL;; esac; \
	  printf 'wrapper-proof: %-12s %-8s expected %s\n' $$task $$verdict $$expected; \
	  [ "$$verdict" = "$$expected" ] || failed=1; \
	done; exit $$failed

CONTRACT_SOURCES = $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES) $(addprefix rtl/,$(addsuffix .sv,$(PROOF_WRAPPERS))),$(RTL_SOURCES))
CONTRACT_CELLS   = sim/cells/AO22x2_ASAP7_75t_L.v sim/cells/INVx2_ASAP7_75t_L.v tests/wrapper/contract_stubs.sv

# the pending table's write gate opened by reset alone, which accepts meet closed
wrapper-contracts:
	rm -rf $(PROOF_DIR)/contracts && mkdir -p $(PROOF_DIR)/contracts/bad
	CONTRACT_DIR=$(PROOF_DIR)/contracts CONTRACT_SOURCES="$(CONTRACT_SOURCES) $(CONTRACT_CELLS)" \
	  yosys -c tests/wrapper/contracts.tcl > $(PROOF_DIR)/contracts/yosys.log 2>&1 || \
	  { grep -h "contract\|ERROR" $(PROOF_DIR)/contracts/yosys.log; exit 1; }
	@grep -h "^contract: " $(PROOF_DIR)/contracts/yosys.log
	sed 's/(accept_possible | ~rst_n)/(~rst_n)/' rtl/tce_pending.sv > $(PROOF_DIR)/contracts/bad/tce_pending.sv
	test "$$(diff rtl/tce_pending.sv $(PROOF_DIR)/contracts/bad/tce_pending.sv | grep -c '^>')" = 1
	@if CONTRACT_DIR=$(PROOF_DIR)/contracts/bad \
	  CONTRACT_SOURCES="$(subst rtl/tce_pending.sv,$(PROOF_DIR)/contracts/bad/tce_pending.sv,$(CONTRACT_SOURCES)) $(CONTRACT_CELLS)" \
	  yosys -c tests/wrapper/contracts.tcl > $(PROOF_DIR)/contracts/bad/yosys.log 2>&1; then \
	  echo "wrapper-contracts: the bad pending table passed"; exit 1; fi
	@grep -q "^contract: fault" $(PROOF_DIR)/contracts/bad/yosys.log || \
	  { echo "wrapper-contracts: the bad pending table failed without a fault"; exit 1; }
	@grep -h "^contract: fault" $(PROOF_DIR)/contracts/bad/yosys.log

# a key read skipped when the realm repeats, which the bench's own checks pass and the read-data checker must stop
LATE_READ_DIR   = $(BUILD)/late_read
LATE_READ_PATCH = tests/late_read/key_reuse.patch
LATE_READ_TEST  = +test=random +seed=1 +period_ns=0.69
LATE_READ_SAYS  = key register takes key data outside the cycle after its read

check-late-read:
	rm -rf $(LATE_READ_DIR) && mkdir -p $(LATE_READ_DIR)/tests
	cp -r rtl sim tb $(LATE_READ_DIR)/ && cp -r tests/cases $(LATE_READ_DIR)/tests/
	patch -d $(LATE_READ_DIR) -p1 --fuzz=0 --no-backup-if-mismatch < $(LATE_READ_PATCH)
	@status=0; cd $(LATE_READ_DIR) && $(LATE_READ_SIM) $(LATE_READ_TEST) > late_read.log 2>&1 || status=$$?; \
	grep -m 1 "$(LATE_READ_SAYS)" late_read.log; \
	if [ $$status -ne 0 ] && grep -q "$(LATE_READ_SAYS)" late_read.log; then \
	  echo "check-late-read: the late use stops the bench (exit $$status), as expected"; \
	else echo "check-late-read: the late use was not flagged (exit $$status), see $(LATE_READ_DIR)/late_read.log"; exit 1; fi
