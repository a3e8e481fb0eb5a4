# ============================================================================
# model.mk : Murphi protocol model checks
# ============================================================================

MODEL_DIR     ?= build/model
MODEL_THREADS ?= 2
MODEL_LIMIT   ?= 300
MODELS        := link alloc

.PHONY: model $(addprefix model-,$(MODELS))
.SECONDARY: $(addprefix $(MODEL_DIR)/,$(MODELS:=.c))

model: $(addprefix model-,$(MODELS))

# Rumur fixes its thread count when it writes the C, so it is given here
$(MODEL_DIR)/%.c: protocol/%.m
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A time-out counts as a failure, as does any error that the verifier reports
$(addprefix model-,$(MODELS)): model-%: $(MODEL_DIR)/%
	timeout $(MODEL_LIMIT) ./$< > $(MODEL_DIR)/$*.log 2>&1 \
	  || { tail -n 40 $(MODEL_DIR)/$*.log; echo "model $*: FAIL"; exit 1; }
	grep -q "No error found" $(MODEL_DIR)/$*.log
	grep -A 2 "State Space Explored" $(MODEL_DIR)/$*.log | tail -n 1
	echo "model $*: PASS"
