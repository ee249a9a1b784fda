# Hold at the input ports of a database read two ways: as the kit-update flow's
# rounds read it (the SDC that the database carries, then the committed SDC again
# before the parasitics) and as the resynchronization rounds and sign-off read it
# (parasitics, then the committed SDC alone)
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(UPDATE_DIR)/common.tcl
source $::env(RESYNC_DIR)/common.tcl
set spef $::env(OBJECTS_DIR)/[file rootname $::env(RESYNC_INPUT)].spef
set corners $::env(CORNERS)

if {$::env(RESYNC_READING) eq "update"} {
  load_design $::env(RESYNC_INPUT) [file rootname $::env(RESYNC_INPUT)].sdc
  set ::clock_tree_built 1
  read_sdc $::env(KEYER_SDC_FILE)
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports {scan_en test_mode}]
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
} else {
  resync_load $::env(RESYNC_INPUT)
  resync_constrain $spef $corners 0
}

report_checks -path_delay min -to [get_pins [string map {[ \\[ ] \\]} $::env(RESYNC_PORT_ENDPOINT)]] -format full_clock_expanded -digits 1
resync_port_hold "[file rootname $::env(RESYNC_INPUT)], $::env(RESYNC_READING) reading, corners $corners"
