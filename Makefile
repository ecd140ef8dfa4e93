# Bowenite-TWA build
SHELL := /bin/bash
.DEFAULT_GOAL := all

SIGNOFF_CONFIG := signoff/twa_top.toml
THREADS ?= 8
export THREADS

include flow/flow.mk

.PHONY: all ci check bench model signoff early four-state four-state-bad divider-phase divider-phase-bad

all: place

# Run the landing checks
ci: check

check:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff/ci-function
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-bad
	$(MAKE) early
	$(MAKE) four-state
	$(MAKE) four-state-bad
	$(MAKE) divider-phase
	$(MAKE) divider-phase-bad

early: build/flow/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early build/flow/3_place.odb

bench:
	signoff run $(SIGNOFF_CONFIG) --only design,bench -j $(THREADS) --out build/signoff/bench

model:
	$(MAKE) -C model

# Run the top in Icarus and require every control output known after reset
four-state:
	bash tests/four_state/run.sh

# Show the four-state check failing when the divider is never synced
four-state-bad:
	@if bash tests/four_state/run.sh +skip_sync; then \
	  echo "FAIL: the four-state check passed with the divider left unknown"; exit 1; \
	else \
	  echo "PASS: the four-state check rejected the run with the divider left unknown"; \
	fi

# Check div2 and div4 in fixed phase to core after div_sync in every phase
divider-phase:
	bash tests/divider_phase/run.sh

# Show the divider check failing on a generator whose sync loads the wrong phase
divider-phase-bad:
	@if bash tests/divider_phase/run.sh tests/cases/clock_gen_sync_to_phase2.sv; then \
	  echo "FAIL: the divider check passed a generator that syncs to the wrong phase"; exit 1; \
	else \
	  echo "PASS: the divider check rejected a generator that syncs to the wrong phase"; \
	fi

# The full run needs the routed database, which the flow does not build yet
signoff: place
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS)
