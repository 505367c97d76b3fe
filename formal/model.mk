# Murphi models

MODEL_DIR ?= build/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
MODEL_CC ?= gcc
MODELS := ownership pipeline

# Both models stop in a state with no enabled rule only on a deadlock, since the
# ownership model has an idle rule in its final state and the pipeline model's
# clock always runs.
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuck --pack-state off

.PHONY: model $(addprefix model-,$(MODELS))

model: $(addprefix model-,$(MODELS))
	@echo "model: $(MODELS) passed"

$(MODEL_DIR):
	mkdir -p $@

# Generate and compile each verifier
$(MODEL_DIR)/%.c: formal/%.m | $(MODEL_DIR)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(addprefix $(MODEL_DIR)/,$(MODELS)): $(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# Run a verifier; an error, an unreached cover, a crash or a time-out fails the target
$(addprefix model-,$(MODELS)): model-%: $(MODEL_DIR)/%
	@echo "model: checking $*, at most $(MODEL_TIMEOUT) s"
	@status=0; timeout $(MODEL_TIMEOUT) $< > $(MODEL_DIR)/$*.log 2>&1 || status=$$?; \
	grep -E "states, .* rules fired|cover .* (hit|not hit)" $(MODEL_DIR)/$*.log | sed 's/^[[:space:]]*/model: /'; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$*.log; then \
		echo "model: $* FAILED (exit $$status), see $(MODEL_DIR)/$*.log"; exit 1; \
	fi; \
	echo "model: $* passed"
