# Release 1.1 functional ECO: the resynchronization RTL of eco/ carried into the
# kit-update ECO database on the updated kit. Inputs are that database and the
# patched sources of `make resync-sources`.
RESYNC_BUILD ?= $(FLOW_BUILD)/resync
RESYNC_RESULTS := $(RESYNC_BUILD)/results
RESYNC_RTL_DIR ?= $(RESYNC_SOURCES)/rtl
RESYNC_RTL_FILES = $(RESYNC_RTL_DIR)/keyer_pkg.sv $(filter-out %/keyer_pkg.sv,$(sort $(wildcard $(RESYNC_RTL_DIR)/*.sv)))
RESYNC_START ?= $(UPDATE_RESULTS)

# The kit, extraction rules and banned list of the start database. A dry run on the
# frozen database takes the stock kit (RESYNC_KIT_ARGS empty) and RESYNC_DRY_RUN=1,
# which stops only on banned masters among new or resized cells.
RESYNC_KIT_ARGS ?= $(KIT_ARGS) $(KIT_RC_ARGS)
RESYNC_BANNED ?= $(KIT_BUILD)/banned.txt
RESYNC_DRY_RUN ?= 0

# cell functions for the comparison; the stock views, which still hold the banned cells
# of a start database
RESYNC_LIBERTY = $(foreach vt,$(kit_vts),$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(KIT_DIR)/lib/NLDM/asap7sc7p5t_$(group))) \
  $(KIT_DIR)/lib/NLDM/fakeram7_2048x39.lib $(RESYNC_BUILD)/views/fakeram7_64x256.lib

include flow/settings/resync.mk

ORFS_RESYNC = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(KEYER_ROOT)/flow/config.mk \
  KEYER_ROOT=$(KEYER_ROOT) FLOW_BUILD=$(RESYNC_BUILD) LANES=$(LANES) \
  RTL_FILES="$(RESYNC_RTL_FILES)" SDC=$(SDC) \
  DONT_USE_CELLS="$(DONT_USE_CELLS)" \
  WORK_HOME=$(RESYNC_BUILD) RESULTS_DIR=$(RESYNC_RESULTS) LOG_DIR=$(RESYNC_BUILD)/logs \
  REPORTS_DIR=$(RESYNC_BUILD)/reports OBJECTS_DIR=$(RESYNC_BUILD)/objects \
  UPDATE_DIR=$(KEYER_ROOT)/flow/update RESYNC_DIR=$(KEYER_ROOT)/flow/resync \
  RESYNC_BANNED=$(RESYNC_BANNED) RESYNC_DRY_RUN=$(RESYNC_DRY_RUN) $(ORFS_ARGS)

# each stage runs again when the content of its inputs or of the stage before it changes;
# the synthesis hash reads the patched sources, so `make resync` lays them out first and
# then runs the stages in a make of its own
resync_synth_hash := $(call hash,$(wildcard $(RESYNC_RTL_FILES)) $(SDC) flow/config.mk flow/settings/synth.mk flow/synth.tcl flow/dont_use.txt flow/views/fakeram_liberty.py flow/update/map_netlist.py,$(kit_hash) $(LANES) $(ORFS_ARGS))
resync_compare_hash := $(call hash,flow/resync/compare.py flow/resync/netlist.py,$(resync_synth_hash) $(update_final_hash))
resync_patch_hash := $(call hash,flow/resync/patch.tcl flow/resync/common.tcl flow/resync/units.py flow/update/edit.tcl flow/settings/resync.mk,$(resync_compare_hash))
resync_repair_hash := $(call hash,flow/resync/repair.tcl flow/resync/extract.tcl flow/settings/update.mk,$(resync_patch_hash))
resync_hold_hash := $(call hash,flow/resync/repair.tcl flow/resync/extract.tcl flow/settings/update.mk,$(resync_repair_hash))
resync_cuts_hash := $(call hash,flow/resync/cuts.tcl,$(resync_hold_hash))
resync_final_hash := $(call hash,flow/resync/relib.tcl flow/resync/extract.tcl flow/resync/frozen_except.py flow/settings/final.mk flow/final_rc.tcl,$(resync_cuts_hash))

resync_stamp = $(RESYNC_BUILD)/stamps/$(1).$(resync_$(1)_hash)
resync_stages = synth compare patch repair hold cuts final
clear_resync_from = rm -f $(foreach s,$(wordlist $(1),$(words $(resync_stages)),$(resync_stages)),$(RESYNC_BUILD)/stamps/$(s).*)

.PHONY: resync resync-flow resync-synth resync-compare resync-patch resync-repair resync-hold resync-cuts resync-port-hold

resync:
	$(MAKE) --no-print-directory resync-sources
	$(MAKE) --no-print-directory resync-flow

resync-flow: $(call resync_stamp,final)
resync-synth: $(call resync_stamp,synth)
resync-compare: $(call resync_stamp,compare)
resync-patch: $(call resync_stamp,patch)
resync-repair: $(call resync_stamp,repair)
resync-hold: $(call resync_stamp,hold)
resync-cuts: $(call resync_stamp,cuts)

# synthesis of the patched RTL with the script and settings of 1.0, then its banned
# cells mapped by the kit update's table
$(RESYNC_BUILD)/views/fakeram7_64x256.lib: flow/views/fakeram_liberty.py $(KIT_DIR)/lef/fakeram7_64x256.lef
	$(PYTHON) flow/views/fakeram_liberty.py --template $(KIT_DIR)/lib/NLDM/fakeram7_2048x39.lib \
	  --lef $(KIT_DIR)/lef/fakeram7_64x256.lef --macro fakeram7_64x256 --output $@

$(call resync_stamp,synth): $(KIT_BUILD)/stamps/kit.$(kit_hash) | $(RESYNC_BUILD)/views/fakeram7_64x256.lib
	test -s $(RESYNC_RTL_DIR)/keyer.sv || { echo "resync: no patched RTL in $(RESYNC_RTL_DIR), run make resync-sources"; exit 1; }
	$(call clear_resync_from,1)
	rm -f $(RESYNC_RESULTS)/1_* $(RESYNC_RESULTS)/clock_period.txt
	$(ORFS_RESYNC) $(RESYNC_RESULTS)/clock_period.txt do-yosys-canonicalize do-yosys do-1_synth
	$(PYTHON) flow/cell_count.py $(RESYNC_RESULTS)/1_2_yosys.v --lef $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  | tee $(RESYNC_BUILD)/reports/synth_cells.txt
	$(PYTHON) flow/update/map_netlist.py $(RESYNC_RESULTS)/1_2_yosys.v --replacements flow/update/replacements.txt \
	  --banned $(KIT_BUILD)/banned.txt --output $(RESYNC_RESULTS)/1_2_yosys_kit.v
	mkdir -p $(dir $@)
	touch $@

# register by register against the start database's netlist, on a copy of that
# database, which the flow never writes; the patch for the next stage
$(call resync_stamp,compare): $(call resync_stamp,synth) $(call update_stamp,update_final)
	$(call clear_resync_from,2)
	test -s $(RESYNC_START)/6_final.odb || { echo "resync: no start database $(RESYNC_START)/6_final.odb"; exit 1; }
	mkdir -p $(RESYNC_RESULTS) $(RESYNC_BUILD)/objects $(RESYNC_BUILD)/reports $(RESYNC_BUILD)/logs
	rm -f $(RESYNC_RESULTS)/8_* $(RESYNC_RESULTS)/6_*
	cp $(RESYNC_START)/6_final.v $(RESYNC_RESULTS)/start.v
	cp $(RESYNC_START)/6_final.sdc $(RESYNC_RESULTS)/start.sdc
	cp $(RESYNC_START)/6_final.odb $(RESYNC_RESULTS)/start.odb
	$(PYTHON) flow/resync/compare.py $(RESYNC_RESULTS)/1_2_yosys_kit.v $(RESYNC_RESULTS)/start.v \
	  --liberty $(RESYNC_LIBERTY) --report $(RESYNC_BUILD)/reports/compare.txt --patch $(RESYNC_BUILD)/objects/patch.txt.tmp
	mv $(RESYNC_BUILD)/objects/patch.txt.tmp $(RESYNC_BUILD)/objects/patch.txt
	touch $@

# A stage on a routed database; an untouched pin without access point (DRT-1231) runs
# it again with that pin, whose cell's nets are then routed anew.
define resync_stage
	pins="$(RESYNC_ACCESS_PINS)"; \
	for attempt in 1 2 3 4; do \
	  $(ORFS_RESYNC) $(RESYNC_KIT_ARGS) run RUN_SCRIPT=$(KEYER_ROOT)/flow/resync/$(1) RUN_LOG_NAME_STEM=$(basename $(3)) \
	    RESYNC_INPUT=$(2) RESYNC_OUTPUT=$(3) RESYNC_PATCH=$(RESYNC_BUILD)/objects/patch.txt RESYNC_ACCESS_PINS="$$pins" && break; \
	  found=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(RESYNC_BUILD)/logs/$(basename $(3)).log | sed 's/\\//g'); \
	  test -n "$$found" || exit 1; \
	  cp $(RESYNC_BUILD)/logs/$(basename $(3)).log $(RESYNC_BUILD)/logs/$(basename $(3))_attempt$$attempt.log; \
	  pins="$$pins $$found"; \
	  echo "resync: $(3) again, with the access pins$$pins"; \
	done
	test -s $(RESYNC_RESULTS)/$(3)
endef

define resync_extract
	$(ORFS_RESYNC) $(RESYNC_KIT_ARGS) run RUN_SCRIPT=$(KEYER_ROOT)/flow/resync/extract.tcl RUN_LOG_NAME_STEM=$(basename $(1))_extract \
	  RESYNC_INPUT=$(1)
endef

# the patch placed and routed, and its size by unit
$(call resync_stamp,patch): $(call resync_stamp,compare)
	$(call clear_resync_from,3)
	rm -f $(RESYNC_RESULTS)/8_* $(RESYNC_RESULTS)/6_*
	$(call resync_stage,patch.tcl,start.odb,8_1_patch.odb)
	$(PYTHON) flow/resync/compare.py $(RESYNC_RESULTS)/1_2_yosys_kit.v $(RESYNC_RESULTS)/8_1_patch.v \
	  --liberty $(RESYNC_LIBERTY) --report $(RESYNC_BUILD)/reports/compare_patched.txt --expect-equal
	$(PYTHON) flow/resync/units.py $(RESYNC_RESULTS)/start.v --liberty $(RESYNC_LIBERTY) \
	  --added $(RESYNC_BUILD)/reports/resync_added.txt --removed $(RESYNC_BUILD)/reports/resync_removed.txt \
	  --units $(RESYNC_BUILD)/reports/resync_removed_units.txt --report $(RESYNC_BUILD)/reports/patch_units.txt \
	  --limit $(RESYNC_PATCH_LIMIT)
	touch $@

# two timing rounds, each on the parasitics of the wires of the stage before
$(call resync_stamp,repair): $(call resync_stamp,patch)
	$(call clear_resync_from,4)
	rm -f $(RESYNC_RESULTS)/8_2_* $(RESYNC_RESULTS)/8_3_* $(RESYNC_RESULTS)/8_4_* $(RESYNC_RESULTS)/6_*
	$(call resync_extract,8_1_patch.odb)
	$(call resync_stage,repair.tcl,8_1_patch.odb,8_2_repair.odb)
	touch $@

$(call resync_stamp,hold): $(call resync_stamp,repair)
	$(call clear_resync_from,5)
	rm -f $(RESYNC_RESULTS)/8_3_* $(RESYNC_RESULTS)/8_4_* $(RESYNC_RESULTS)/6_*
	$(call resync_extract,8_2_repair.odb)
	$(call resync_stage,repair.tcl,8_2_repair.odb,8_3_repair.odb)
	touch $@

# routed cuts kept clear of the in-cell cuts of every new or resized cell
$(call resync_stamp,cuts): $(call resync_stamp,hold)
	$(call clear_resync_from,6)
	rm -f $(RESYNC_RESULTS)/8_4_* $(RESYNC_RESULTS)/6_*
	$(call resync_stage,cuts.tcl,8_3_repair.odb,8_4_cuts.odb)
	touch $@

# the last stage's timing, its database on the kit's LEF alone, the flow's final
# report (database and DEF written before extraction) and GDS, and the [frozen] table
$(call resync_stamp,final): $(call resync_stamp,cuts)
	$(call clear_resync_from,7)
	rm -f $(RESYNC_RESULTS)/6_*
	$(call resync_extract,8_4_cuts.odb)
	$(ORFS_RESYNC) $(RESYNC_KIT_ARGS) run RUN_SCRIPT=$(KEYER_ROOT)/flow/resync/relib.tcl RUN_LOG_NAME_STEM=8_5_relib \
	  RESYNC_INPUT=8_4_cuts.odb
	$(ORFS_RESYNC) $(RESYNC_KIT_ARGS) do-6_report do-gds
	cp $(RESYNC_RESULTS)/6_1_fill.sdc $(RESYNC_RESULTS)/6_final.sdc
	openroad -python -no_splash -exit flow/resync/frozen_except.py $(RESYNC_RESULTS)/start.odb $(RESYNC_RESULTS)/6_final.odb \
	  --start-path $(patsubst $(KEYER_ROOT)/%,%,$(RESYNC_START))/6_final.odb \
	  --units $(RESYNC_BUILD)/reports/resync_removed_units.txt --renamed $(RESYNC_BUILD)/reports/resync_renamed.txt \
	  --output $(RESYNC_BUILD)/reports/keyer_resync_frozen.toml
	test -s $(RESYNC_RESULTS)/6_final.gds
	touch $@

# hold at the input ports of the start and the final database, as the kit-update
# rounds read it and as the resynchronization rounds and sign-off read it, the last
# also with the fast corner alone as sign-off's hold session has it
resync-port-hold: $(call resync_stamp,final)
	cp $(RESYNC_START)/6_final.spef $(RESYNC_BUILD)/objects/start.spef
	cp $(RESYNC_RESULTS)/6_final.spef $(RESYNC_BUILD)/objects/6_final.spef
	for database in start 6_final; do \
	  for reading in update signoff; do \
	    $(ORFS_RESYNC) $(RESYNC_KIT_ARGS) run RUN_SCRIPT=$(KEYER_ROOT)/flow/resync/port_hold.tcl \
	      RUN_LOG_NAME_STEM=port_hold_$${database}_$$reading RESYNC_INPUT=$$database.odb RESYNC_READING=$$reading || exit 1; \
	  done; \
	  $(ORFS_RESYNC) $(RESYNC_KIT_ARGS) run RUN_SCRIPT=$(KEYER_ROOT)/flow/resync/port_hold.tcl \
	    RUN_LOG_NAME_STEM=port_hold_$${database}_fast RESYNC_INPUT=$$database.odb RESYNC_READING=signoff CORNERS=fast || exit 1; \
	done
	grep -h "^resync port hold" $(RESYNC_BUILD)/logs/port_hold_*.log | tee $(RESYNC_BUILD)/reports/port_hold.txt

# the generated [frozen] table of signoff/keyer_resync.toml, kept in the repository and
# compared with the built one by its [[rebuilt]] entry
.PHONY: resync-frozen-table
resync-frozen-table: $(call resync_stamp,final)
	cp $(RESYNC_BUILD)/reports/keyer_resync_frozen.toml signoff/keyer_resync_frozen.toml

# the README's picture of the release 1.1 database as it stands, scaled to 900 pixels
.PHONY: resync-route-report
resync-route-report:
	IMAGE_DB=$(RESYNC_RESULTS)/6_final.odb IMAGE_FILE=$(RESYNC_BUILD)/route.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -gui -exit flow/route_image.tcl
	convert $(RESYNC_BUILD)/route.png -resize 900x doc/images/keyer_resync_routed.png
