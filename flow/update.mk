# The kit-update ECO: the frozen signed-off database changed for the updated kit that
# flow/kit/update_kit.py writes into build/kit at build time.
KIT_BUILD := $(KEYER_ROOT)/build/kit
UPDATE_BUILD := $(FLOW_BUILD)/update
UPDATE_RESULTS := $(UPDATE_BUILD)/results
FROZEN := $(FLOW_BUILD)/eco/results

kit_vts := LVT SLVT
kit_libs = $(foreach vt,$(kit_vts),$(foreach group,AO_$(vt)_$(1)_nldm_211120 OA_$(vt)_$(1)_nldm_211120 \
  SIMPLE_$(vt)_$(1)_nldm_211120 INVBUF_$(vt)_$(1)_nldm_220122 SEQ_$(vt)_$(1)_nldm_220123,$(KIT_BUILD)/lib/asap7sc7p5t_$(group).lib))
MACRO_LIBS := $(KIT_DIR)/lib/NLDM/fakeram7_2048x39.lib $(FLOW_BUILD)/views/fakeram7_64x256.lib
MACRO_LEFS := $(KIT_DIR)/lef/fakeram7_2048x39.lef $(KIT_DIR)/lef/fakeram7_64x256.lef

# the updated kit's views and wire RC, for every step that loads the changed database
KIT_ARGS = SC_LEF=$(KIT_BUILD)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  ADDITIONAL_LEFS="$(KIT_BUILD)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(MACRO_LEFS)" \
  SLOW_LIB_FILES="$(call kit_libs,SS) $(MACRO_LIBS)" \
  FAST_LIB_FILES="$(call kit_libs,FF) $(MACRO_LIBS)" \
  LIB_FILES="$(call kit_libs,FF) $(MACRO_LIBS)"
KIT_RC_ARGS = LAYER_PARASITICS_FILE=$(KIT_BUILD)/setRC.tcl RCX_RULES=$(KIT_BUILD)/rcx_patterns.rules

ORFS_UPDATE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(KEYER_ROOT)/flow/config.mk \
  KEYER_ROOT=$(KEYER_ROOT) FLOW_BUILD=$(FLOW_BUILD) LANES=$(LANES) \
  RTL_FILES="$(RTL_FILES)" SDC=$(SDC) \
  DONT_USE_CELLS="$(DONT_USE_CELLS)" \
  WORK_HOME=$(UPDATE_BUILD) RESULTS_DIR=$(UPDATE_RESULTS) LOG_DIR=$(UPDATE_BUILD)/logs \
  REPORTS_DIR=$(UPDATE_BUILD)/reports OBJECTS_DIR=$(UPDATE_BUILD)/objects \
  UPDATE_DIR=$(KEYER_ROOT)/flow/update KIT_BUILD=$(KIT_BUILD) \
  UPDATE_SPEF=$(UPDATE_BUILD)/objects/frozen_raised.spef UPDATE_PLAN=$(UPDATE_BUILD)/objects/replacement_plan.txt \
  $(KIT_RC_ARGS) $(ORFS_ARGS)

kit_hash := $(call hash,flow/kit/update_kit.py flow/update/replacements.txt,kit)
update_hash := $(call hash,flow/update/common.tcl flow/update/edit.tcl,$(eco_hash) $(kit_hash))
baseline_hash := $(call hash,flow/update/baseline.tcl,$(update_hash))
replace_hash := $(call hash,flow/update/replace.tcl,$(baseline_hash))
repair_hash := $(call hash,flow/update/extract.tcl flow/update/repair.tcl flow/update/clock_skew.tcl flow/settings/update.mk,$(replace_hash))
hold_hash := $(call hash,flow/update/extract.tcl flow/update/repair.tcl flow/settings/update.mk,$(repair_hash))
cuts_hash := $(call hash,flow/update/cuts.tcl flow/update/cut_keepouts.txt,$(hold_hash))
update_final_hash := $(call hash,flow/update/relib.tcl flow/update/extract.tcl flow/update/frozen_except.py flow/settings/final.mk flow/final_rc.tcl,$(cuts_hash))

update_stamp = $(UPDATE_BUILD)/stamps/$(1).$($(1)_hash)
update_stages = baseline replace repair hold cuts update_final
clear_update_from = rm -f $(foreach s,$(wordlist $(1),$(words $(update_stages)),$(update_stages)),$(UPDATE_BUILD)/stamps/$(s).*)

include flow/settings/update.mk

.PHONY: kit update-baseline update-replace update-repair update-hold update-cuts update

kit: $(KIT_BUILD)/stamps/kit.$(kit_hash)
update-baseline: $(call update_stamp,baseline)
update-replace: $(call update_stamp,replace)

$(KIT_BUILD)/stamps/kit.$(kit_hash):
	rm -rf $(KIT_BUILD)
	$(PYTHON) flow/kit/update_kit.py --platform $(KIT_DIR) --output $(KIT_BUILD) --vt $(kit_vts) \
	  --replacements flow/update/replacements.txt
	mkdir -p $(dir $@)
	touch $@

# the frozen database at raised capacitance, with its cells' stock views
$(call update_stamp,baseline): $(call stamp,eco) $(KIT_BUILD)/stamps/kit.$(kit_hash)
	rm -rf $(UPDATE_BUILD)
	mkdir -p $(UPDATE_RESULTS) $(UPDATE_BUILD)/logs $(UPDATE_BUILD)/reports $(UPDATE_BUILD)/objects $(UPDATE_BUILD)/stamps
	cp $(FROZEN)/6_final.odb $(UPDATE_RESULTS)/frozen.odb
	cp $(FROZEN)/6_final.sdc $(UPDATE_RESULTS)/frozen.sdc
	$(ORFS_UPDATE) run RUN_SCRIPT=$(KEYER_ROOT)/flow/update/baseline.tcl RUN_LOG_NAME_STEM=7_0_baseline
	test -s $(UPDATE_BUILD)/objects/replacement_plan.txt
	touch $@

$(call update_stamp,replace): $(call update_stamp,baseline)
	$(call clear_update_from,2)
	rm -f $(UPDATE_RESULTS)/7_1_*
	$(ORFS_UPDATE) $(KIT_ARGS) run RUN_SCRIPT=$(KEYER_ROOT)/flow/update/replace.tcl RUN_LOG_NAME_STEM=7_1_replace \
	  UPDATE_OUTPUT=7_1_replace.odb
	test -s $(UPDATE_RESULTS)/7_1_replace.odb
	touch $@

# a timing round: extract the round before in a session of its own, then repair and route
define update_round
	$(ORFS_UPDATE) $(KIT_ARGS) run RUN_SCRIPT=$(KEYER_ROOT)/flow/update/extract.tcl RUN_LOG_NAME_STEM=$(basename $(1))_extract \
	  UPDATE_INPUT=$(1)
	pins="$(UPDATE_ACCESS_PINS)"; \
	for attempt in 1 2 3 4; do \
	  $(ORFS_UPDATE) $(KIT_ARGS) run RUN_SCRIPT=$(KEYER_ROOT)/flow/update/repair.tcl RUN_LOG_NAME_STEM=$(basename $(2)) \
	    UPDATE_INPUT=$(1) UPDATE_OUTPUT=$(2) UPDATE_BALANCE_CLOCK=$(3) UPDATE_ACCESS_PINS="$$pins" && break; \
	  found=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(UPDATE_BUILD)/logs/$(basename $(2)).log | sed 's/\\//g'); \
	  test -n "$$found" || exit 1; \
	  cp $(UPDATE_BUILD)/logs/$(basename $(2)).log $(UPDATE_BUILD)/logs/$(basename $(2))_attempt$$attempt.log; \
	  pins="$$pins $$found"; \
	  echo "update: $(2) again, with the access pins$$pins"; \
	done
	test -s $(UPDATE_RESULTS)/$(2)
endef

update-repair: $(call update_stamp,repair)
update-hold: $(call update_stamp,hold)
update-cuts: $(call update_stamp,cuts)
update: $(call update_stamp,update_final) $(RESULTS)/1_2_yosys_kit.v

# The synthesized netlist with its banned cells mapped by the same table, for the ECO
# sign-off's equivalence and size checks, whose views lack the banned cells
$(RESULTS)/1_2_yosys_kit.v: $(call stamp,synth) $(KIT_BUILD)/stamps/kit.$(kit_hash) flow/update/map_netlist.py
	$(PYTHON) flow/update/map_netlist.py $(RESULTS)/1_2_yosys.v --replacements flow/update/replacements.txt \
	  --banned $(KIT_BUILD)/banned.txt --output $@

$(call update_stamp,repair): $(call update_stamp,replace)
	$(call clear_update_from,3)
	rm -f $(UPDATE_RESULTS)/7_2_*
	$(call update_round,7_1_replace.odb,7_2_repair.odb,1)
	touch $@

$(call update_stamp,hold): $(call update_stamp,repair)
	$(call clear_update_from,4)
	rm -f $(UPDATE_RESULTS)/7_3_*
	$(call update_round,7_2_repair.odb,7_3_repair.odb,0)
	touch $@

# routed cuts kept clear of in-cell cuts where the router's LEF lacks the deck's rule
$(call update_stamp,cuts): $(call update_stamp,hold)
	$(call clear_update_from,5)
	rm -f $(UPDATE_RESULTS)/7_4_*
	$(ORFS_UPDATE) $(KIT_ARGS) run RUN_SCRIPT=$(KEYER_ROOT)/flow/update/cuts.tcl RUN_LOG_NAME_STEM=7_4_cuts \
	  UPDATE_INPUT=7_3_repair.odb UPDATE_OUTPUT=7_4_cuts.odb
	test -s $(UPDATE_RESULTS)/7_4_cuts.odb
	touch $@

# the last round's timing at the updated rules, its database on the updated kit's LEF,
# and the flow's final report and GDS on that
$(call update_stamp,update_final): $(call update_stamp,cuts)
	$(call clear_update_from,6)
	rm -f $(UPDATE_RESULTS)/6_*
	$(ORFS_UPDATE) $(KIT_ARGS) run RUN_SCRIPT=$(KEYER_ROOT)/flow/update/extract.tcl RUN_LOG_NAME_STEM=7_4_cuts_extract \
	  UPDATE_INPUT=7_4_cuts.odb
	$(ORFS_UPDATE) $(KIT_ARGS) run RUN_SCRIPT=$(KEYER_ROOT)/flow/update/relib.tcl RUN_LOG_NAME_STEM=7_5_relib \
	  UPDATE_INPUT=7_4_cuts.odb
	$(ORFS_UPDATE) $(KIT_ARGS) do-6_report do-gds
	cp $(UPDATE_RESULTS)/6_1_fill.sdc $(UPDATE_RESULTS)/6_final.sdc
	openroad -python -no_splash -exit flow/update/frozen_except.py $(FROZEN)/6_final.odb $(UPDATE_RESULTS)/6_final.odb \
	  --start $(patsubst $(KEYER_ROOT)/%,%,$(FROZEN))/6_final.odb --output $(UPDATE_BUILD)/reports/keyer_update_frozen.toml
	touch $@

# the sign-off's [frozen] table, committed beside the configuration
.PHONY: update-frozen-table
update-frozen-table: $(call update_stamp,update_final)
	cp $(UPDATE_BUILD)/reports/keyer_update_frozen.toml signoff/keyer_update_frozen.toml

# the ECO's stop must refuse the frozen database, whose banned cells are still in place
.PHONY: test-update-stop
test-update-stop: $(KIT_BUILD)/stamps/kit.$(kit_hash)
	mkdir -p $(KEYER_ROOT)/build/checks/update_stop
	! UPDATE_DIR=$(KEYER_ROOT)/flow/update KIT_BUILD=$(KIT_BUILD) \
	  FAULT_DATABASE=$(FROZEN)/6_final.odb openroad -threads 2 -no_init -no_splash -exit tests/faults/update_stop.tcl \
	  > $(KEYER_ROOT)/build/checks/update_stop/frozen.log 2>&1
	grep "update: 6353 banned instances remain" $(KEYER_ROOT)/build/checks/update_stop/frozen.log

# the README's picture of the ECO database as it stands, scaled to 900 pixels
.PHONY: update-route-report
update-route-report:
	IMAGE_DB=$(UPDATE_RESULTS)/6_final.odb IMAGE_FILE=$(UPDATE_BUILD)/route.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -gui -exit flow/route_image.tcl
	convert $(UPDATE_BUILD)/route.png -resize 900x doc/images/keyer_update_routed.png
