# Murphi models of the ordering protocol (make model, outside CI)

MODEL_DIR := build/model
MODEL_NAMES := ord_messages ord_pipeline
MODEL_THREADS ?= 3
MODEL_SECONDS ?= 300

MODEL_SOURCES := $(MODEL_NAMES:%=$(MODEL_DIR)/%.c)
MODEL_VERIFIERS := $(MODEL_NAMES:%=$(MODEL_DIR)/%)
MODEL_LOGS := $(MODEL_NAMES:%=$(MODEL_DIR)/%.log)

.PHONY: model
model: $(MODEL_LOGS)

# A stopped run shows up as a stuttering deadlock.
$(MODEL_SOURCES): $(MODEL_DIR)/%.c: model/murphi/%.m
	mkdir -p $(MODEL_DIR)
	rumur --deadlock-detection stuttering --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_VERIFIERS): $(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_LOGS): $(MODEL_DIR)/%.log: $(MODEL_DIR)/%
	rm -f $@
	timeout $(MODEL_SECONDS) $< > $@.run 2>&1 || { grep -A 2 "error trace for\|violated" $@.run | head -n 4; tail -n 12 $@.run; echo "model $* failed or ran past $(MODEL_SECONDS) s"; exit 1; }
	grep -q "No error found" $@.run || { tail -n 12 $@.run; echo "model $* reported no clean result"; exit 1; }
	grep -A 2 "State Space Explored" $@.run
	mv $@.run $@
