set_wire_rc -clock -layer M5

set block [ord::get_db_block]

proc gate_sinks {gate} {
  set sinks {}
  foreach pin [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$pin isOutputSignal]} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# halves along the longer side until no group is over the size or the span
proc split_by_location {pins size span} {
  if {[llength $pins] <= 1} {
    return [list $pins]
  }
  set points {}
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] x y
    lappend points [list $pin $x $y]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] <= $size && $width + $height <= $span} {
    return [list $pins]
  }
  set points [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $points] / 2}]
  set first [lmap point [lrange $points 0 [expr {$half - 1}]] {lindex $point 0}]
  set second [lmap point [lrange $points $half end] {lindex $point 0}]
  concat [split_by_location $first $size $span] [split_by_location $second $size $span]
}

proc centroid {pins} {
  set x 0
  set y 0
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] px py
    incr x $px
    incr y $py
  }
  list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
}

# A clock gate drives up to a few hundred registers spread over half the die, and
# the tree behind it puts them far later than its own clock pin. Each gate is cloned
# for every group of nearby registers, so that it drives its group directly and the
# gates are sinks of the tree like the registers.
set group_size 16
set group_span [expr {30 * [$block getDbUnitsPerMicron]}]
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set clones 0
foreach gate $gates {
  $gate swapMaster $gate_master
  # a gate behind this one gets a clone of its own, which drives it fast
  set registers {}
  set groups {}
  foreach pin [gate_sinks $gate] {
    if {[string match ICG* [[[$pin getInst] getMaster] getName]]} {
      lappend groups [list $pin]
    } else {
      lappend registers $pin
    }
  }
  if {[llength $registers]} {
    set groups [concat [split_by_location $registers $group_size $group_span] $groups]
  }
  set output [[$gate findITerm GCLK] getNet]
  lassign [centroid [lindex $groups 0]] x y
  $gate setLocation $x $y
  set part 0
  foreach group [lrange $groups 1 end] {
    incr part
    set clone [odb::dbInst_create $block $gate_master "[$gate getName]_part$part"]
    foreach input {CLK ENA SE} {
      [$clone findITerm $input] connect [[$gate findITerm $input] getNet]
    }
    set net [odb::dbNet_create $block "[$output getName]_part$part"]
    [$clone findITerm GCLK] connect $net
    foreach pin $group {
      $pin disconnect
      $pin connect $net
    }
    lassign [centroid $group] x y
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr clones
  }
}
puts "[llength $gates] clock gates, $clones clones for groups of at most $group_size registers within [expr {$group_span / [$block getDbUnitsPerMicron]}] um"

# A root buffer at each clock pin, so that the port's driver sees one short wire
# and the trunk to the middle of the sinks starts strong.
set root_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set ::clock_roots {}
set ::clock_root_buffers {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $port]]
    set net [$bterm getNet]
    set root [odb::dbInst_create $block $root_master "clock_root_[$net getName]"]
    set tree [odb::dbNet_create $block "[$net getName]_root"]
    foreach pin [$net getITerms] {
      $pin disconnect
      $pin connect $tree
    }
    [$root findITerm A] connect $net
    [$root findITerm Y] connect $tree
    $tree setSigType CLOCK
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    foreach row [$block getRows] {
      set span [$row getBBox]
      if {$x < [$span xMin] || $x > [$span xMax] - [$root_master getWidth]} continue
      set distance [expr {abs([lindex [$row getOrigin] 1] - $y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $row
        set nearest_distance $distance
      }
    }
    lassign [$nearest getOrigin] row_x row_y
    set site [[$nearest getSite] getWidth]
    set x [expr {$row_x + (($x - $row_x) / $site) * $site}]
    $root setOrient [$nearest getOrient]
    $root setLocation $x $row_y
    # FIRM keeps the tree builder from moving it to the middle of the sinks
    $root setPlacementStatus FIRM
    lappend ::clock_root_buffers [$root getName]
    lappend ::clock_roots [$tree getName]
  }
}
puts "root buffers on [join $::clock_roots {, }]"

# The tree builder gives macros a tree of their own, which clocks them far from
# their registers, so their clock pins leave the net until the register tree stands.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend ::macro_clock_pins [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
puts "clock pins of [llength $::macro_clock_pins] macros disconnected"
