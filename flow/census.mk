# Cell census of the layout (flow/census.tcl)
#
# `make census` lists the instances of each stage's database and the final
# one's chain links, then counts the final cells by kind, with the sign-off's
# power by group when its table of instances is there (a run of
# `signoff run ... --only power` or the whole sign-off writes it).
# `make census-bad` shows the census stopping on a hold buffer that no rule
# fits.

CENSUS_DIR := build/census
CENSUS_STAGES := synth:2_1_floorplan pdn:2_4_pdn scan:2_5_scan place:3_place tree:4_1_tree \
  ring:4_2_ring shift_hold_slow:4_2_shift_slow shift_hold_fast:4_2_shift \
  setup:4_3_setup hold:4_cts groute:5_1_groute shift_slow:5_1_shift_slow \
  shift_fast:5_1_shift route:5_2_route eco:5_3_eco final:6_final
CENSUS_POWER ?= build/signoff/twa_top/power/instances.tsv
CENSUS_LISTS := $(foreach entry,$(CENSUS_STAGES),$(CENSUS_DIR)/$(word 2,$(subst :, ,$(entry))).txt)

.PHONY: census census-bad

$(CENSUS_DIR)/%.txt: $(FLOW_DIR)/%.odb flow/census_dump.tcl
	@mkdir -p $(CENSUS_DIR)
	CENSUS_ODB=$< CENSUS_OUT=$@ $(if $(filter 6_final,$*),CENSUS_LINKS=1) \
	  openroad -no_init -no_splash -threads 1 -exit flow/census_dump.tcl > $(CENSUS_DIR)/$*.log 2>&1 \
	  || { tail -20 $(CENSUS_DIR)/$*.log; exit 1; }

census: $(CENSUS_LISTS) flow/census.tcl
	tclsh flow/census.tcl $(CENSUS_DIR)/census.rpt $(CENSUS_DIR)/6_final.txt \
	  $(foreach entry,$(CENSUS_STAGES),$(word 1,$(subst :, ,$(entry)))=$(CENSUS_DIR)/$(word 2,$(subst :, ,$(entry))).txt) \
	  $(if $(wildcard $(CENSUS_POWER)),power=$(CENSUS_POWER))

# A final list in which one hold buffer of the hold stage is renamed as if
# another tool had made it: the census must stop, not count it elsewhere
census-bad: $(CENSUS_LISTS) flow/census.tcl
	@name=$$(grep -m1 -E '^inst hold[0-9]+ ' $(CENSUS_DIR)/4_cts.txt | cut -d' ' -f2); \
	if [ -z "$$name" ]; then echo "FAIL: no hold buffer in the hold stage's list"; exit 1; fi; \
	sed "s/^inst $$name /inst renamed_$$name /" $(CENSUS_DIR)/6_final.txt > $(CENSUS_DIR)/bad_final.txt; \
	sed "s/^inst $$name /inst renamed_$$name /" $(CENSUS_DIR)/4_cts.txt > $(CENSUS_DIR)/bad_4_cts.txt; \
	if tclsh flow/census.tcl $(CENSUS_DIR)/bad.rpt $(CENSUS_DIR)/bad_final.txt \
	    $(foreach entry,$(CENSUS_STAGES),$(word 1,$(subst :, ,$(entry)))=$(CENSUS_DIR)/$(if $(filter 4_cts,$(word 2,$(subst :, ,$(entry)))),bad_)$(word 2,$(subst :, ,$(entry))).txt) \
	    > $(CENSUS_DIR)/bad.log 2>&1; then \
	  echo "FAIL: the census counted a renamed hold buffer"; exit 1; \
	fi; \
	if grep -q "renamed_$$name .*fits no kind" $(CENSUS_DIR)/bad.log; then \
	  echo "PASS: the census stopped on the renamed hold buffer renamed_$$name"; \
	else \
	  echo "FAIL: the census stopped for another reason:"; cat $(CENSUS_DIR)/bad.log; exit 1; \
	fi
