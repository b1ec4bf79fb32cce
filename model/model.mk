# Murphi protocol models

MODEL_SOURCE := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
RUMUR ?= rumur
MODEL_CC ?= cc

# Each checker is a model with some of its boolean constants set to true.
MODEL_CHECKS := slot_lifecycle bank_arbiter_base bank_arbiter_guard \
                bank_arbiter_guard_write
MODEL_FAILURES := slot_lifecycle_resident_only bank_arbiter_base_write \
                  bank_arbiter_guard_short

slot_lifecycle.source := slot_lifecycle
slot_lifecycle_resident_only.source := slot_lifecycle
slot_lifecycle_resident_only.constants := RESIDENT_ONLY
slot_lifecycle_resident_only.expect := loader writes a slot that the depth/stencil unit may access

bank_arbiter_base.source := bank_arbiter
bank_arbiter_guard.source := bank_arbiter
bank_arbiter_guard.constants := GUARD
bank_arbiter_guard_write.source := bank_arbiter
bank_arbiter_guard_write.constants := GUARD WRITE_EVERY_CYCLE
bank_arbiter_base_write.source := bank_arbiter
bank_arbiter_base_write.constants := WRITE_EVERY_CYCLE
bank_arbiter_base_write.expect := liveness property "loader writes a fill word" violated
bank_arbiter_guard_short.source := bank_arbiter
bank_arbiter_guard_short.constants := GUARD SHORT_HISTORY
bank_arbiter_guard_short.expect := ds_req_ready low in the wrong cycle

# Deadlock detection is off because a finished run has nothing left to do.
# Progress is checked by the liveness properties of each model instead.
define model_checker
$(MODEL_BUILD)/$(1).m: $(MODEL_SOURCE)/$($(1).source).m
	@echo "model: generating $(1)"
	@mkdir -p $(MODEL_BUILD)
	@cp $$< $$@.tmp
	@$(foreach c,$($(1).constants),sed -i 's/^  $(c): false;/  $(c): true;/' $$@.tmp && grep -q '^  $(c): true;' $$@.tmp && ) mv $$@.tmp $$@

$(MODEL_BUILD)/$(1): $(MODEL_BUILD)/$(1).m
	@echo "model: compiling $(1)"
	@$(RUMUR) --quiet --threads 1 --deadlock-detection off --output $$@.c $$<
	@$(MODEL_CC) -O2 -mcx16 -o $$@ $$@.c -lpthread
endef

$(foreach m,$(MODEL_CHECKS) $(MODEL_FAILURES),$(eval $(call model_checker,$(m))))

.PHONY: model model-failures

model: $(addprefix model-run-,$(MODEL_CHECKS))

model-failures: $(addprefix model-fail-,$(MODEL_FAILURES))

model-run-%: $(MODEL_BUILD)/%
	@echo "model: checking $*"
	@$< > $<.log 2>&1 || { cat $<.log; echo "model: $* FAILED"; exit 1; }
	@sed -n 's/^\s*\([0-9]* states,.*\)/model: $* passed, \1/p' $<.log

# Pass only when the checker reports exactly the expected violation, and
# keep its counterexample trace in the log.
model-fail-%: $(MODEL_BUILD)/%
	@echo "model: checking $* (expected to fail)"
	@if $< > $<.log 2>&1; then echo "model: $* passed, expected a failure"; exit 1; fi
	@grep -qF '$($*.expect)' $<.log || { cat $<.log; echo "model: $* failed for another reason"; exit 1; }
	@echo "model: $* failed as expected, trace in $<.log"
