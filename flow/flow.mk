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
  $(STAGE_ENV) $(OPENROAD) flow/$(1).tcl 2>&1 | tee $(FLOW_DIR)/logs/$(1).log

.PHONY: synth floorplan place check-floorplan check-floorplan-bad flow-clean

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_4_pdn.odb
place: $(FLOW_DIR)/3_place.odb

# Synthesis
$(FLOW_DIR)/1_synth.v: $(RTL_FILES) flow/config.mk
	@echo "== synthesis of twa_top"
	rm -rf $(ORFS_DIR)/results $(ORFS_DIR)/logs $(ORFS_DIR)/reports
	mkdir -p $(FLOW_DIR)/reports
	$(ORFS) $(CURDIR)/$(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_DIR)/reports/asap7/twa_top/base/synth_stat.txt $(FLOW_DIR)/reports/1_synth_stat.txt
	@grep -E "Number of cells|Chip area" $(FLOW_DIR)/reports/1_synth_stat.txt | tail -2

# Platform settings for the OpenROAD stages
$(FLOW_DIR)/platform.tcl: flow/config.mk
	$(ORFS) vars
	cp $(ORFS_OBJECTS)/vars.tcl $@

# Floorplan, macros, pins, power grid
$(FLOW_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/1_synth.v $(FLOW_DIR)/platform.tcl flow/floorplan.tcl flow/open.tcl $(FUNC_SDC)
	$(call RUN_STAGE,floorplan)

$(FLOW_DIR)/2_2_macros.odb: $(FLOW_DIR)/2_1_floorplan.odb flow/macros.tcl flow/open.tcl
	$(call RUN_STAGE,macros)

$(FLOW_DIR)/2_3_pins.odb: $(FLOW_DIR)/2_2_macros.odb flow/pins.tcl flow/open.tcl
	$(call RUN_STAGE,pins)

$(FLOW_DIR)/2_4_pdn.odb: $(FLOW_DIR)/2_3_pins.odb flow/pdn.tcl flow/open.tcl
	$(call RUN_STAGE,pdn)

# Scan chains and placement
$(FLOW_DIR)/2_5_scan.odb: $(FLOW_DIR)/2_4_pdn.odb flow/scan.tcl flow/open.tcl
	$(call RUN_STAGE,scan)

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/2_5_scan.odb flow/place.tcl flow/open.tcl
	$(call RUN_STAGE,place)

# Floorplan and scan check on the placed design
check-floorplan: $(FLOW_DIR)/3_place.odb $(FLOW_DIR)/platform.tcl
	set -o pipefail; $(STAGE_ENV) CHECK_ODB=$(CURDIR)/$< $(OPENROAD) flow/check_floorplan.tcl 2>&1 \
	  | tee $(FLOW_DIR)/logs/check_floorplan.log

# Show the check failing on a database with an SRAM moved into the keep-out
check-floorplan-bad: $(FLOW_DIR)/3_place.odb $(FLOW_DIR)/platform.tcl
	set -o pipefail; mkdir -p $(FLOW_DIR)/tests $(FLOW_DIR)/logs; \
	  $(STAGE_ENV) $(OPENROAD) tests/cases/floorplan_macro_in_keepout.tcl 2>&1 | tee $(FLOW_DIR)/logs/bad_case.log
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
