# Bowenite-TWA build
SHELL := /bin/bash
.DEFAULT_GOAL := all

SIGNOFF_CONFIG := signoff/twa_top.toml
THREADS ?= 8
export THREADS

include flow/flow.mk

.PHONY: all ci check bench model signoff early lock-check

all: gds views

# Run the landing checks
ci: check

check:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/ci-function
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) early

early: build/flow/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early build/flow/3_place.odb

bench:
	signoff run $(SIGNOFF_CONFIG) --only design,bench --out build/signoff/bench

model:
	$(MAKE) -C model

signoff: gds
	signoff run $(SIGNOFF_CONFIG)
