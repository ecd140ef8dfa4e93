# Flow from RTL through placement

THREADS ?= 8
FLOW_DIR := build/flow
ORFS_DIR := $(FLOW_DIR)/orfs
ORFS_RESULTS := $(ORFS_DIR)/results/asap7/twa_top/base
ORFS_OBJECTS := $(ORFS_DIR)/objects/asap7/twa_top/base
RTL_FILES := $(wildcard rtl/*.sv)
FUNC_SDC := constraints/twa_top.func.sdc

# Keep DFFHQx4 out of synthesis, since it has no scan twin. The platform sets
# the list, so it is given on make's command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ORFS_DIR) \
  NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)"
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
STAGE_ENV := FLOW_DIR=$(CURDIR)/$(FLOW_DIR) FLOW_VARS=$(CURDIR)/$(FLOW_DIR)/platform.tcl \
  QT_QPA_PLATFORM=offscreen
RUN_STAGE = set -o pipefail; mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports; \
  $(STAGE_ENV) $(3) openroad -no_init -no_splash -threads $(or $(2),$(THREADS)) -exit flow/$(1).tcl 2>&1 \
  | tee $(FLOW_DIR)/logs/$(or $(4),$(1)).log

# Stage inputs by content
# A stage is run again when the content of its scripts or constraints
# changes, not their dates, so a fresh checkout keeps an existing build.
STAMP_DIR := $(FLOW_DIR)/inputs
STAGE_INPUTS = flow/$(1).tcl flow/open.tcl $(FUNC_SDC)
INPUTS_synth := $(RTL_FILES) flow/config.mk
INPUTS_config := flow/config.mk
$(foreach stage,floorplan macros pins pdn scan place cts,\
  $(eval INPUTS_$(stage) := $(call STAGE_INPUTS,$(stage))))
$(foreach stage,cts_repair cts_hold groute droute eco finish,\
  $(eval INPUTS_$(stage) := $(call STAGE_INPUTS,$(stage)) flow/open_tree.tcl))
INPUTS_cts_repair += flow/hold_margins.tcl
INPUTS_cts_hold += flow/hold_margins.tcl

INPUTS_cts += flow/scan_order.tcl
INPUTS_eco += flow/ring_delay.tcl flow/parasitics.tcl
SHIFT_INPUTS := flow/open_shift.tcl flow/ring_delay.tcl flow/parasitics.tcl constraints/twa_top.shift.sdc
INPUTS_shift_tree := flow/shift_tree.tcl $(SHIFT_INPUTS)
SHIFT_LATE_INPUTS := flow/shift_session.tcl flow/parasitics.tcl constraints/twa_top.shift.sdc
INPUTS_shift_hold := flow/shift_hold.tcl flow/hold_margins.tcl $(SHIFT_LATE_INPUTS)
INPUTS_groute_shift := flow/groute_shift.tcl flow/shift_buffers.tcl $(SHIFT_LATE_INPUTS)
INPUTS_shift_report := flow/shift_report.tcl $(SHIFT_LATE_INPUTS)

# Settings that change a stage's result are stamped with its inputs
STAMP_VARS_droute = DROUTE_END_ITER=$(DROUTE_END_ITER)
STAMP_VARS_eco = DROUTE_END_ITER=$(DROUTE_END_ITER) ECO=$(ECO)

$(STAMP_DIR)/%.sha: FORCE
	@mkdir -p $(STAMP_DIR)
	@{ sha1sum $(INPUTS_$*); $(if $(STAMP_VARS_$*),echo "$(STAMP_VARS_$*)";) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "== inputs of $* changed"; fi

.PRECIOUS: $(STAMP_DIR)/%.sha
.PHONY: FORCE
FORCE:

.PHONY: synth floorplan gplace place cts route gds views check-floorplan check-floorplan-bad eco-slew-bad eco-hold-bad \
  flow-clean

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_4_pdn.odb
place: $(FLOW_DIR)/3_place.odb
gplace: $(FLOW_DIR)/3_1_gplace.odb
cts: $(FLOW_DIR)/4_cts.odb
route: $(FLOW_DIR)/5_2_route.odb
gds: $(FLOW_DIR)/6_final.gds

# Synthesis
$(FLOW_DIR)/1_synth.v: $(STAMP_DIR)/synth.sha
	@echo "== synthesis of twa_top"
	rm -rf $(ORFS_DIR)/results $(ORFS_DIR)/logs $(ORFS_DIR)/reports
	mkdir -p $(FLOW_DIR)/reports
	$(ORFS) $(CURDIR)/$(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_DIR)/reports/asap7/twa_top/base/synth_stat.txt $(FLOW_DIR)/reports/1_synth_stat.txt
	@grep -E "Number of cells|Chip area" $(FLOW_DIR)/reports/1_synth_stat.txt | tail -2

# Platform settings for the OpenROAD stages
$(FLOW_DIR)/platform.tcl: $(STAMP_DIR)/config.sha
	$(ORFS) vars
	cp $(ORFS_OBJECTS)/vars.tcl $@

# Floorplan, macros, pins, power grid
$(FLOW_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/1_synth.v $(FLOW_DIR)/platform.tcl $(STAMP_DIR)/floorplan.sha
	$(call RUN_STAGE,floorplan)

$(FLOW_DIR)/2_2_macros.odb: $(FLOW_DIR)/2_1_floorplan.odb $(STAMP_DIR)/macros.sha
	$(call RUN_STAGE,macros)

$(FLOW_DIR)/2_3_pins.odb: $(FLOW_DIR)/2_2_macros.odb $(STAMP_DIR)/pins.sha
	$(call RUN_STAGE,pins)

$(FLOW_DIR)/2_4_pdn.odb: $(FLOW_DIR)/2_3_pins.odb $(STAMP_DIR)/pdn.sha
	$(call RUN_STAGE,pdn)

# Scan chains and placement
$(FLOW_DIR)/2_5_scan.odb: $(FLOW_DIR)/2_4_pdn.odb $(STAMP_DIR)/scan.sha
	$(call RUN_STAGE,scan)

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/2_5_scan.odb $(STAMP_DIR)/place.sha
	$(call RUN_STAGE,place)

# Stop the placement stage after global placement, for the landing checks
$(FLOW_DIR)/3_1_gplace.odb: $(FLOW_DIR)/2_5_scan.odb $(STAMP_DIR)/place.sha
	$(call RUN_STAGE,place,,PLACE_GLOBAL_ONLY=1,gplace)

# Clock trees
$(FLOW_DIR)/4_1_tree.odb: $(FLOW_DIR)/3_place.odb $(STAMP_DIR)/cts.sha
	$(call RUN_STAGE,cts)

$(FLOW_DIR)/4_2_ring.odb: $(FLOW_DIR)/4_1_tree.odb $(STAMP_DIR)/shift_tree.sha
	$(call RUN_STAGE,shift_tree)

# Shift-mode hold repair, slow corner first, then fast, each alone
$(FLOW_DIR)/4_2_shift_slow.odb: $(FLOW_DIR)/4_2_ring.odb $(STAMP_DIR)/shift_hold.sha
	export FLOW_CORNERS=slow SHIFT_IN=4_2_ring.odb SHIFT_OUT=4_2_shift_slow.odb; \
	  $(call RUN_STAGE,shift_hold,,,shift_hold_slow)

$(FLOW_DIR)/4_2_shift.odb: $(FLOW_DIR)/4_2_shift_slow.odb $(STAMP_DIR)/shift_hold.sha
	export FLOW_CORNERS=fast SHIFT_IN=4_2_shift_slow.odb SHIFT_OUT=4_2_shift.odb; \
	  $(call RUN_STAGE,shift_hold,,,shift_hold_fast)

# Setup and slow-corner hold, then fast-corner hold, each with its corner alone
$(FLOW_DIR)/4_3_setup.odb: $(FLOW_DIR)/4_2_shift.odb $(STAMP_DIR)/cts_repair.sha
	export FLOW_CORNERS=slow; $(call RUN_STAGE,cts_repair)

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/4_3_setup.odb $(STAMP_DIR)/cts_hold.sha
	export FLOW_CORNERS=fast; $(call RUN_STAGE,cts_hold)

# Routing and fill
$(FLOW_DIR)/5_1_groute.odb: $(FLOW_DIR)/4_cts.odb $(STAMP_DIR)/groute.sha
	export FLOW_CORNERS=slow; $(call RUN_STAGE,groute)

# Detailed routing runs at a fixed thread count, whatever THREADS says, so
# that every build routes the same way, and with jemalloc returning freed
# pages at once. With the C library's allocator run 8's 12 threads grew to the
# machine's 47 GB in the first pass and then waited on swap, and with
# jemalloc's defaults they peaked at 46.7 GB.
DROUTE_THREADS := 8
export MALLOC_CONF := background_thread:true,dirty_decay_ms:0,muzzy_decay_ms:0
JEMALLOC := /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
TIME := /usr/bin/time
$(JEMALLOC):
	@echo "the router needs jemalloc (Debian package libjemalloc2)"; exit 1

# Shift-mode hold buffers at scan inputs, slow corner first, then fast
# Each session times the shift mode at one corner, as the sign-off does.
$(FLOW_DIR)/5_1_shift_slow.odb: $(FLOW_DIR)/5_1_groute.odb $(STAMP_DIR)/groute_shift.sha
	export FLOW_CORNERS=slow SHIFT_IN=5_1_groute.odb SHIFT_OUT=5_1_shift_slow.odb; \
	  $(call RUN_STAGE,groute_shift,,,groute_shift_slow)

$(FLOW_DIR)/5_1_shift.odb: $(FLOW_DIR)/5_1_shift_slow.odb $(STAMP_DIR)/groute_shift.sha
	export FLOW_CORNERS=fast SHIFT_IN=5_1_shift_slow.odb SHIFT_OUT=5_1_shift.odb; \
	  $(call RUN_STAGE,groute_shift,,,groute_shift_fast)

$(FLOW_DIR)/5_2_route.odb: $(FLOW_DIR)/5_1_shift.odb $(STAMP_DIR)/droute.sha | $(JEMALLOC)
	export DROUTE_END_ITER=$(DROUTE_END_ITER) LD_PRELOAD=$(JEMALLOC); \
	  $(call RUN_STAGE,droute,$(DROUTE_THREADS),$(TIME) -v -o $(FLOW_DIR)/reports/5_2_route_resources.txt)

# Timing ECO on the routed wires
# A route stopped early by DROUTE_END_ITER keeps its violations, and the ECO,
# which patches a clean route, is then left out. The first session edits at
# the slow corner, the second at the fast corner, the third repairs the shift
# mode's hold at the fast corner, the fourth times the slow corner again
# after those hold swaps, a fifth times the fast corner's hold with every
# swap, and a sixth session with no extraction applies the threshold swaps
# to the routed database.
# Two shift-mode sessions, one a corner, time the result.
ECO ?= 1
ifeq ($(DROUTE_END_ITER)$(ECO),1)
RUN_ECO := 1
endif
ECO_SHIFT_TIMING := $(FLOW_DIR)/reports/5_3_shift_timing_slow.rpt $(FLOW_DIR)/reports/5_3_shift_timing_fast.rpt
INPUTS_eco_route := flow/eco_route.tcl flow/eco_nets.tcl flow/parasitics.tcl flow/open.tcl flow/open_tree.tcl $(FUNC_SDC)
INPUTS_eco += flow/eco_nets.tcl
INPUTS_eco_check := flow/eco_check.tcl flow/eco_nets.tcl flow/parasitics.tcl flow/open.tcl flow/open_tree.tcl $(FUNC_SDC)
INPUTS_eco_apply := flow/eco_apply.tcl flow/eco_nets.tcl
INPUTS_eco_hold := flow/eco_hold.tcl flow/eco_nets.tcl flow/parasitics.tcl flow/open.tcl flow/open_tree.tcl $(FUNC_SDC)
STAMP_VARS_eco_hold = DROUTE_END_ITER=$(DROUTE_END_ITER) ECO=$(ECO)
STAMP_VARS_eco_route = DROUTE_END_ITER=$(DROUTE_END_ITER) ECO=$(ECO)
STAMP_VARS_eco_check = DROUTE_END_ITER=$(DROUTE_END_ITER) ECO=$(ECO)
INPUTS_eco_shift := flow/eco_shift.tcl flow/eco_nets.tcl $(SHIFT_LATE_INPUTS)
STAMP_VARS_eco_shift = DROUTE_END_ITER=$(DROUTE_END_ITER) ECO=$(ECO)

$(FLOW_DIR)/reports/5_3_shift_timing_%.rpt: $(FLOW_DIR)/5_3_eco.odb $(STAMP_DIR)/shift_report.sha
	export FLOW_CORNERS=$*; $(call RUN_STAGE,shift_report,,,shift_report_$*)

$(FLOW_DIR)/5_3_eco_edit.odb: $(FLOW_DIR)/5_2_route.odb $(STAMP_DIR)/eco.sha
ifeq ($(RUN_ECO),1)
	export FLOW_CORNERS=slow; $(call RUN_STAGE,eco)
else
	@echo "== ECO left out (ECO=$(ECO), DROUTE_END_ITER=$(DROUTE_END_ITER))"
	cp $< $@
	: > $(FLOW_DIR)/reports/5_3_eco_swaps_slow.txt
endif

$(FLOW_DIR)/reports/5_3_eco_swaps_fast.txt: $(FLOW_DIR)/5_3_eco_edit.odb $(STAMP_DIR)/eco_route.sha
ifeq ($(RUN_ECO),1)
	export FLOW_CORNERS=fast; $(call RUN_STAGE,eco_route)
else
	: > $@
endif

$(FLOW_DIR)/reports/5_3_eco_swaps_shift.txt: $(FLOW_DIR)/reports/5_3_eco_swaps_fast.txt $(STAMP_DIR)/eco_shift.sha
ifeq ($(RUN_ECO),1)
	export FLOW_CORNERS=fast; $(call RUN_STAGE,eco_shift)
else
	: > $@
endif

$(FLOW_DIR)/reports/5_3_eco_swaps.txt: $(FLOW_DIR)/reports/5_3_eco_swaps_shift.txt $(STAMP_DIR)/eco_check.sha
ifeq ($(RUN_ECO),1)
	export FLOW_CORNERS=slow; $(call RUN_STAGE,eco_check)
else
	cat $(FLOW_DIR)/reports/5_3_eco_swaps_slow.txt $(FLOW_DIR)/reports/5_3_eco_swaps_fast.txt $< > $@
endif

# Show the ECO's stop on slew left over failing on a slew limit of 150 ps
eco-slew-bad: $(FLOW_DIR)/5_3_eco_edit.odb $(FLOW_DIR)/platform.tcl
	@mkdir -p $(FLOW_DIR)/tests $(FLOW_DIR)/logs; \
	if FLOW_CORNERS=slow $(STAGE_ENV) $(OPENROAD) tests/cases/eco_slew_tight.tcl \
	    > $(FLOW_DIR)/logs/eco_slew_tight.log 2>&1; then \
	  echo "FAIL: the ECO's slew stop passed a slew limit of 150 ps"; exit 1; \
	fi; \
	grep "pins over the slew limit" $(FLOW_DIR)/logs/eco_slew_tight.log | head -1; \
	if grep -q "pins over the slew limit after the ECO" $(FLOW_DIR)/logs/eco_slew_tight.log; then \
	  echo "PASS: the ECO's slew stop failed on a slew limit of 150 ps"; \
	else \
	  echo "FAIL: the ECO's slew stop failed for another reason"; exit 1; \
	fi

# Time hold at the fast corner once more with every swap in place
$(FLOW_DIR)/reports/5_3_eco_hold_fast.rpt: $(FLOW_DIR)/reports/5_3_eco_swaps.txt $(STAMP_DIR)/eco_hold.sha
ifeq ($(RUN_ECO),1)
	export FLOW_CORNERS=fast; $(call RUN_STAGE,eco_hold)
else
	echo "ECO left out: no swaps to time" > $@
endif

# Show the ECO's stop on hold failing with a hold uncertainty of 40 ps
eco-hold-bad: $(FLOW_DIR)/reports/5_3_eco_swaps.txt $(FLOW_DIR)/platform.tcl
	@mkdir -p $(FLOW_DIR)/tests $(FLOW_DIR)/logs; \
	if FLOW_CORNERS=fast $(STAGE_ENV) $(OPENROAD) tests/cases/eco_hold_tight.tcl \
	    > $(FLOW_DIR)/logs/eco_hold_tight.log 2>&1; then \
	  echo "FAIL: the ECO's hold stop passed a hold uncertainty of 40 ps"; exit 1; \
	fi; \
	grep "hold misses by" $(FLOW_DIR)/logs/eco_hold_tight.log | head -1; \
	if grep -q "hold misses by" $(FLOW_DIR)/logs/eco_hold_tight.log; then \
	  echo "PASS: the ECO's hold stop failed with a hold uncertainty of 40 ps"; \
	else \
	  echo "FAIL: the ECO's hold stop failed for another reason"; exit 1; \
	fi

# The swaps go onto the routed database, which keeps the router's patches
$(FLOW_DIR)/5_3_eco.odb: $(FLOW_DIR)/5_2_route.odb $(FLOW_DIR)/reports/5_3_eco_swaps.txt \
    $(FLOW_DIR)/reports/5_3_eco_hold_fast.rpt $(STAMP_DIR)/eco_apply.sha
	$(call RUN_STAGE,eco_apply)

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/5_3_eco.odb $(ECO_SHIFT_TIMING) $(STAMP_DIR)/finish.sha
	$(call RUN_STAGE,finish)

# Stream the layout with the cells' GDS
# The layer map and LEF paths come from the kit's KLayout technology, made at
# run time with the LEF paths counted from build/flow, where the DEF is.
KLAYOUT_TECH := $(FLOW_DIR)/klayout.lyt
$(KLAYOUT_TECH): $(FLOW_DIR)/platform.tcl
	source <(sed -n 's/^set env(\([A-Z_]*\)) "\(.*\)"$$/export \1="\2"/p' $(FLOW_DIR)/platform.tcl | sed 's/\$$::env(\([A-Z_]*\))/$${\1}/g'); \
	  $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $@ \
	  --lef-files $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS --reference-dir $(CURDIR)/$(FLOW_DIR)

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb $(KLAYOUT_TECH)
	set -o pipefail; source <(sed -n 's/^set env(\([A-Z_]*\)) "\(.*\)"$$/export \1="\2"/p' $(FLOW_DIR)/platform.tcl | sed 's/\$$::env(\([A-Z_]*\))/$${\1}/g'); \
	  klayout -zz -rd design_name=twa_top -rd in_def=$(FLOW_DIR)/6_final.def -rd in_files="$$GDS_FILES" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(KLAYOUT_TECH) -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW_DIR)/logs/gds.log

# Floorplan and scan check on the placed design, or on the one that
# PLACED_ODB names
PLACED_ODB ?= 3_place.odb
check-floorplan: $(FLOW_DIR)/$(PLACED_ODB) $(FLOW_DIR)/platform.tcl
	set -o pipefail; $(STAGE_ENV) CHECK_ODB=$(CURDIR)/$< $(OPENROAD) flow/check_floorplan.tcl 2>&1 \
	  | tee $(FLOW_DIR)/logs/check_floorplan.log

# Show the check failing on a database with an SRAM moved into the keep-out
check-floorplan-bad: $(FLOW_DIR)/$(PLACED_ODB) $(FLOW_DIR)/platform.tcl
	set -o pipefail; mkdir -p $(FLOW_DIR)/tests $(FLOW_DIR)/logs; \
	  $(STAGE_ENV) CHECK_ODB=$(CURDIR)/$< $(OPENROAD) tests/cases/floorplan_macro_in_keepout.tcl 2>&1 | tee $(FLOW_DIR)/logs/bad_case.log
	@if $(STAGE_ENV) CHECK_ODB=$(CURDIR)/$(FLOW_DIR)/tests/macro_in_keepout.odb \
	    $(OPENROAD) flow/check_floorplan.tcl > $(FLOW_DIR)/logs/check_bad_case.log 2>&1; then \
	  echo "FAIL: the floorplan check passed an SRAM in the keep-out"; exit 1; \
	fi; \
	grep "^FAIL" $(FLOW_DIR)/logs/check_bad_case.log; \
	if grep -q "^FAIL keep-out clear" $(FLOW_DIR)/logs/check_bad_case.log; then \
	  echo "PASS: the floorplan check rejected the SRAM in the keep-out"; \
	else \
	  echo "FAIL: the floorplan check failed for another reason"; exit 1; \
	fi

flow-clean:
	rm -rf $(FLOW_DIR)
