export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 20
export TNS_END_PERCENT = 100

# with the xp cells free, buffer_ports would pick the HB3xp67 delay cell for every port
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_L
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/connect_supplies.tcl
