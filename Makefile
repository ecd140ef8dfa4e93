# Bowenite-TWA build
SHELL := /bin/bash
.DEFAULT_GOAL := all

SIGNOFF_CONFIG := signoff/twa_top.toml
THREADS ?= 8
export THREADS

include flow/flow.mk
include flow/views.mk
include flow/unit_size.mk

.PHONY: all ci check bench model signoff early four-state four-state-bad divider-phase divider-phase-bad \
  check-clocks check-clocks-bad scan-shift scan-shift-bad views own-checks

all: gds views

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

# Clock tree check at every corner: insertion delay, skew, crossing skew, SLVT
# share and outline. On a routed database, CHECK_SPEF can name a SPEF for each
# corner, as in CHECK_SPEF="slow s.spef fast f.spef typical t.spef".
CLOCK_ODB ?= $(FLOW_DIR)/4_cts.odb
check-clocks: $(CLOCK_ODB) $(FLOW_DIR)/platform.tcl
	set -o pipefail; mkdir -p build/check_clocks; \
	  $(STAGE_ENV) CHECK_ODB=$(CURDIR)/$< CHECK_SPEF="$(CHECK_SPEF)" $(OPENROAD) flow/check_clocks.tcl 2>&1 \
	  | tee build/check_clocks/check_clocks.log

# Show the clock check failing on a div2 tree delayed at its root
check-clocks-bad: $(FLOW_DIR)/4_cts.odb $(FLOW_DIR)/platform.tcl
	set -o pipefail; mkdir -p build/check_clocks; \
	  $(STAGE_ENV) $(OPENROAD) tests/cases/clock_tree_late_div2.tcl 2>&1 | tee build/check_clocks/late_div2_build.log
	@if $(STAGE_ENV) CHECK_ODB=$(CURDIR)/build/check_clocks/late_div2.odb \
	    CHECK_REPORTS=$(CURDIR)/build/check_clocks/late_div2 \
	    $(OPENROAD) flow/check_clocks.tcl > build/check_clocks/late_div2_check.log 2>&1; then \
	  echo "FAIL: the clock check passed a div2 tree delayed at its root"; exit 1; \
	fi; \
	grep "^FAIL" build/check_clocks/late_div2_check.log; \
	if grep -q "^FAIL insertion clk_div2" build/check_clocks/late_div2_check.log \
	    && grep -q "^FAIL crossing skew clk_core to clk_div2" build/check_clocks/late_div2_check.log; then \
	  echo "PASS: the clock check rejected the late div2 tree"; \
	else \
	  echo "FAIL: the clock check failed for another reason"; exit 1; \
	fi

# Shift a random pattern through every scan chain of the final netlist
scan-shift: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/platform.tcl
	bash tests/scan_shift/run.sh $(FLOW_DIR)/6_final.v

# Show the scan shift check failing on a netlist with two chain links swapped
scan-shift-bad: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/platform.tcl
	set -o pipefail; mkdir -p build/scan_shift; \
	  $(STAGE_ENV) SCAN_NETLIST=$(FLOW_DIR)/6_final.v SCAN_BAD_NETLIST=build/scan_shift/chain_swap.v \
	  $(OPENROAD) tests/cases/scan_chain_swap.tcl 2>&1 | tee build/scan_shift/chain_swap.log
	@if bash tests/scan_shift/run.sh build/scan_shift/chain_swap.v > build/scan_shift/chain_swap_run.log 2>&1; then \
	  echo "FAIL: the scan shift check passed a netlist with two chain links swapped"; exit 1; \
	fi; \
	grep -E "^chain [12]: .*(FAIL|wrong)" build/scan_shift/chain_swap_run.log; \
	if [ "$$(grep -c -E '^chain [12]: .*(FAIL starts at scan_in|bits wrong)' build/scan_shift/chain_swap_run.log)" -eq 4 ]; then \
	  echo "PASS: the scan shift check rejected the netlist with two chain links swapped"; \
	else \
	  echo "FAIL: the scan shift check failed for another reason"; exit 1; \
	fi

# The project's own checks on the final layout
FINAL_SPEF := $(FLOW_DIR)/6_final.spef
own-checks: $(FLOW_DIR)/6_final.odb
	$(MAKE) check-clocks CLOCK_ODB=$(FLOW_DIR)/6_final.odb \
	  CHECK_SPEF="slow $(CURDIR)/$(FINAL_SPEF) fast $(CURDIR)/$(FINAL_SPEF) typical $(CURDIR)/$(FINAL_SPEF)"
	$(MAKE) check-clocks-bad
	$(MAKE) scan-shift
	$(MAKE) scan-shift-bad
	$(MAKE) four-state
	$(MAKE) four-state-bad
	$(MAKE) divider-phase
	$(MAKE) divider-phase-bad

# Rebuild every result from the checkout to GDS and run the sign-off
# The own checks run first, each even when another fails, and the sign-off
# runs after them in any case. The target fails if any of them failed.
signoff: gds views
	status=0; \
	$(MAKE) -k own-checks || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) || status=1; \
	exit $$status
