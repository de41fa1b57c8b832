# Protocol models

MODEL_DIR ?= model
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_NAMES := srlu_messages srlu_pipeline

RUMUR ?= rumur
MODEL_CC ?= gcc
MODEL_CFLAGS ?= -std=c11 -O2 -mcx16

.PHONY: model
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

# Translate each model to C
$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	@echo "model: translating $<"
	$(RUMUR) --deadlock-detection stuck --threads $(MODEL_THREADS) --output $@ $<

# Compile the checker
$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	@echo "model: compiling $@"
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# Run it and keep the summary
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%
	@echo "model: checking $*"
	@timeout 300 $< --color=off > $@.run 2>&1 ; status=$$? ; \
	grep -v -e "further liveness constraints" -e "states explored in" $@.run | tail -n 12 ; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $@.run ; then \
	  echo "model: $* FAILED (exit $$status, full output in $@.run)" ; exit 1 ; fi
	@mv $@.run $@
	@echo "model: $* passed"
