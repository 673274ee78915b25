MODEL_MURPHI ?= model/murphi
MODEL_BUILD ?= $(or $(BUILD),build)/model
MODEL_THREADS ?= 2

# the lookup pipeline runs at two sizes: one slot with two tags in a word, and
# two slots with four IDs
MODEL_RUNS := tag_protocol lookup_pipeline lookup_pipeline_wide

.PHONY: model model-test model-tools

model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .ok,$(MODEL_RUNS)))

model-test:
	python3 model/test_model.py

$(MODEL_BUILD)/%.m: $(MODEL_MURPHI)/%.m
	mkdir -p $(@D)
	cp $< $@

# every constant that changes must be found, or the run is not the one named
$(MODEL_BUILD)/lookup_pipeline_wide.m: $(MODEL_MURPHI)/lookup_pipeline.m
	mkdir -p $(@D)
	sed -e 's/^  SLOTS: 1;$$/  SLOTS: 2;/' -e 's/^  IDS: 3;$$/  IDS: 4;/' -e 's/^  PARTS: 2;$$/  PARTS: 1;/' $< > $@.tmp
	test "$$(diff $< $@.tmp | grep -c '^>')" = 3
	mv $@.tmp $@

# the model checker comes from the distribution and is installed on first use
model-tools:
	command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur > /dev/null; }

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m | model-tools
	rumur --quiet --threads $(MODEL_THREADS) --pack-state off --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin

$(MODEL_BUILD)/%.ok: $(MODEL_BUILD)/%.bin
	rm -f $@
	@start=$$(date +%s); status=0; $< > $(MODEL_BUILD)/$*.log || status=$$?; \
	echo "$*: $$(grep -E 'states, .* rules fired' $(MODEL_BUILD)/$*.log | head -1 | sed 's/^[[:space:]]*//') wall $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ]; then sed -n '/error trace for the error/,+2p' $(MODEL_BUILD)/$*.log; echo "$*: failed, see $(MODEL_BUILD)/$*.log"; exit 1; fi
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	touch $@
