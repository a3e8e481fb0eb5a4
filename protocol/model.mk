# ============================================================================
# model.mk : Murphi protocol model checks
# ============================================================================

MODEL_DIR     ?= build/model
MODEL_THREADS ?= 4
MODEL_LIMIT   ?= 300
MODELS        := link alloc alloc-drain ring
RUMUR_FLAGS   := --threads $(MODEL_THREADS) --pack-state off

.PHONY: model $(addprefix model-,$(MODELS)) model-ring-old model-ring-dr30
.SECONDARY: $(addprefix $(MODEL_DIR)/,$(MODELS:=.c) alloc-drain.m ring-old.m ring-old.c ring-dr30.m ring-dr30.c)

model: $(addprefix model-,$(MODELS)) model-ring-old model-ring-dr30

# Rumur fixes its thread count when it writes the C, so it is given here
$(MODEL_DIR)/%.c: protocol/%.m
	mkdir -p $(MODEL_DIR)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	rumur $(RUMUR_FLAGS) --output $@ $<

# Every packet on output 0, small enough to prove that the buffer drains
$(MODEL_DIR)/alloc-drain.m: protocol/alloc.m
	mkdir -p $(MODEL_DIR)
	sed -e 's/^\(  CROSSING *:\) 1;/\1 0;/' -e 's/^\(  DRAIN *:\) 0;/\1 1;/' $< > $@
	grep -q '^  CROSSING *: 0;' $@
	grep -q '^  DRAIN *: 1;' $@

# The first bubble rule on the review's ring of eight, derived from ring.m
$(MODEL_DIR)/ring-old.m: protocol/ring.m
	mkdir -p $(MODEL_DIR)
	sed -e 's/^\(  SLOT_RULE *:\) 1;/\1 0;/' -e 's/^\(  NODES *:\) 4;/\1 8;/' $< > $@
	grep -q '^  SLOT_RULE *: 0;' $@
	grep -q '^  NODES *: 8;' $@

# Passed chunks return one credit each and the rest of the charge is lost
$(MODEL_DIR)/ring-dr30.m: protocol/ring.m
	mkdir -p $(MODEL_DIR)
	sed -e 's/^\(  PASS_REST *:\) 1;/\1 0;/' $< > $@
	grep -q '^  PASS_REST *: 0;' $@

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A time-out counts as a failure, as does any error that the verifier reports
$(addprefix model-,$(MODELS)): model-%: $(MODEL_DIR)/%
	timeout $(MODEL_LIMIT) ./$< > $(MODEL_DIR)/$*.log 2>&1 \
	  || { tail -n 40 $(MODEL_DIR)/$*.log; echo "model $*: FAIL"; exit 1; }
	grep -q "No error found" $(MODEL_DIR)/$*.log
	grep -A 2 "State Space Explored" $(MODEL_DIR)/$*.log | tail -n 1
	echo "model $*: PASS"

# Passes only when the verifier finds the deadlock that the first rule allows
model-ring-old: $(MODEL_DIR)/ring-old
	timeout $(MODEL_LIMIT) ./$< > $(MODEL_DIR)/ring-old.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 124 ] || ! grep -q 'invariant "some packet can move" failed' $(MODEL_DIR)/ring-old.log; then \
	    tail -n 40 $(MODEL_DIR)/ring-old.log; echo "model ring-old: FAIL, deadlock not found"; exit 1; \
	  fi
	sed -n '/^Rule/,/^End of the error trace/p' $(MODEL_DIR)/ring-old.log \
	  | grep -E '^Rule|^credit|^buffer\[[0-9]\]\.count'
	grep -A 2 "State Space Explored" $(MODEL_DIR)/ring-old.log | tail -n 1
	echo "model ring-old: PASS, deadlock found as expected"

# Passes only when the verifier finds the credits that DR-30 loses
model-ring-dr30: $(MODEL_DIR)/ring-dr30
	timeout $(MODEL_LIMIT) ./$< > $(MODEL_DIR)/ring-dr30.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 124 ] || ! grep -q 'invariant "escape credits balance" failed' $(MODEL_DIR)/ring-dr30.log; then \
	    tail -n 40 $(MODEL_DIR)/ring-dr30.log; echo "model ring-dr30: FAIL, lost credit not found"; exit 1; \
	  fi
	sed -n '/^Rule/,/^End of the error trace/p' $(MODEL_DIR)/ring-dr30.log \
	  | grep -E '^Rule|^credit|^departure\[[0-9]\]\.passed:true'
	grep -A 2 "State Space Explored" $(MODEL_DIR)/ring-dr30.log | tail -n 1
	echo "model ring-dr30: PASS, lost credit found as expected"
