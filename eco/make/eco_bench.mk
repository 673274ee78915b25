# variant testbench
ECO_DIR        ?= $(BUILD)/eco1
ECO_TB_PATCH   ?= eco/tb.patch eco/tb_tests.patch
ECO_TB_DIR      = $(ECO_DIR)/tb
ECO_TB_WORK     = $(ECO_DIR)/tb_work
ECO_TB_KEY      = $(call hash_of,$(sort $(wildcard tb/*)) $(ECO_TB_PATCH),$(sort $(wildcard tb/*)))

.PHONY: eco-bench

# The patches are applied in order to a copy in a work folder, which replaces the bench only once every
# hunk has landed where it was written, so a failed patch leaves no half-patched bench behind.
eco-bench:
	@if [ -f $(ECO_TB_DIR)/tce_tb.sv ] && [ "$$(cat $(ECO_DIR)/stamps/bench 2>/dev/null)" = "$(ECO_TB_KEY)" ]; then \
	  echo "eco-bench is current ($(ECO_TB_KEY))"; \
	else \
	  rm -f $(ECO_DIR)/stamps/bench && rm -rf $(ECO_TB_WORK) && mkdir -p $(ECO_TB_WORK) $(ECO_DIR)/stamps && \
	  cp -r tb $(ECO_TB_WORK)/tb && \
	  if ( for patch_file in $(ECO_TB_PATCH); do \
	         patch -d $(ECO_TB_WORK) -p1 --batch --fuzz=0 --no-backup-if-mismatch < $$patch_file || exit 1; \
	       done ) > $(ECO_DIR)/tb_patch.log 2>&1 \
	     && ! grep -i "offset\|fuzz\|fail\|reject\|ignor" $(ECO_DIR)/tb_patch.log \
	     && test -z "$$(find $(ECO_TB_WORK) -name '*.rej' -o -name '*.orig')"; then \
	    rm -rf $(ECO_TB_DIR) && mv $(ECO_TB_WORK)/tb $(ECO_TB_DIR) && rm -rf $(ECO_TB_WORK) && \
	    echo $(ECO_TB_KEY) > $(ECO_DIR)/stamps/bench && \
	    echo "eco-bench: $(ECO_TB_DIR) written, $$(diff -r tb $(ECO_TB_DIR) | grep -c '^[<>]') lines differ from tb/"; \
	  else \
	    cat $(ECO_DIR)/tb_patch.log; echo "eco-bench: $(ECO_TB_PATCH) does not apply cleanly to tb/"; exit 1; \
	  fi; \
	fi
