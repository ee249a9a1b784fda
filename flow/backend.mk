cts_hash := $(call hash,flow/settings/cts.mk flow/cts_prepare.tcl flow/cts_attach_macros.tcl flow/cts_repair.tcl,$(place_hash))
route_hash := $(call hash,flow/settings/route.mk flow/route_layers.tcl flow/route_antennas.tcl,$(cts_hash))
final_hash := $(call hash,flow/settings/final.mk flow/final_rc.tcl,$(route_hash))
stages += cts route final

.PHONY: cts route final route-report

cts: $(call stamp,cts)
route: $(call stamp,route)
final: $(call stamp,final)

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

# a picture of the routed layout as it stands, without rebuilding it
route-report:
	IMAGE_DB=$(RESULTS)/6_final.odb IMAGE_FILE=$(FLOW_BUILD)/route.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -gui -exit flow/route_image.tcl
