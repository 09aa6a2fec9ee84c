MODEL_DIR := build/model
MODEL_THREADS := 2
MODEL_NAMES := refcount refcount_zero table_pipeline table_pipeline_one_way

.PHONY: model model-test

model: $(foreach name,$(MODEL_NAMES),$(MODEL_DIR)/$(name).log)

model-test:
	python3 -m pytest model -q

# zero writes need the smaller size, and eviction cannot happen there
$(MODEL_DIR)/refcount_zero.m: formal/refcount.m
	mkdir -p $(MODEL_DIR)
	sed -e 's/^  LPAS: 3;/  LPAS: 2;/' -e 's/^  LINES: 4;/  LINES: 3;/' \
	    -e 's/^  ZERO_WRITES: false;/  ZERO_WRITES: true;/' \
	    -e '/^cover "eviction while a verify is pending"/,+1d' $< > $@

# three sets fit the time limit only with one way
$(MODEL_DIR)/table_pipeline_one_way.m: formal/table_pipeline.m
	mkdir -p $(MODEL_DIR)
	sed -e 's/^  WAYS: 2;/  WAYS: 1;/' -e 's/^  SETS: 2;/  SETS: 3;/' \
	    -e '/^cover "several dirty ways after a forwarded run"/,+1d' \
	    -e '/^cover "victim register with several dirty ways"/,+1d' $< > $@

$(MODEL_DIR)/refcount.c $(MODEL_DIR)/table_pipeline.c: $(MODEL_DIR)/%.c: formal/%.m
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/refcount_zero.c $(MODEL_DIR)/table_pipeline_one_way.c: $(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(foreach name,$(MODEL_NAMES),$(MODEL_DIR)/$(name)): $(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# the log is written under another name first, so a failed or timed-out run leaves no target
$(foreach name,$(MODEL_NAMES),$(MODEL_DIR)/$(name).log): $(MODEL_DIR)/%.log: $(MODEL_DIR)/%
	timeout 600 $< > $@.run 2>&1; status=$$?; \
	grep -v 'states explored' $@.run | tail -n 20; \
	if [ $$status -ne 0 ]; then echo "model $* failed (status $$status)"; exit 1; fi
	mv $@.run $@
