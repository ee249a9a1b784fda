# Parasitics of a resynchronization ECO stage with the kit's extraction rules, in a
# session that writes no database, and the state of its timing
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(UPDATE_DIR)/common.tcl
source $::env(RESYNC_DIR)/common.tcl
resync_load $::env(RESYNC_INPUT)

source $::env(FLOW_DIR)/final_rc.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/[file rootname $::env(RESYNC_INPUT)].spef
write_spef $spef
resync_constrain $spef {slow fast}
report_update_state [file rootname $::env(RESYNC_INPUT)]
resync_port_hold [file rootname $::env(RESYNC_INPUT)]
