# Keep-outs around the in-cell V1 cuts of every pin of every new or resized cell, and
# of the kit-update ECO's listed pins: every net with a routed cut inside one loses
# its wires and is routed again with the keep-outs as cut obstructions, which are then
# removed. The stage stops if a routed cut still stands inside a keep-out. No cell is
# placed, moved or resized.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(RESYNC_INPUT) [file rootname $::env(RESYNC_INPUT)].sdc
source $::env(UPDATE_DIR)/edit.tcl
source $::env(RESYNC_DIR)/common.tcl
set ::env(UPDATE_OUTPUT) $::env(RESYNC_OUTPUT)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set layer [$tech findLayer V1]
set margin [expr {round($::env(RESYNC_CUT_KEEPOUT) * $dbu)}]

# a master's box in the placed cell's coordinates, for the row orientations
proc placed_box {inst box} {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  set w [$master getWidth]
  set h [$master getHeight]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  switch [$inst getOrient] {
    R0 { return [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] }
    MX { return [list [expr {$x + $x0}] [expr {$y + $h - $y1}] [expr {$x + $x1}] [expr {$y + $h - $y0}]] }
    MY { return [list [expr {$x + $w - $x1}] [expr {$y + $y0}] [expr {$x + $w - $x0}] [expr {$y + $y1}]] }
    R180 { return [list [expr {$x + $w - $x1}] [expr {$y + $h - $y1}] [expr {$x + $w - $x0}] [expr {$y + $h - $y0}]] }
    default { error "cuts: [$inst getName] has orientation [$inst getOrient]" }
  }
}

proc pin_keepouts {inst mterm} {
  set found {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne $::layer} continue
      lassign [placed_box $inst $box] x0 y0 x1 y1
      lappend found [list [expr {$x0 - $::margin}] [expr {$y0 - $::margin}] [expr {$x1 + $::margin}] [expr {$y1 + $::margin}]]
    }
  }
  return $found
}

# every signal pin of the new and resized cells, found in the database
set keepouts {}
set cells 0
set pins 0
foreach inst [resync_changed_cells] {
  set counted 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set boxes [pin_keepouts $inst $mterm]
    if {[llength $boxes]} {
      lappend keepouts {*}$boxes
      incr pins
      set counted 1
    }
  }
  incr cells $counted
}
puts "cuts: [llength [resync_changed_cells]] new or resized cells, $cells with in-cell V1 cuts on $pins pins"

# the kit-update ECO's own rows stay kept
set stream [open $::env(UPDATE_DIR)/cut_keepouts.txt]
foreach line [split [read $stream] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  scan $line {%s %s} name pin
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "cuts: $name of the kit-update keep-outs is no longer in the database"
    continue
  }
  lappend keepouts {*}[pin_keepouts $inst [[$inst getMaster] findMTerm $pin]]
}
if {![llength $keepouts]} {
  puts "cuts: no keep-out to hold"
}

# routed cuts inside a keep-out, as net and cut box
proc cuts_in_keepouts {} {
  set found {}
  set decoder [odb::dbWireDecoder]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} break
      if {$op != $odb::dbWireDecoder_TECH_VIA} continue
      lassign [$decoder getPoint] x y
      foreach box [[$decoder getTechVia] getBoxes] {
        if {[$box getTechLayer] ne $::layer} continue
        set c [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        foreach keepout $::keepouts {
          lassign $keepout k0 k1 k2 k3
          if {[lindex $c 2] > $k0 && [lindex $c 0] < $k2 && [lindex $c 3] > $k1 && [lindex $c 1] < $k3} {
            lappend found [list [$net getName] $c]
          }
        }
      }
    }
  }
  return $found
}

set nets {}
foreach hit [cuts_in_keepouts] {
  lassign $hit name box
  puts "cuts: a cut of $name at [lmap v $box {expr {$v / double($::dbu)}}] stands in a keep-out"
  dict set nets $name 1
}

if {[dict size $nets]} {
  set obstructions {}
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    lappend obstructions [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
  }
  remove_fillers
  set_routing_layers -signal M2-M7 -clock M5-M7
  global_route -start_incremental
  foreach name [dict keys $nets] {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  puts "cuts: [dict size $nets] nets to route again: [dict keys $nets]"
  resync_route_without_ndr {
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/[file rootname $::env(RESYNC_OUTPUT)]_congestion.rpt
    repair_antennas -iterations 5 -ratio_margin 30
    detailed_route -output_drc $::env(REPORTS_DIR)/[file rootname $::env(RESYNC_OUTPUT)]_route_drc.rpt -or_seed 1 -verbose 1
    check_antennas
  }
  resync_route_clean $::env(REPORTS_DIR)/[file rootname $::env(RESYNC_OUTPUT)]_route_drc.rpt
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  set after [cuts_in_keepouts]
  if {[llength $after]} {
    error "cuts: [llength $after] routed cuts stand in a keep-out after routing: [lrange $after 0 4]"
  }
  puts "cuts: no routed cut stands in a keep-out"
} else {
  puts "cuts: no routed cut stands in a keep-out, so every wire stays"
}
resync_finish [file rootname $::env(RESYNC_OUTPUT)]
