RUMUR   ?= rumur
CC      ?= cc
BUILD   ?= ../build/model
THREADS ?= 2
LIMIT   ?= 300

MODELS := ordering pipeline

# The message model ends every run in an idle state, so a state with no rule left is a
# deadlock. The pipeline model is clocked and never stops, so it relies on its liveness
# property alone.
ordering_DEADLOCK := stuck
pipeline_DEADLOCK := off

.PHONY: all $(MODELS) clean
.SECONDARY:

all: $(MODELS)

$(MODELS): %: $(BUILD)/%
	@echo "model $@: running (limit $(LIMIT) s)"
	@timeout $(LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 124 ]; then echo "model $@: FAIL, over $(LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$@.log; then \
	  grep -A 60 "error trace" $(BUILD)/$@.log | head -80; \
	  echo "model $@: FAIL, see $(BUILD)/$@.log"; exit 1; \
	fi; \
	grep -A 2 "State Space Explored" $(BUILD)/$@.log | tail -1 | sed "s/^[[:space:]]*/model $@: PASS, /"

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --quiet --deadlock-detection $($*_DEADLOCK) --threads $(THREADS) --output $@ $<

$(BUILD):
	mkdir -p $@

clean:
	rm -f $(MODELS:%=$(BUILD)/%) $(MODELS:%=$(BUILD)/%.c) $(MODELS:%=$(BUILD)/%.log)
