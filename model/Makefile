# Protocol and pipeline models

SHELL := /bin/bash
RUMUR ?= rumur
CC ?= cc
BUILD ?= ../build/model
LIMIT ?= 300

MODELS := tape_protocol engine_pipeline

.PHONY: all $(MODELS)
.SECONDARY:

all: $(MODELS)

# Generate and compile each verifier
$(BUILD)/%.c: %.m
	@mkdir -p $(BUILD)
	$(RUMUR) --deadlock-detection stuck --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# Run each model under a time limit, so that a model that does not finish fails
$(MODELS): %: $(BUILD)/%
	@echo "model $@: checking, limit $(LIMIT) s"
	@set -o pipefail; timeout $(LIMIT) $(BUILD)/$@ | tee $(BUILD)/$@.log \
	  || { echo "model $@: FAILED or did not finish"; exit 1; }
	@grep -q "No error found" $(BUILD)/$@.log \
	  || { echo "model $@: FAILED"; exit 1; }
	@echo "model $@: passed"
