cts_hash := $(call hash,flow/settings/cts.mk flow/cts_prepare.tcl flow/cts_attach_macros.tcl flow/cts_repair.tcl,$(place_hash))
route_hash := $(call hash,flow/settings/route.mk flow/route_layers.tcl flow/route_antennas.tcl,$(cts_hash))
final_hash := $(call hash,flow/settings/final.mk flow/final_rc.tcl,$(route_hash))
eco_hash := $(call hash,flow/settings/eco.mk flow/eco_timing.tcl,$(final_hash))
stages += cts route final eco

.PHONY: cts route final eco route-report

cts: $(call stamp,cts)
route: $(call stamp,route)
final: $(call stamp,final)
eco: $(call stamp,eco)

$(call stamp,cts): $(call stamp,place)
	$(call clear_from,4)
	rm -f $(RESULTS)/4_*
	$(ORFS) do-cts
	touch $@

$(call stamp,route): $(call stamp,cts)
	$(call clear_from,5)
	rm -f $(RESULTS)/5_* $(RESULTS)/route.guide
	$(ORFS) do-route
	touch $@

# the final report writes the database and the DEF before it extracts parasitics
$(call stamp,final): $(call stamp,route)
	$(call clear_from,6)
	rm -f $(RESULTS)/6_*
	$(ORFS) do-final do-gds
	touch $@

# a picture of the final layout as it stands, without rebuilding it, and the
# README's copy of it scaled to 900 pixels
route-report:
	IMAGE_DB=$(FINAL)/6_final.odb IMAGE_FILE=$(FLOW_BUILD)/route.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -gui -exit flow/route_image.tcl
	convert $(FLOW_BUILD)/route.png -resize 900x doc/images/keyer_routed.png

# The timing ECO repairs what the extracted layout still misses and routes only the
# changed nets; the flow's final report and GDS steps then run again on its database.
ECO_BUILD := $(FLOW_BUILD)/eco
include flow/settings/eco.mk
ORFS_ECO = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(KEYER_ROOT)/flow/config.mk \
  KEYER_ROOT=$(KEYER_ROOT) FLOW_BUILD=$(FLOW_BUILD) LANES=$(LANES) \
  RTL_FILES="$(RTL_FILES)" SDC=$(SDC) \
  DONT_USE_CELLS="$(DONT_USE_CELLS)" \
  WORK_HOME=$(ECO_BUILD) RESULTS_DIR=$(ECO_BUILD)/results LOG_DIR=$(ECO_BUILD)/logs \
  REPORTS_DIR=$(ECO_BUILD)/reports OBJECTS_DIR=$(ECO_BUILD)/objects $(ORFS_ARGS)

$(call stamp,eco): $(call stamp,final)
	$(call clear_from,7)
	rm -rf $(ECO_BUILD)
	mkdir -p $(ECO_BUILD)/results $(ECO_BUILD)/logs $(ECO_BUILD)/reports $(ECO_BUILD)/objects
	$(ORFS) run RUN_SCRIPT=$(KEYER_ROOT)/flow/eco_timing.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_RESULTS_DIR=$(ECO_BUILD)/results
	test -s $(ECO_BUILD)/results/6_1_fill.odb
	$(ORFS_ECO) do-6_report do-gds
	cp $(ECO_BUILD)/results/6_1_fill.sdc $(ECO_BUILD)/results/6_final.sdc
	touch $@
