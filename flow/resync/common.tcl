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
    set unrouted {}
    foreach net [[ord::get_db_block] getNets] {
      if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted [$net getName]
      }
    }
    error "resync: [llength $unrouted] nets are left unrouted, among them [lrange $unrouted 0 9]"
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

# routed shapes of a net as {layers x0 y0 x1 y1}; a via lists its bottom and top layers
proc resync_wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  if {![info exists ::resync_path_itr]} {
    set ::resync_path_itr [odb::dbWirePathItr]
    set ::resync_path [odb::dbWirePath]
    set ::resync_path_shape [odb::dbWirePathShape]
  }
  set shapes {}
  $::resync_path_itr begin $wire
  while {[$::resync_path_itr getNextPath $::resync_path]} {
    while {[$::resync_path_itr getNextShape $::resync_path_shape]} {
      set shape [$::resync_path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      lappend shapes [list $layers [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

# Signal nets without a non-default rule that have a routed shape on one of layers
# inside one of boxes ({x0 y0 x1 y1} in database units)
proc resync_nets_over {boxes layers} {
  if {![llength $boxes]} {
    return {}
  }
  set grid 5000
  set bins {}
  lassign [lindex $boxes 0] ux0 uy0 ux1 uy1
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set ux0 [expr {min($ux0, $x0)}]; set uy0 [expr {min($uy0, $y0)}]
    set ux1 [expr {max($ux1, $x1)}]; set uy1 [expr {max($uy1, $y1)}]
    for {set gx [expr {$x0 / $grid}]} {$gx <= $x1 / $grid} {incr gx} {
      for {set gy [expr {$y0 / $grid}]} {$gy <= $y1 / $grid} {incr gy} {
        dict lappend bins $gx,$gy $box
      }
    }
  }
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getNonDefaultRule] ne "NULL" || [$net getWire] eq "NULL"} continue
    set hit 0
    foreach shape [resync_wire_shapes $net] {
      lassign $shape shape_layers x0 y0 x1 y1
      if {$x1 < $ux0 || $x0 > $ux1 || $y1 < $uy0 || $y0 > $uy1} continue
      set on 0
      foreach layer $shape_layers {
        if {$layer in $layers} { set on 1 }
      }
      if {!$on} continue
      set cx [expr {($x0 + $x1) / 2 / $grid}]
      set cy [expr {($y0 + $y1) / 2 / $grid}]
      # a shape is short beside its bins: look at the bins around its centre
      foreach gx [list [expr {$cx - 1}] $cx [expr {$cx + 1}]] {
        foreach gy [list [expr {$cy - 1}] $cy [expr {$cy + 1}]] {
          if {![dict exists $bins $gx,$gy]} continue
          foreach box [dict get $bins $gx,$gy] {
            lassign $box bx0 by0 bx1 by1
            if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
              set hit 1
              break
            }
          }
          if {$hit} break
        }
        if {$hit} break
      }
      if {$hit} break
    }
    if {$hit} {
      lappend found $net
    }
  }
  return $found
}

# The routing of the kit-update rounds (route_changes of flow/update/edit.tcl), with
# the non-default rule held off as above. Besides the nets whose pins changed or
# moved, every net with a routed shape on M1, V1 or M2 over a new, resized or moved
# cell loses its wires. The start database routed those nets over fillers or over
# cells that the patch removed, and the updated kit's cells have pins on M2 (the SE
# pin of SDFHx1 is an M2 bar across the cell) and small M1 pins with few access
# points. In each of the first four patch routes, three shorts on M2 stood at the
# same places through every iteration; in the first route's database each lies
# between the wire of a start net that the route was not given and a pin of a new
# cell: the SE bars of two new registers and the A pin of a new MAJIxp5.
# Later passes that moved the new cells at the markers are gone: in the fourth
# route, cells moved onto other start wires raised the markers from 3 to 11, and the
# second detailed_route of that session still reported the first short after the
# register whose SE bar it touched had moved away, which is not explained here.
# The second route grew from 7 markers at its tenth iteration to 147 at its
# forty-fourth, so the route ends after the twentieth. A route that leaves markers
# writes its database as <stage>_unclean.odb for diagnosis, and the stage stops.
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
      dict set dirty_nets $name $net
    }
  }
  puts "resync: [dict size $dirty_nets] nets to route again for their pins"
  # footprints of the changed cells, with the M2 spacing on either side
  set halo 36
  set boxes {}
  foreach name [dict keys $::changed] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [$box yMin] [expr {[$box xMax] + $halo}] [$box yMax]]
  }
  set over 0
  foreach net [resync_nets_over $boxes {M1 V1 M2}] {
    if {![dict exists $dirty_nets [$net getName]]} {
      dict set dirty_nets [$net getName] $net
      incr over
    }
  }
  puts "resync: $over more nets to route again, with wires on M1, V1 or M2 over [llength $boxes] changed cells"
  # each net's extent before its wires come off: box and highest routing level
  set extent {}
  dict for {name net} $dirty_nets {
    set box {}
    set top 0
    foreach shape [resync_wire_shapes $net] {
      lassign $shape layers x0 y0 x1 y1
      if {![llength $box]} {
        set box [list $x0 $y0 $x1 $y1]
      } else {
        lassign $box bx0 by0 bx1 by1
        set box [list [expr {min($bx0, $x0)}] [expr {min($by0, $y0)}] [expr {max($bx1, $x1)}] [expr {max($by1, $y1)}]]
      }
      foreach layer $layers {
        set level [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
        set top [expr {max($top, $level)}]
      }
    }
    dict set extent $name [list $box $top]
  }
  resync_route_without_ndr {
    dict for {name net} $dirty_nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/${stem}_congestion.rpt
    # Incremental global routing gives guides only to nets whose connections changed,
    # and the detailed router routes only nets with guides: the fifth patch run, the
    # first that took the wires off nets over changed cells, ended its detailed route
    # without markers and then stopped on nets left without wires, and in the sixth,
    # 93 such nets still had no guide after one pin of each had been taken off and put
    # back. Each net without guides gets one on every layer from M1 to M4, or to the
    # highest layer of its old wires, over the box of those wires and its pins with a
    # micron on every side; the route stops before the detailed router if a net that
    # lost its wires still has no guide.
    set tech [ord::get_db_tech]
    set die [$block getDieArea]
    set margin [$block getDbUnitsPerMicron]
    set guided 0
    dict for {name net} $dirty_nets {
      if {[llength [$net getGuides]] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
      lassign [dict get $extent $name] box top
      foreach term [concat [$net getITerms] [$net getBTerms]] {
        set pin [$term getBBox]
        if {![llength $box]} {
          set box [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
        } else {
          lassign $box bx0 by0 bx1 by1
          set box [list [expr {min($bx0, [$pin xMin])}] [expr {min($by0, [$pin yMin])}] [expr {max($bx1, [$pin xMax])}] [expr {max($by1, [$pin yMax])}]]
        }
      }
      lassign $box x0 y0 x1 y1
      set rect [odb::Rect]
      $rect init [expr {max([$die xMin], $x0 - $margin)}] [expr {max([$die yMin], $y0 - $margin)}] \
        [expr {min([$die xMax], $x1 + $margin)}] [expr {min([$die yMax], $y1 + $margin)}]
      for {set level 1} {$level <= max(4, $top)} {incr level} {
        set layer [$tech findRoutingLayer $level]
        odb::dbGuide_create $net $layer $layer $rect 0
      }
      incr guided
    }
    puts "resync: $guided nets to route again got guides from their old wires and pins"
    set unguided {}
    dict for {name net} $dirty_nets {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
        lappend unguided $name
      }
    }
    if {[llength $unguided]} {
      error "resync: global routing left [llength $unguided] nets to route again without guides, among them [lrange $unguided 0 9]"
    }
    repair_antennas -iterations 5 -ratio_margin 30
    detailed_route -output_drc $::env(REPORTS_DIR)/${stem}_route_drc.rpt -or_seed 1 -verbose 1 -droute_end_iter 20
    check_antennas
  }
  set report $::env(REPORTS_DIR)/${stem}_route_drc.rpt
  if {[file exists $report] && [file size $report] > 0} {
    write_db $::env(RESULTS_DIR)/${stem}_unclean.odb
  }
  resync_route_clean $report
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
