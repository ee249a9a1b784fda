set block [ord::get_db_block]

proc is_register_clock {pin} {
  set master [[[$pin getInst] getMaster] getName]
  expr {[$pin getMTerm] ne "NULL" && [[$pin getMTerm] getName] eq "CLK" && [regexp {^S?DFF|^SDF} $master]}
}

# leaf buffers of the tree below a net, those that clock registers or gates
proc clock_leaves {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} continue
      set inst [$pin getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set next [[$inst findITerm Y] getNet]
      if {$next eq "NULL"} continue
      lappend queue $next
      foreach load [$next getITerms] {
        if {[is_register_clock $load] || [string match ICG* [[[$load getInst] getMaster] getName]]} {
          lappend leaves $inst
          break
        }
      }
    }
  }
  return $leaves
}

# The tree builder hangs a few sinks on branch buffers above the leaf level,
# where they are clocked a stage early. Each such group gets a leaf buffer.
set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set early 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [string match clkbuf_leaf_* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  set sinks {}
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && ![string match BUF* [[[$load getInst] getMaster] getName]]} {
      lappend sinks $load
    }
  }
  if {![llength $sinks]} continue
  set buffer [odb::dbInst_create $block $leaf_master "[$inst getName]_early"]
  set leaf [odb::dbNet_create $block "[$net getName]_early"]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $leaf
  foreach load $sinks {
    $load disconnect
    $load connect $leaf
  }
  lassign [[[lindex $sinks 0] getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr early [llength $sinks]
}
puts "$early sinks on branch buffers moved behind a leaf buffer"

# Each macro clock pin gets a buffer of its own beside it, fed from the input
# net of the nearest leaf buffer, so that it is clocked at the leaf level without
# loading that leaf's registers.
set macro_buffer_master $leaf_master
foreach entry $::macro_clock_pins {
  lassign $entry name net_name
  set pin [[$block findInst $name] findITerm clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best NULL
  set best_distance 1e12
  foreach leaf [clock_leaves [$block findNet $net_name]] {
    lassign [$leaf getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no leaf of the $net_name tree for $name/clk"
  }
  set buffer [odb::dbInst_create $block $macro_buffer_master "${name}_clock_buffer"]
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  set net [odb::dbNet_create $block "${name}_clock"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {$x - [$macro_buffer_master getWidth]}] [expr {$y - [$macro_buffer_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "%s/clk beside a leaf of %s, %.1f um from the leaf buffer" $name [[[$best findITerm A] getNet] getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
