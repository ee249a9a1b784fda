# route_layers.tcl also sets the layers that the detailed router reads: signals on
# M2 to M7, because M8 and M9 carry the supplies
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_antennas.tcl

# antennas are repaired in POST_GLOBAL_ROUTE_TCL instead
export SKIP_ANTENNA_REPAIR = 1

# decap cells carry M1 shapes of their own, which can break spacing to wires that are already routed
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
