# Bowenite-TWA build
SHELL := /bin/bash
.DEFAULT_GOAL := all

SIGNOFF_CONFIG := signoff/twa_top.toml
THREADS ?= 8
export THREADS

include flow/flow.mk
include flow/views.mk
include flow/unit_size.mk
include flow/census.mk

.PHONY: all ci check ci-function ci-flow ci-four-state ci-divider-phase bench model signoff early \
  four-state four-state-bad divider-phase divider-phase-bad check-clocks check-clocks-bad check-clocks-bad-late \
  check-clocks-bad-exceptions scan-shift scan-shift-bad views own-checks ci-fc-tx fc-tx-checks fc-tx-checks-bad \
  signoff-run own-checks-views figure layout-reports paths congestion-figure

all: gds views

# Run the landing checks
# Five parts run side by side, with threads that add up to about the
# machine's 15 cores: the sign-off's function checks (5 jobs), the flow to
# global placement and the checks on that database (8 threads), the
# four-state and divider simulations (one core each) and the fc_tx handshake
# check (2 threads). Each part writes a log of its own in
# build/check and prints the end of it when it fails. The target fails when
# any part fails, once all of them have finished.
CHECK_LOGS := build/check
CHECK_PARTS := ci-function ci-flow ci-four-state ci-divider-phase ci-fc-tx
CHECK_SIGNOFF_JOBS ?= 5
CHECK_FLOW_THREADS ?= 8
CHECK_FUNCTION_GROUPS := lock,design,bench,mutants,coverage

ci: check

check:
	@rm -rf $(CHECK_LOGS); mkdir -p $(CHECK_LOGS)
	@status=0; \
	$(MAKE) --no-print-directory -k -j $(words $(CHECK_PARTS)) $(CHECK_PARTS) || status=1; \
	$(if $(CHECK_DRY_RUN),exit $$status;) \
	echo "== landing checks"; \
	for part in $(CHECK_PARTS); do \
	  if [ -f $(CHECK_LOGS)/$$part.passed ]; then \
	    echo "PASS $$part"; \
	  else \
	    echo "FAIL $$part, log in $(CHECK_LOGS)/$$part.log"; status=1; \
	  fi; \
	done; \
	exit $$status

# Run one part with its output in its own log
# The part's steps are joined by &&, so the first failing step ends the part
# with its exit status. A comma in the steps must come from a variable, since
# call would split the steps there.
define run_part
@echo "== $@: started, log in $(CHECK_LOGS)/$@.log"
@if { $(1); } > $(CHECK_LOGS)/$@.log 2>&1; then \
  touch $(CHECK_LOGS)/$@.passed; echo "== $@: passed"; \
else \
  echo "== $@: failed, the end of $(CHECK_LOGS)/$@.log follows"; tail -n 60 $(CHECK_LOGS)/$@.log; exit 1; \
fi
endef

# Print the parts' commands instead in a dry run (make -n check)
# Make runs every line that calls $(MAKE) even then, so these lines would
# otherwise send the sub-makes' listing to logs that were never created.
CHECK_DRY_RUN := $(findstring n,$(firstword -$(MAKEFLAGS)))
ifneq ($(CHECK_DRY_RUN),)
run_part = $(1)
endif

ci-function:
	$(call run_part,signoff run $(SIGNOFF_CONFIG) --only $(CHECK_FUNCTION_GROUPS) -j $(CHECK_SIGNOFF_JOBS) \
	  --out build/signoff/ci-function)

# The checks on the placed design share one make, so that the flow's input
# stamps are written by one process, and -O keeps each one's output together.
# The early sign-off reads the scan stage's database, which has the taps,
# chains and a first placement, and so runs beside the global placement.
ci-flow:
	$(call run_part,$(MAKE) --no-print-directory $(FLOW_DIR)/2_5_scan.odb THREADS=$(CHECK_FLOW_THREADS) \
	  && $(MAKE) --no-print-directory -j 3 -O check-floorplan check-floorplan-bad early \
	  THREADS=$(CHECK_FLOW_THREADS) PLACED_ODB=3_1_gplace.odb EARLY_ODB=2_5_scan.odb)

ci-four-state:
	$(call run_part,$(MAKE) --no-print-directory four-state && $(MAKE) --no-print-directory four-state-bad)

ci-divider-phase:
	$(call run_part,$(MAKE) --no-print-directory divider-phase && $(MAKE) --no-print-directory divider-phase-bad)

ci-fc-tx:
	$(call run_part,$(MAKE) --no-print-directory fc-tx-checks THREADS=2 \
	  && $(MAKE) --no-print-directory fc-tx-checks-bad THREADS=2)

# Run the bench with the fc_tx handshake assertion bound in
# The sign-off's bench may not reach inside the design, so this build of the
# bench holds the invariant that mutant 23's argument rests on.
fc-tx-checks:
	FC_TX_CHECKS_OUT=build/fc_tx_checks bash tb/fc_tx_checks.sh

# Show the assertion firing on an fc_tx whose west source drops after an eof
fc-tx-checks-bad:
	@if FC_TX_CHECKS_OUT=build/fc_tx_checks_bad bash tb/fc_tx_checks.sh tests/cases/fc_tx_eof_drop/twa_fc_tx.sv \
	    > build/fc_tx_checks_bad.log 2>&1; then \
	  echo "FAIL: the fc_tx checks passed an fc_tx that drops after an eof"; exit 1; \
	fi; \
	if grep -q "fc_tx ready with no valid beat while the held beat is an eof" build/fc_tx_checks_bad/*.log; then \
	  echo "PASS: the fc_tx assertion fired on the fc_tx that drops after an eof"; \
	else \
	  echo "FAIL: the fc_tx checks failed for another reason"; exit 1; \
	fi

EARLY_ODB ?= 3_place.odb
early: $(FLOW_DIR)/$(EARLY_ODB)
	signoff run $(SIGNOFF_CONFIG) --early $<

bench:
	signoff run $(SIGNOFF_CONFIG) --only design,bench -j $(THREADS) --out build/signoff/bench

model:
	$(MAKE) -C model

# Run the top in Icarus and require every control output known after reset
four-state:
	bash tests/four_state/run.sh

# Show the four-state check failing when the divider is never synced
four-state-bad:
	@if FOUR_STATE_OUT=build/four_state_bad bash tests/four_state/run.sh +skip_sync; then \
	  echo "FAIL: the four-state check passed with the divider left unknown"; exit 1; \
	else \
	  echo "PASS: the four-state check rejected the run with the divider left unknown"; \
	fi

# Check div2 and div4 in fixed phase to core after div_sync in every phase
divider-phase:
	bash tests/divider_phase/run.sh

# Show the divider check failing on a generator whose sync loads the wrong phase
divider-phase-bad:
	@if DIVIDER_PHASE_OUT=build/divider_phase_bad bash tests/divider_phase/run.sh tests/cases/clock_gen_sync_to_phase2.sv; then \
	  echo "FAIL: the divider check passed a generator that syncs to the wrong phase"; exit 1; \
	else \
	  echo "PASS: the divider check rejected a generator that syncs to the wrong phase"; \
	fi

# Clock tree check at every corner: insertion delay, skew, crossing skew, SLVT
# share and outline. On a routed database, CHECK_SPEF can name a SPEF for each
# corner, as in CHECK_SPEF="slow s.spef fast f.spef typical t.spef".
# Each corner is timed in a session that holds the whole layout, and
# CHECK_SESSIONS=1 in the environment runs them one at a time. The reports go
# to build/check_clocks, where the hand-off views take the crossing report.
CLOCK_ODB ?= $(FLOW_DIR)/4_cts.odb
check-clocks: $(CLOCK_ODB) $(FLOW_DIR)/platform.tcl
	set -o pipefail; mkdir -p build/check_clocks; \
	  $(STAGE_ENV) CHECK_ODB=$(CURDIR)/$< CHECK_SPEF="$(CHECK_SPEF)" CHECK_REPORTS=$(CURDIR)/build/check_clocks \
	  $(OPENROAD) flow/check_clocks.tcl 2>&1 | tee build/check_clocks/check_clocks.log

# Show the clock check failing on each of its bad cases
check-clocks-bad:
	$(MAKE) check-clocks-bad-late
	$(MAKE) check-clocks-bad-exceptions

# Show the clock check failing on a div2 tree delayed at its root
check-clocks-bad-late: $(FLOW_DIR)/4_cts.odb $(FLOW_DIR)/platform.tcl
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

# Show the clock check failing on a false path across the div2 crossing
# The constraints add a false path, a multicycle path and a false hold path
# from core into div2. The falsely cut pair must leave the crossing and fail
# the check, while the other two sets of pairs must stay in it.
EXCEPTION_DIR := build/check_clocks/exceptions
EXCEPTION_PAIRS := $(EXCEPTION_DIR)/crossing_pairs.tsv
check-clocks-bad-exceptions: $(FLOW_DIR)/4_cts.odb $(FLOW_DIR)/platform.tcl
	@mkdir -p $(EXCEPTION_DIR); \
	if $(STAGE_ENV) CHECK_ODB=$(CURDIR)/$< CHECK_REPORTS=$(CURDIR)/$(EXCEPTION_DIR) \
	    CHECK_SCRATCH=$(EXCEPTION_DIR) CHECK_SDC="$(FUNC_SDC) tests/cases/clock_crossing_exceptions.sdc" \
	    $(OPENROAD) flow/check_clocks.tcl > $(EXCEPTION_DIR)/check.log 2>&1; then \
	  echo "FAIL: the clock check passed a false path across the div2 crossing"; exit 1; \
	fi; \
	grep "^FAIL" $(EXCEPTION_DIR)/check.log; \
	cut=$$(awk -F'\t' '$$1 == "clk_core to clk_div2" && $$2 ~ /^u_ring_node[.]u_register_file[.]login_tape/' \
	  $(EXCEPTION_PAIRS) | wc -l); \
	multicycle=$$(awk -F'\t' '$$1 == "clk_core to clk_div2" && $$2 ~ /^u_wan_rx[.]event_data/ \
	  && $$3 ~ /^u_engine[.]u_pipeline[.]e0_event/ && $$4 == "hold,setup"' $(EXCEPTION_PAIRS) | wc -l); \
	setup=$$(awk -F'\t' '$$1 == "clk_core to clk_div2" && $$2 ~ /^u_fc_rx[.]u_events[.]entries/ && $$4 == "setup"' \
	  $(EXCEPTION_PAIRS) | wc -l); \
	held=$$(awk -F'\t' '$$1 == "clk_core to clk_div2" && $$2 ~ /^u_fc_rx[.]u_events[.]entries/ && $$4 ~ /hold/' \
	  $(EXCEPTION_PAIRS) | wc -l); \
	echo "pairs in the crossing: $$cut from login_tape, $$multicycle multicycle event pairs," \
	  "$$setup FC event pairs with setup alone and $$held with hold"; \
	if grep -q "^FAIL timed pairs clk_core to clk_div2" $(EXCEPTION_DIR)/check.log \
	    && grep -q "^clk_core to clk_div2 *u_ring_node[.]u_register_file[.]login_tape" $(EXCEPTION_DIR)/crossing_skew.rpt \
	    && [ $$cut -eq 0 ] && [ $$multicycle -gt 0 ] && [ $$setup -gt 0 ] && [ $$held -eq 0 ]; then \
	  echo "PASS: the clock check rejected the false path and kept the multicycle and setup-only pairs"; \
	else \
	  echo "FAIL: the clock check did not treat the exceptions as expected"; exit 1; \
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

# The project's own checks on the placed and the final layout
FINAL_SPEF := $(FLOW_DIR)/6_final.spef
own-checks: $(FLOW_DIR)/6_final.odb
	$(MAKE) check-floorplan
	$(MAKE) check-clocks CLOCK_ODB=$(FLOW_DIR)/6_final.odb \
	  CHECK_SPEF="slow $(CURDIR)/$(FINAL_SPEF) fast $(CURDIR)/$(FINAL_SPEF) typical $(CURDIR)/$(FINAL_SPEF)"
	$(MAKE) check-clocks-bad
	$(MAKE) eco-slew-bad
	$(MAKE) eco-hold-bad
	$(MAKE) scan-shift
	$(MAKE) scan-shift-bad
	$(MAKE) four-state
	$(MAKE) four-state-bad
	$(MAKE) divider-phase
	$(MAKE) divider-phase-bad
	$(MAKE) fc-tx-checks
	$(MAKE) fc-tx-checks-bad

# Rebuild every result from the checkout to GDS and run the sign-off
# The sign-off runs beside the own checks and the views, which follow the
# clock check since they deliver its crossing report. Each runs to its end
# even when another fails, and the target fails if any of them failed. The
# views' constraint check runs again once the sign-off has written its
# record, so that the delivered SDCs are held to the files that it read.
signoff: gds
	status=0; \
	$(MAKE) -k -j 2 signoff-run own-checks-views || status=1; \
	$(MAKE) views-check-sdc || status=1; \
	$(MAKE) -k layout-reports || status=1; \
	exit $$status

# Reports of the signed-off layout for its run record: the cell census with
# the sign-off's power by group (after the sign-off, whose table of
# instances it reads), its failing case, and the worst paths of each mode at
# both corners
layout-reports: census census-bad paths congestion-figure

# Picture of the global route's congestion (flow/congestion_figure.tcl),
# in a GUI session of its own, offscreen
CONGESTION_FIGURE := build/figures/groute_congestion.png
congestion-figure: $(CONGESTION_FIGURE)
$(CONGESTION_FIGURE): $(FLOW_DIR)/5_1_groute.odb $(FLOW_DIR)/platform.tcl flow/congestion_figure.tcl
	@mkdir -p build/figures
	$(STAGE_ENV) CONGESTION_OUT=$(CURDIR)/$@ openroad -gui -no_init -no_splash -threads $(THREADS) \
	  flow/congestion_figure.tcl > build/figures/congestion.log 2>&1 || { tail -20 build/figures/congestion.log; exit 1; }
	@tail -1 build/figures/congestion.log

# Worst paths of the final layout (flow/path_report.tcl), one session for
# each mode and corner
PATH_REPORTS := $(foreach run,func_slow func_fast shift_slow shift_fast,build/paths/$(run).rpt)
build/paths/%.rpt: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/platform.tcl flow/path_report.tcl
	@mkdir -p build/paths
	$(STAGE_ENV) FLOW_CORNERS=$(word 2,$(subst _, ,$*)) PATH_MODE=$(word 1,$(subst _, ,$*)) PATH_OUT=$(CURDIR)/$@ \
	  $(OPENROAD) flow/path_report.tcl > build/paths/$*.log 2>&1 || { tail -20 build/paths/$*.log; exit 1; }

paths: $(PATH_REPORTS)

# The run records its main figures in runs/signoff.csv, to be committed with
# the layout's records.
signoff-run: $(FLOW_DIR)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --record

own-checks-views: $(FLOW_DIR)/6_final.gds
	status=0; \
	$(MAKE) -k own-checks || status=1; \
	$(MAKE) views || status=1; \
	exit $$status

# Scale the finish stage's picture of the layout for the README, and reduce
# the congestion picture to 64 colours
figure: $(FLOW_DIR)/6_final.odb $(CONGESTION_FIGURE)
	convert $(FLOW_DIR)/reports/6_final.png -resize 600x doc/figures/route.png
	convert $(CONGESTION_FIGURE) -colors 64 doc/figures/groute_congestion.png
