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

# The clock tree's root nets carry a non-default rule of double spacing, and the
# vias at their driver and load pins are tapered to the default rule. The detailed
# router drops the taper of a via that it writes back, and then counts the via's
# default spacing to the supply rail as a marker that no iteration removes: in the
# first patch route, four of the nine markers were such vias at the root buffers
# of both clocks. So the rule is taken off those nets for the route and put back
# after it; what the router writes back of them then keeps the default rule, which
# the tapered vias had anyway, and new wires beside them keep the default spacing.
proc resync_route_without_ndr {body} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      lappend held [list $net $rule]
      $net setNonDefaultRule NULL
    }
  }
  puts "resync: non-default rule taken off [llength $held] nets for the route: [lmap entry $held {[lindex $entry 0] getName}]"
  set failed [catch {uplevel 1 $body} message options]
  foreach entry $held {
    lassign $entry net rule
    $net setNonDefaultRule $rule
  }
  puts "resync: non-default rule put back on [llength $held] nets"
  if {$failed} {
    return -options $options $message
  }
}

# Nets named by the router's markers, power and ground left out
proc resync_marker_nets {report} {
  set nets {}
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach source [split [string trim $sources] " "] {
      if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
        dict set nets $name 1
      }
    }
  }
  close $stream
  return [dict keys $nets]
}

# Marker boxes of a router report, in database units
proc resync_marker_boxes {report} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set boxes {}
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [lmap v [list $x0 $y0 $x1 $y1] {expr {round($v * $dbu)}}]
    }
  }
  close $stream
  return $boxes
}

# New or resized cells within a micron of a marker move to other free sites: each is
# kept off its old place by a placement blockage and legalized with two free sites
# on either side while every other cell is locked. Returns the moved cells.
proc resync_move_marker_cells {report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach $dbu
  set moving {}
  foreach inst [resync_changed_cells] {
    set box [$inst getBBox]
    foreach marker [resync_marker_boxes $report] {
      lassign $marker x0 y0 x1 y1
      if {[$box xMin] < $x1 + $reach && [$box xMax] > $x0 - $reach && [$box yMin] < $y1 + $reach && [$box yMax] > $y0 - $reach} {
        lappend moving $inst
        break
      }
    }
  }
  if {![llength $moving]} {
    return {}
  }
  set blockages {}
  set names {}
  foreach inst $moving {
    set box [$inst getBBox]
    lappend blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend names [$inst getName]
    dpl::set_padding_inst $inst 2 2
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moving $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $moving {
    dpl::set_padding_inst $inst 0 0
  }
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  check_placement -verbose
  puts "resync: [llength $moving] cells at markers moved: [lmap inst $moving {list [$inst getName] [$inst getLocation]}]"
  return $moving
}

# The routing of the kit-update rounds (route_changes of flow/update/edit.tcl), with
# the non-default rule held off as above, in passes. A marker that the router keeps
# through its tenth iteration stays to the end: in the second patch route, 7 markers
# stood from the third iteration to the tenth and then grew to 147 by the
# forty-fourth. So the first pass ends after ten iterations. In the third patch
# route, three shorts on M2 at new cells stood at the same places after the nets of
# the markers had been routed anew from global routing on. So each later pass moves
# the new cells at the markers to other free sites and routes anew every net of
# those cells and the nets that the markers name, up to three passes in all.
proc resync_route_changes {} {
  set block [ord::get_db_block]
  set stem [file rootname $::env(RESYNC_OUTPUT)]
  set dirty_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set dirty [expr {![dict exists $::before_nets $name] || [dict get $::before_nets $name] ne [net_pins $net]}]
    if {!$dirty} {
      foreach pin [$net getITerms] {
        if {[dict exists $::changed [[$pin getInst] getName]]} {
          set dirty 1
          break
        }
      }
    }
    if {$dirty} {
      lappend dirty_nets $net
    }
  }
  puts "resync: [llength $dirty_nets] nets to route again"
  resync_route_without_ndr {
    foreach net $dirty_nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/${stem}_congestion.rpt
    repair_antennas -iterations 5 -ratio_margin 30
    set report $::env(REPORTS_DIR)/${stem}_route_drc.rpt
    detailed_route -output_drc $report -or_seed 1 -verbose 1 -droute_end_iter 10
    for {set pass 2} {$pass <= 3} {incr pass} {
      set names [resync_marker_nets $report]
      if {![llength $names]} break
      file copy -force $report $::env(REPORTS_DIR)/${stem}_route_drc_pass[expr {$pass - 1}].rpt
      puts "resync: routing pass $pass for the [llength $names] nets of the markers: $names"
      global_route -start_incremental
      foreach inst [resync_move_marker_cells $report] {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getName] ni $names} {
            lappend names [$net getName]
          }
        }
      }
      foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      puts "resync: [llength $names] nets routed anew in pass $pass"
      global_route -end_incremental
      if {$pass < 3} {
        detailed_route -output_drc $report -or_seed 1 -verbose 1 -droute_end_iter 10
      } else {
        detailed_route -output_drc $report -or_seed 1 -verbose 1
      }
    }
    check_antennas
  }
  resync_route_clean $::env(REPORTS_DIR)/${stem}_route_drc.rpt
}

# The router's markers of the stage, from the report that its detailed_route wrote:
# a stage that leaves any stops, since sign-off's routing and DRC checks would fail.
proc resync_route_clean {report} {
  if {![file exists $report]} {
    error "resync: the router wrote no marker report $report"
  }
  set stream [open $report]
  set text [read $stream]
  close $stream
  set markers [regexp -all -line {^\s*violation type:} $text]
  if {$markers} {
    error "resync: detailed routing left $markers markers, listed in $report"
  }
  puts "resync: detailed routing left no marker ($report)"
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
