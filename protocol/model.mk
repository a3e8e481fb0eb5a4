# ============================================================================
# model.mk : Murphi protocol model checks
# ============================================================================

MODEL_DIR     ?= build/model
MODEL_THREADS ?= 4
MODEL_LIMIT   ?= 300
MODELS        := link alloc alloc-drain ring
RUMUR_FLAGS   := --threads $(MODEL_THREADS) --pack-state off

.PHONY: model $(addprefix model-,$(MODELS)) model-alloc-three model-ring-old model-ring-dr30
.SECONDARY: $(addprefix $(MODEL_DIR)/,$(MODELS:=.c) alloc-drain.m alloc-three.m alloc-three.c ring-old.m ring-old.c ring-dr30.m ring-dr30.c)

model: $(addprefix model-,$(MODELS)) model-alloc-three model-ring-old model-ring-dr30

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

# A spare list of three entries, one short of the bound
$(MODEL_DIR)/alloc-three.m: protocol/alloc.m
	mkdir -p $(MODEL_DIR)
	sed -e 's/^\(  SPARE_SLOTS *:\) 4;/\1 3;/' $< > $@
	grep -q '^  SPARE_SLOTS *: 3;' $@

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

# A model variant that passes only when the verifier reports the failure
# that the variant is meant to show. Arguments: variant, failure message,
# trace lines to print, what was found.
define expect_failure
model-$(1): $$(MODEL_DIR)/$(1)
	timeout $$(MODEL_LIMIT) ./$$< > $$(MODEL_DIR)/$(1).log 2>&1; \
	  status=$$$$?; \
	  if [ $$$$status -eq 124 ] || ! grep -qE '$(2)' $$(MODEL_DIR)/$(1).log; then \
	    tail -n 40 $$(MODEL_DIR)/$(1).log; echo "model $(1): FAIL, $(4) not found"; exit 1; \
	  fi
	sed -n '/^Rule/,/^End of the error trace/p' $$(MODEL_DIR)/$(1).log \
	  | grep -E '$(3)'
	grep -A 2 "State Space Explored" $$(MODEL_DIR)/$(1).log | tail -n 1
	echo "model $(1): PASS, $(4) found as expected"
endef

# The overflow of a three-entry list, the deadlock that the first rule
# allows, and the credits that DR-30 loses
$(eval $(call expect_failure,alloc-three,Assertion failed: .*: spare list overflow,^Rule|^spares\[[0-9]\]|^reader\[[0-9]\]\.freed,spare list overflow))
$(eval $(call expect_failure,ring-old,invariant "some packet can move" failed,^Rule|^credit|^buffer\[[0-9]\]\.count,deadlock))
$(eval $(call expect_failure,ring-dr30,invariant "escape credits balance" failed,^Rule|^credit|^departure\[[0-9]\]\.passed:true,lost credit))
