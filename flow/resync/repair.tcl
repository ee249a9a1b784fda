# A timing round of the resynchronization ECO: slew, setup at the slow corner and
# hold at the fast one are repaired against the parasitics extracted from the wires
# of the stage before, and only the changed nets are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(UPDATE_DIR)/common.tcl
source $::env(UPDATE_DIR)/edit.tcl
source $::env(RESYNC_DIR)/common.tcl
resync_load $::env(RESYNC_INPUT)
set ::env(UPDATE_OUTPUT) $::env(RESYNC_OUTPUT)

# The kit-update rounds read the SDC that the database carries and then the committed
# SDC again before the parasitics, so at_mean_arrival took as each port's reference
# the register nearest the mean of a tree without wires, some ps off the mean that
# sign-off finds with them. Here the parasitics come first.
resync_constrain $::env(OBJECTS_DIR)/[file rootname $::env(RESYNC_INPUT)].spef {slow fast}
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set_dont_use [dict keys [resync_banned]]
report_update_state "[file rootname $::env(RESYNC_INPUT)] before repair"
resync_port_hold "[file rootname $::env(RESYNC_INPUT)] before repair"

snapshot_design
remove_fillers
set_routing_layers -signal M2-M7 -clock M5-M7
global_route -start_incremental

repair_design -slew_margin $::env(UPDATE_SLEW_MARGIN) -cap_margin $::env(UPDATE_SLEW_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(UPDATE_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(UPDATE_HOLD_MARGIN) -setup_margin $::env(UPDATE_SETUP_MARGIN) -skip_buffer_removal -verbose
report_update_state "[file rootname $::env(RESYNC_INPUT)] after repair, new nets without wires"

legalize_changes {}

# an untouched pin that lost its access point (DRT-1231) has its cell's nets routed anew
if {[env_var_exists_and_non_empty RESYNC_ACCESS_PINS]} {
  set instances [resync_instances]
  foreach pin $::env(RESYNC_ACCESS_PINS) {
    set name [string map {\\ ""} [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {![dict exists $instances $name]} {
      error "resync: no instance for $pin"
    }
    dict set ::changed [[dict get $instances $name] getName] 1
    puts "resync: $name routed anew for the access point of $pin"
  }
}
if {[dict size $::changed]} {
  resync_route_changes
} else {
  puts "resync: the round changed no cell, so every wire stays"
}
resync_finish [file rootname $::env(RESYNC_OUTPUT)]
