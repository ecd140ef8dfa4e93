# Bowenite-TWA build
SHELL := /bin/bash
.DEFAULT_GOAL := all

SIGNOFF_CONFIG := signoff/twa_top.toml
THREADS ?= 8
export THREADS

include flow/flow.mk

.PHONY: all ci check bench model signoff early

all: place

# Run the landing checks
ci: check

check:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(THREADS) --out build/signoff/ci-function
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-bad
	$(MAKE) early

early: build/flow/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early build/flow/3_place.odb

bench:
	signoff run $(SIGNOFF_CONFIG) --only design,bench -j $(THREADS) --out build/signoff/bench

model:
	$(MAKE) -C model

# The full run needs the routed database, which the flow does not build yet
signoff: place
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS)
