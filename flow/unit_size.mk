# Size per unit

# Each run is the flow's own synthesis with some modules kept apart
# (flow/unit_keep.tcl): every unit and group in the run named units, one group
# in each of the others. Run them two at a time with make -j2, since each
# synthesis is mostly a single thread.
UNIT_DIR ?= build/units
UNIT_RUNS := units crc fifo descriptors engine
UNIT_MACRO_LIBS := $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeram_256x128.lib fakeram7_128x64.lib)

.PHONY: unit-size

unit-size: doc/unit_size.rst

$(UNIT_DIR)/%/synth_stat.txt: $(RTL_FILES) flow/config.mk flow/synth_names.tcl flow/unit_keep.tcl
	@echo "== synthesis of twa_top with $* kept apart"
	rm -rf $(abspath $(UNIT_DIR))/$*/orfs
	UNIT_KEEP=$* $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(abspath $(UNIT_DIR))/$*/orfs NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)" \
	  SYNTH_CANONICALIZE_TCL=$(CURDIR)/flow/unit_keep.tcl \
	  $(abspath $(UNIT_DIR))/$*/orfs/results/asap7/twa_top/base/1_2_yosys.v
	cp $(UNIT_DIR)/$*/orfs/reports/asap7/twa_top/base/synth_stat.txt $@

doc/unit_size.rst: $(foreach run,$(UNIT_RUNS),$(UNIT_DIR)/$(run)/synth_stat.txt) $(FLOW_DIR)/1_synth.v flow/unit_size.tcl
	@echo "== size table per unit"
	tclsh flow/unit_size.tcl $(UNIT_DIR) $(FLOW_DIR)/reports/1_synth_stat.txt $(FLOW_DIR)/1_synth.v $@ $(UNIT_MACRO_LIBS)
