# procs that every step of the resynchronization ECO shares

# The database alone, with the corners' Liberty and the wire RC: no SDC yet, so that
# the port budgets are set only once the session's parasitics are read.
proc resync_load {odb} {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/$odb
  if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
    source $::env(PLATFORM_DIR)/derate.tcl
  }
  if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
    source $::env(LAYER_PARASITICS_FILE)
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
  }
}

# Parasitics first, then the committed SDC, whose at_mean_arrival picks each port's
# reference register against those parasitics, as sign-off reads it. The repairs
# also free the test enables, so that shift paths are repaired too.
proc resync_constrain {spef corners {free_test 1}} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(KEYER_SDC_FILE)
  set_propagated_clock [all_clocks]
  if {$free_test} {
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
}

proc resync_banned {} {
  set banned {}
  set stream [open $::env(RESYNC_BANNED)]
  foreach name [split [read $stream] "\n"] {
    if {$name ne ""} {
      dict set banned $name 1
    }
  }
  close $stream
  if {![dict size $banned]} {
    error "resync: $::env(RESYNC_BANNED) lists no master"
  }
  return $banned
}

# instance names without the escapes of the database, as the netlists print them
proc resync_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set found [string map {\\ ""} [$inst getName]] $inst
  }
  return $found
}

# cells of the start database, as name and master
proc resync_start_cells {} {
  set cells {}
  set stream [open $::env(OBJECTS_DIR)/start_cells.txt]
  foreach line [split [read $stream] "\n"] {
    if {[llength $line] == 2} {
      dict set cells [lindex $line 0] [lindex $line 1]
    }
  }
  close $stream
  return $cells
}

# new cells and start cells of another master
proc resync_changed_cells {} {
  set start [resync_start_cells]
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set type [[$inst getMaster] getType]
    if {$type eq "CORE_SPACER" || $type eq "CORE_WELLTAP"} continue
    set name [$inst getName]
    if {![dict exists $start $name] || [dict get $start $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}

# The ECO stops on a banned master or an unrouted net. A dry run on the frozen
# database, whose banned cells are still in place, stops only on new or resized ones.
proc resync_check_database {} {
  set banned [resync_banned]
  set cells [[ord::get_db_block] getInsts]
  if {[env_var_equals RESYNC_DRY_RUN 1]} {
    set cells [resync_changed_cells]
  }
  set left {}
  foreach inst $cells {
    if {[dict exists $banned [[$inst getMaster] getName]]} {
      lappend left [$inst getName]
    }
  }
  if {[llength $left]} {
    error "resync: [llength $left] banned instances, among them [lrange $left 0 4]"
  }
  if {![design_is_routed]} {
    error "resync: nets are left unrouted"
  }
}

# The database and its DEF are written here, and parasitics are extracted only in a
# later session: extraction rewrites the wires of the database that holds them.
proc resync_finish {stem} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  resync_check_database

  write_db $::env(RESULTS_DIR)/$stem.odb
  write_def $::env(RESULTS_DIR)/$stem.def
  set block [ord::get_db_block]
  set stream [open $::env(RESULTS_DIR)/$stem.counts w]
  puts $stream [list instances [llength [$block getInsts]] nets [llength [$block getNets]]]
  close $stream
  write_verilog $::env(RESULTS_DIR)/$stem.v
  file copy -force $::env(RESULTS_DIR)/start.sdc $::env(RESULTS_DIR)/$stem.sdc
}

# hold at the input-port endpoint that the kit-update flow and sign-off read apart,
# and the worst hold path from any input port
proc resync_port_hold {label} {
  set endpoint [get_pins [string map {[ \\[ ] \\]} $::env(RESYNC_PORT_ENDPOINT)]]
  if {[llength $endpoint] != 1} {
    error "resync: no pin $::env(RESYNC_PORT_ENDPOINT)"
  }
  set slack [get_property $endpoint slack_min]
  # clock ports and the test enables, which reach the clock gates, are no data ports
  set skip {scan_en test_mode}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend skip [get_full_name $source]
    }
  }
  set ports {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $skip} {
      lappend ports $port
    }
  }
  set path [lindex [find_timing_paths -from $ports -path_delay min -group_path_count 1 -sort_by_slack] 0]
  set worst [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "resync port hold %s: %.1f ps at %s; worst from a port %.1f ps, %s to %s" \
    $label $slack $::env(RESYNC_PORT_ENDPOINT) $worst $start $end]
}
