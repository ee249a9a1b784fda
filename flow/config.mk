# KEYER_ROOT, FLOW_BUILD, LANES, RTL_FILES and SDC come from the Makefile
export DESIGN_NAME = keyer
export DESIGN_NICKNAME = keyer
export PLATFORM = asap7

export FLOW_DIR = $(KEYER_ROOT)/flow
export KIT_DIR = $(FLOW_HOME)/platforms/asap7

# LVT first, so flops and clock buffers are LVT and repair may reach for SLVT
export ASAP7_USE_VT = LVT SLVT

# macros
export ADDITIONAL_LEFS = $(KIT_DIR)/lef/fakeram7_2048x39.lef \
                         $(KIT_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(KIT_DIR)/lib/NLDM/fakeram7_2048x39.lib \
                         $(FLOW_BUILD)/views/fakeram7_64x256.lib

# corners, both with the macros' typical views
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# signals on M2 to M7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

export NUM_CORES = 8
export OR_SEED = 1
export SKIP_REPORT_METRICS = 1

# stage settings, in flow order
include $(FLOW_DIR)/settings/synth.mk
include $(FLOW_DIR)/settings/floorplan.mk
include $(FLOW_DIR)/settings/place.mk
include $(FLOW_DIR)/settings/cts.mk
include $(FLOW_DIR)/settings/route.mk
include $(FLOW_DIR)/settings/final.mk
