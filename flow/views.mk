# Hand-off views

# Finished layout and output folder
# VIEW_FLOW can name another folder with a finished layout (6_final.odb,
# 6_final.gds, 6_final.v and platform.tcl), relative or absolute.
VIEW_FLOW ?= $(FLOW_DIR)
VIEW_DIR ?= build/views
VIEW_ODB := $(VIEW_FLOW)/6_final.odb
VIEW_LOGS := $(VIEW_DIR)/logs
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/twa_top.$(corner).spef)
VIEW_LIBS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/twa_top.$(mode).$(corner).lib))
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/twa_top.$(mode).sdc)
VIEW_ENV = FLOW_VARS=$(abspath $(VIEW_FLOW)/platform.tcl) VIEW_ODB=$(abspath $(VIEW_ODB)) \
  VIEW_DIR=$(abspath $(VIEW_DIR)) QT_QPA_PLATFORM=offscreen

# Sign-off's record of the files it read, and the clock check's crossing report
# Each is used only when it is newer than the database.
SIGNOFF_RECORD ?= build/signoff/twa_top/report.json
CROSSING_REPORT ?= build/check_clocks/crossing_skew.rpt

.PHONY: views views-check-sdc views-check-sdc-bad views-check-lef views-check-lef-bad views-check-arcs-bad \
  views-crossing

# Each session loads the whole layout, so they run one at a time
.NOTPARALLEL: views

views: $(VIEW_DIR)/twa_top.gds $(VIEW_DIR)/twa_top.v $(VIEW_DIR)/twa_top.lef $(VIEW_SPEFS) $(VIEW_LIBS) \
  views-check-sdc views-check-lef views-crossing
	@echo "== hand-off views in $(VIEW_DIR)"

# Copy the layout and the final netlist with scan
$(VIEW_DIR)/twa_top.gds: $(VIEW_FLOW)/6_final.gds
	mkdir -p $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/twa_top.v: $(VIEW_ODB)
	mkdir -p $(VIEW_DIR)
	cp $(VIEW_FLOW)/6_final.v $@

# Extract the parasitics and write the abstract
$(VIEW_DIR)/twa_top.lef $(VIEW_SPEFS) &: $(VIEW_ODB) $(VIEW_FLOW)/platform.tcl flow/views.tcl flow/views_keepout.tcl
	set -o pipefail; mkdir -p $(VIEW_LOGS); \
	  $(VIEW_ENV) $(OPENROAD) flow/views.tcl 2>&1 | tee $(VIEW_LOGS)/views.log

# Write each mode's timing model at each corner, one session each
# Each session also requires an arc on every port that its mode times.
$(VIEW_DIR)/twa_top.%.lib: $(VIEW_DIR)/twa_top.lef flow/views_model.tcl flow/views_check_arcs.tcl \
  $(VIEW_FLOW)/platform.tcl constraints/twa_top.func.sdc constraints/twa_top.shift.sdc
	set -o pipefail; $(VIEW_ENV) VIEW_MODE=$(word 1,$(subst ., ,$*)) VIEW_CORNER=$(word 2,$(subst ., ,$*)) \
	  $(OPENROAD) flow/views_model.tcl 2>&1 | tee $(VIEW_LOGS)/model_$*.log

# Show the arc check failing on a func model without its WAN arcs
views-check-arcs-bad: $(VIEW_DIR)/twa_top.func.typical.lib
	mkdir -p $(VIEW_DIR)/tests $(VIEW_LOGS)
	tclsh tests/cases/views_lib_drop_wan.tcl $< $(VIEW_DIR)/tests/twa_top.func.no_wan.lib
	@if tclsh flow/views_check_arcs.tcl $(VIEW_DIR)/tests/twa_top.func.no_wan.lib func \
	    > $(VIEW_LOGS)/check_arcs_no_wan.log 2>&1; then \
	  echo "FAIL: the arc check passed a model without WAN arcs"; exit 1; \
	fi; \
	cat $(VIEW_LOGS)/check_arcs_no_wan.log; \
	if grep -q "^FAIL arcs: .* {wan_rx_count\[0\]}" $(VIEW_LOGS)/check_arcs_no_wan.log; then \
	  echo "PASS: the arc check rejected the model without WAN arcs"; \
	else \
	  echo "FAIL: the arc check failed for another reason"; exit 1; \
	fi

# Copy both modes' constraints and hold them to the signed-off files
$(VIEW_DIR)/twa_top.%.sdc: constraints/twa_top.%.sdc
	mkdir -p $(VIEW_DIR)
	cp $< $@

views-check-sdc: $(VIEW_SDCS)
	set -o pipefail; tclsh flow/views_check_sdc.tcl $(VIEW_DIR) $(SIGNOFF_RECORD) $(VIEW_ODB) 2>&1 | tee $(VIEW_LOGS)/check_sdc.log

# Show the constraint check failing on a copy with one budget changed
views-check-sdc-bad: $(VIEW_SDCS)
	mkdir -p $(VIEW_DIR)/tests/sdc_changed $(VIEW_LOGS)
	cp $(VIEW_SDCS) $(VIEW_DIR)/tests/sdc_changed/
	tclsh tests/cases/views_sdc_changed.tcl $(VIEW_DIR)/twa_top.func.sdc $(VIEW_DIR)/tests/sdc_changed/twa_top.func.sdc
	@if tclsh flow/views_check_sdc.tcl $(VIEW_DIR)/tests/sdc_changed $(SIGNOFF_RECORD) $(VIEW_ODB) \
	    > $(VIEW_LOGS)/check_sdc_changed.log 2>&1; then \
	  echo "FAIL: the constraint check passed a changed copy"; exit 1; \
	fi; \
	grep "^FAIL" $(VIEW_LOGS)/check_sdc_changed.log; \
	if grep -q "^FAIL sdc func: .* differs from constraints/twa_top.func.sdc" $(VIEW_LOGS)/check_sdc_changed.log \
	    && ! grep -q "^FAIL sdc shift" $(VIEW_LOGS)/check_sdc_changed.log; then \
	  echo "PASS: the constraint check rejected the changed copy"; \
	else \
	  echo "FAIL: the constraint check failed for another reason"; exit 1; \
	fi

# Compare the abstract with the layout
views-check-lef: $(VIEW_DIR)/twa_top.lef
	set -o pipefail; $(VIEW_ENV) CHECK_LEF=$(abspath $<) $(OPENROAD) flow/views_check_lef.tcl 2>&1 \
	  | tee $(VIEW_LOGS)/check_lef.log

# Show the abstract check failing on a copy with the keep-out obstructed and a pin moved
views-check-lef-bad: $(VIEW_DIR)/twa_top.lef
	mkdir -p $(VIEW_DIR)/tests $(VIEW_LOGS)
	tclsh tests/cases/views_lef_keepout.tcl $< $(VIEW_DIR)/tests/twa_top.keepout.lef
	@if $(VIEW_ENV) CHECK_LEF=$(abspath $(VIEW_DIR)/tests/twa_top.keepout.lef) $(OPENROAD) flow/views_check_lef.tcl \
	    > $(VIEW_LOGS)/check_lef_keepout.log 2>&1; then \
	  echo "FAIL: the abstract check passed an obstructed keep-out and a moved pin"; exit 1; \
	fi; \
	grep "^FAIL" $(VIEW_LOGS)/check_lef_keepout.log; \
	if grep -q "^FAIL LEF keep-out clear below M5: .* M3" $(VIEW_LOGS)/check_lef_keepout.log \
	    && grep -q "^FAIL pin layers and shapes: .*, 1 pins differ: div_sync$$" $(VIEW_LOGS)/check_lef_keepout.log \
	    && [ "$$(grep -c '^FAIL' $(VIEW_LOGS)/check_lef_keepout.log)" -eq 2 ]; then \
	  echo "PASS: the abstract check rejected the obstructed keep-out and the moved pin"; \
	else \
	  echo "FAIL: the abstract check failed for another reason"; exit 1; \
	fi

# Deliver the clock check's crossing skew report
# The report comes from 'make check-clocks CLOCK_ODB=<final database>', which
# writes it under build/check_clocks. Only a report written after the
# database is delivered; without one the views go out without it.
views-crossing: $(VIEW_ODB)
	@mkdir -p $(VIEW_DIR); \
	if [ -f $(CROSSING_REPORT) ] && [ $(CROSSING_REPORT) -nt $(VIEW_ODB) ]; then \
	  cp $(CROSSING_REPORT) $(VIEW_DIR)/crossing_skew.rpt; \
	  echo "== crossing skew report copied from $(CROSSING_REPORT)"; \
	else \
	  rm -f $(VIEW_DIR)/crossing_skew.rpt; \
	  echo "NOT DELIVERED crossing skew report: no $(CROSSING_REPORT) newer than $(VIEW_ODB);" \
	    "run make check-clocks CLOCK_ODB=$(VIEW_ODB), then make views again"; \
	fi
