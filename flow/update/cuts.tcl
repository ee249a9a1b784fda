# Keep-outs around in-cell via cuts (flow/update/cut_keepouts.txt): every net with a
# routed cut inside a keep-out loses its wires and is routed again with the keep-outs
# as cut-layer obstructions, which are then removed. The stage stops if a routed cut
# still stands inside a keep-out. No cell is placed, moved or resized.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(UPDATE_INPUT) frozen.sdc
source $::env(UPDATE_DIR)/common.tcl
source $::env(UPDATE_DIR)/edit.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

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

# keep-outs: layer name and box in database units
set keepouts {}
set stream [open $::env(UPDATE_DIR)/cut_keepouts.txt]
foreach line [split [read $stream] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[scan $line {%s %s %s %f} name pin layer_name keep] != 4} {
    error "cuts: cannot read the row '$line'"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "cuts: no instance $name"
  }
  set mterm [[$inst getMaster] findMTerm $pin]
  if {$mterm eq "NULL"} {
    error "cuts: [[$inst getMaster] getName] has no pin $pin"
  }
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL" || [$layer getType] ne "CUT"} {
    error "cuts: $layer_name is no cut layer"
  }
  set margin [expr {round($keep * $dbu)}]
  set count 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne $layer} continue
      lassign [placed_box $inst $box] x0 y0 x1 y1
      lappend keepouts [list $layer_name [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
      incr count
    }
  }
  if {!$count} {
    error "cuts: $name/$pin has no $layer_name cut"
  }
  puts "cuts: $count keep-outs of $keep um on $layer_name around $name/$pin ([[$inst getMaster] getName] [$inst getOrient])"
}
close $stream
if {![llength $keepouts]} {
  error "cuts: cut_keepouts.txt gives no keep-out"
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
      set via [$decoder getTechVia]
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "CUT"} continue
        set c [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        foreach keepout $::keepouts {
          lassign $keepout name k0 k1 k2 k3
          if {$name ne [$layer getName]} continue
          if {[lindex $c 2] > $k0 && [lindex $c 0] < $k2 && [lindex $c 3] > $k1 && [lindex $c 1] < $k3} {
            lappend found [list [$net getName] $c]
          }
        }
      }
    }
  }
  return $found
}

set before [cuts_in_keepouts]
set nets {}
foreach hit $before {
  lassign $hit name box
  puts "cuts: a cut of $name at [lmap v $box {expr {$v / double($::dbu)}}] stands in a keep-out"
  dict set nets $name 1
}

if {[dict size $nets]} {
  set obstructions {}
  foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1
    lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $name] $x0 $y0 $x1 $y1]
  }
  remove_fillers
  set_routing_layers -signal M2-M7 -clock M5-M7
  global_route -start_incremental
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    odb::dbWire_destroy [$net getWire]
  }
  puts "cuts: [dict size $nets] nets to route again: [dict keys $nets]"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/[file rootname $::env(UPDATE_OUTPUT)]_congestion.rpt
  repair_antennas -iterations 5 -ratio_margin 30
  detailed_route -output_drc $::env(REPORTS_DIR)/[file rootname $::env(UPDATE_OUTPUT)]_route_drc.rpt -or_seed 1 -verbose 1
  check_antennas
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
finish_database [file rootname $::env(UPDATE_OUTPUT)]
