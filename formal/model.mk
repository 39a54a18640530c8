RUMUR ?= rumur
MODEL_CC ?= cc

MODEL_DIR := build/model
MODEL_THREADS := 2
MODEL_TIME_LIMIT := 300
MODEL_RUMUR_FLAGS := --deadlock-detection stuck --pack-state off --threads $(MODEL_THREADS)
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODELS := merge_messages merge_pipeline

.PHONY: model $(addprefix model-,$(MODELS))
.SECONDARY: $(MODELS:%=$(MODEL_DIR)/%.c)

model: $(addprefix model-,$(MODELS))

$(MODEL_DIR)/%.c: formal/%.m
	mkdir -p $(MODEL_DIR)
	$(RUMUR) $(MODEL_RUMUR_FLAGS) --output $@ $<

$(MODEL_DIR)/%.check: $(MODEL_DIR)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# a run fails on any error, on a time-out and on a log without the verifier's pass line
$(addprefix model-,$(MODELS)): model-%: $(MODEL_DIR)/%.check
	@status=0; \
	start=$$(date +%s); \
	timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_DIR)/$*.log 2>&1 || status=$$?; \
	end=$$(date +%s); \
	echo "$*: $$(grep -E 'states, .* rules fired' $(MODEL_DIR)/$*.log | tail -n 1 | sed 's/^[[:space:]]*//; s/\.$$//'), $$((end - start)) s wall"; \
	if [ $$status -eq 124 ]; then echo "$*: stopped at the time limit of $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$*.log; then \
	  grep -A 2 -E 'failed|deadlock|error' $(MODEL_DIR)/$*.log | head -n 20; \
	  echo "$*: FAILED, trace in $(MODEL_DIR)/$*.log"; exit 1; \
	fi; \
	echo "$*: no error found"
