# The patch of flow/resync/compare.py on the start database: new cones, rewired
# endpoints, cells left driving nothing removed, new registers clocked and stitched
# into scan chains, new cells placed beside their connections and the touched nets
# routed again. Start cells stay where they are.
source $::env(SCRIPTS_DIR)/load.tcl
load_design start.odb start.sdc
source $::env(UPDATE_DIR)/edit.tcl
source $::env(RESYNC_DIR)/common.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::env(UPDATE_OUTPUT) $::env(RESYNC_OUTPUT)

set stream [open $::env(OBJECTS_DIR)/start_cells.txt w]
foreach inst [$block getInsts] {
  puts $stream [list [$inst getName] [[$inst getMaster] getName]]
}
close $stream

snapshot_design
remove_fillers
set_routing_layers -signal M2-M7 -clock M5-M7
global_route -start_incremental

set scan_enable [[$block findBTerm scan_en] getNet]

# Liveness: every cell behind an output port other than scan_out, or behind a macro,
# through every input pin but the scan input
proc live_cells {} {
  set block [ord::get_db_block]
  set live {}
  set queue {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && ![string match scan_out* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      lappend queue [$bterm getNet]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set live [$inst getName] 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend queue [$iterm getNet]
        }
      }
    }
  }
  set seen {}
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set net [lindex $queue $index]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $live [$inst getName]]} continue
      dict set live [$inst getName] 1
      foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [[$input getMTerm] getName] eq "SI"} continue
        if {[$input getNet] ne "NULL"} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  return $live
}

proc signal_cell {inst} {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      return 1
    }
  }
  return 0
}

set live_before [live_cells]
set dead_before {}
foreach inst [$block getInsts] {
  if {[signal_cell $inst] && ![dict exists $live_before [$inst getName]]} {
    dict set dead_before [$inst getName] 1
  }
}
puts "resync: [dict size $live_before] live cells before the patch, [dict size $dead_before] that drive no function (scan path, tree loads)"

# the patch
set instances [resync_instances]
set units {}
set new_cells {}
set new_flops {}
set clock_requests {}
set scan_requests {}
set rename_requests {}
set scan_enable_requests {}

# names as the database keeps them, with escaped brackets
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "resync: no master $name"
  }
  return $master
}

proc named_instance {name} {
  if {![dict exists $::instances $name]} {
    error "resync: the database has no instance $name"
  }
  return [dict get $::instances $name]
}

proc resolve {reference} {
  lassign $reference kind first second
  switch $kind {
    net {
      set net [$::block findNet [db_name $first]]
      if {$net eq "NULL"} {
        error "resync: no new net $first"
      }
      return $net
    }
    pin {
      set iterm [[named_instance $first] findITerm $second]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "resync: $first/$second has no net"
      }
      return [$iterm getNet]
    }
    port {
      set bterm [$::block findBTerm $first]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "resync: no net at the port $first"
      }
      return [$bterm getNet]
    }
    default {
      error "resync: cannot read the reference $reference"
    }
  }
}

proc new_instance {name master unit} {
  if {[$::block findInst [db_name $name]] ne "NULL"} {
    error "resync: $name already stands in the database"
  }
  set inst [odb::dbInst_create $::block [find_master $master] [db_name $name]]
  dict set ::instances $name $inst
  dict set ::units [$inst getName] $unit
  lappend ::new_cells $inst
  return $inst
}

# a clock gate and the clones that the tree step made of it
proc gate_copies {name} {
  set found {}
  set prefix "${name}_part"
  dict for {other inst} $::instances {
    if {$other eq $name || ([string first $prefix $other] == 0 && [string is digit -strict [string range $other [string length $prefix] end]])} {
      lappend found $inst
    }
  }
  return $found
}

proc reconnect {iterm net} {
  if {$iterm eq "NULL"} {
    error "resync: no such pin to reconnect"
  }
  $iterm disconnect
  $iterm connect $net
}

set stream [open $::env(RESYNC_PATCH)]
set plan [split [string trim [read $stream]] "\n"]
close $stream
set rewired 0
foreach line $plan {
  set kind [lindex $line 0]
  switch $kind {
    net {
      set name [db_name [lindex $line 1]]
      if {[$block findNet $name] ne "NULL"} {
        error "resync: net $name already stands in the database"
      }
      set net [odb::dbNet_create $block $name]
      $net setSigType SIGNAL
    }
    cell {
      lassign $line kind name master unit
      new_instance $name $master $unit
    }
    gate -
    flop {
      lassign $line kind name master unit
      set inst [new_instance $name $master $unit]
      lappend scan_enable_requests $inst
      if {$kind eq "flop"} {
        lappend new_flops $inst
      }
    }
    pin {
      lassign $line kind name pin reference
      set iterm [[named_instance $name] findITerm $pin]
      if {$iterm eq "NULL"} {
        error "resync: $name has no pin $pin"
      }
      $iterm connect [resolve $reference]
    }
    rewire {
      lassign $line kind name pin reference
      reconnect [[named_instance $name] findITerm $pin] [resolve $reference]
      incr rewired
    }
    rewire_gate {
      lassign $line kind name pin reference
      set net [resolve $reference]
      set count 0
      foreach inst [gate_copies $name] {
        reconnect [$inst findITerm $pin] $net
        incr count
      }
      if {!$count} {
        error "resync: no clock gate $name"
      }
      incr rewired $count
    }
    rewire_port {
      lassign $line kind name reference
      set bterm [$block findBTerm $name]
      $bterm disconnect
      $bterm connect [resolve $reference]
      incr rewired
    }
    clock {
      lappend clock_requests [lrange $line 1 end]
    }
    scan {
      lappend scan_requests [lrange $line 1 end]
    }
    rename {
      lappend rename_requests [lrange $line 1 end]
    }
    default {
      error "resync: cannot read the patch line $line"
    }
  }
}
puts "resync: [llength $new_cells] cells added ([llength $new_flops] registers), $rewired endpoint pins rewired"

# Cells that the patch left driving nothing. New clock gates get their registers
# only below, so new cells are kept here.
set live_after [live_cells]
set added {}
foreach inst $new_cells {
  dict set added [$inst getName] 1
}
set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[signal_cell $inst] && ![dict exists $live_after $name] && ![dict exists $dead_before $name] && ![dict exists $added $name]} {
    dict set candidates $name $inst
  }
}

# A cell whose function the patch took away may still drive a scan input, as a hold
# buffer on both paths does, or a kept cell of the scan path. It stays, as that path's.
proc feeds_kept {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set other [$load getInst]
      if {$other eq $inst || ![$load isInputSignal]} continue
      if {[[$load getMTerm] getName] eq "SI"} {
        return 1
      }
      if {[dict exists $::candidates [$other getName]]} continue
      foreach pin [$other getITerms] {
        if {[$pin isOutputSignal]} {
          return 1
        }
      }
    }
  }
  return 0
}

set scan_kept 0
set changed 1
while {$changed} {
  set changed 0
  dict for {name inst} $candidates {
    if {[string match SDF* [[$inst getMaster] getName]]} continue
    if {[feeds_kept $inst]} {
      dict unset candidates $name
      incr scan_kept
      set changed 1
    }
  }
}
set removed [dict values $candidates]
puts "resync: $scan_kept cells without function kept on the scan path"
# A net that lost its driver loses what else hangs on it without driving anything
# (antenna diodes, loads of the tree builder), and is then destroyed.
proc drop_undriven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    if {[dict exists $::removing [[$iterm getInst] getName]]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set drives 0
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set drives 1
      }
    }
    if {$drives} {
      error "resync: [$net getName] lost its driver but still feeds [$inst getName]"
    }
    puts $::report [list [$inst getName] [[$inst getMaster] getName]]
    incr ::dropped
    odb::dbInst_destroy $inst
  }
  if {![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}

set report [open $::env(REPORTS_DIR)/resync_removed.txt w]
set removing {}
set dropped 0
foreach inst $removed {
  dict set removing [$inst getName] 1
}
set removed_flops {}
foreach inst $removed {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    lappend removed_flops $inst
    continue
  }
  puts $report [list [$inst getName] $master]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  dict unset removing [$inst getName]
  odb::dbInst_destroy $inst
  foreach net $nets {
    drop_undriven $net
  }
}

# a removed register leaves its scan chain joined around it
foreach inst $removed_flops {
  puts $report [list [$inst getName] [[$inst getMaster] getName]]
  set scan_in [[$inst findITerm SI] getNet]
  set output [[$inst findITerm QN] getNet]
  set inputs {}
  foreach pin {D CLK} {
    if {[[$inst findITerm $pin] getNet] ne "NULL"} {
      lappend inputs [[$inst findITerm $pin] getNet]
    }
  }
  dict unset removing [$inst getName]
  odb::dbInst_destroy $inst
  foreach net $inputs {
    drop_undriven $net
  }
  if {$output eq "NULL"} continue
  foreach iterm [$output getITerms] {
    reconnect $iterm $scan_in
  }
  foreach bterm [$output getBTerms] {
    $bterm disconnect
    $bterm connect $scan_in
  }
  odb::dbNet_destroy $output
}
close $report
puts "resync: [expr {[llength $removed] + $dropped}] cells removed ([llength $removed_flops] registers, $dropped diodes or tree loads on nets that lost their driver)"
set instances [resync_instances]

# First places: each new cell at the mean of its placed neighbours, repeated so that
# chains of new cells spread between their ends. Clock and scan enable nets are no
# neighbours.
proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND} || [$net getName] eq [$::scan_enable getName]} continue
    if {[llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend found [$other getInst]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend found $bterm
    }
  }
  return $found
}

proc location_of {object} {
  if {[string match *dbBTerm* $object]} {
    foreach pin [$object getBPins] {
      set box [$pin getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return [$object getLocation]
}

set core [$block getCoreArea]
set places {}
foreach inst $new_cells {
  dict set places [$inst getName] [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach other [neighbours $inst] {
      if {[string match *dbBTerm* $other]} {
        lassign [location_of $other] x y
      } elseif {[dict exists $places [$other getName]]} {
        lassign [dict get $places [$other getName]] x y
      } elseif {[$other getPlacementStatus] in {PLACED FIRM LOCKED FIXED}} {
        lassign [$other getLocation] x y
      } else {
        continue
      }
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs]} {
      dict set places [$inst getName] [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
}
# a first place over a macro goes to the nearest outside edge of that macro
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set clearance [expr {$dbu / 2}]
foreach inst $new_cells {
  lassign [dict get $places [$inst getName]] x y
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set ways [list [list [expr {$x - $x0}] [expr {$x0 - $clearance - [[$inst getMaster] getWidth]}] $y] \
      [list [expr {$x1 - $x}] [expr {$x1 + $clearance}] $y] \
      [list [expr {$y - $y0}] $x [expr {$y0 - $clearance - [[$inst getMaster] getHeight]}]] \
      [list [expr {$y1 - $y}] $x [expr {$y1 + $clearance}]]]
    lassign [lindex [lsort -integer -index 0 $ways] 0] distance x y
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Clock nets of each port's tree, and whether a gate stands on the way. A register
# without a gate takes the nearest leaf net of its clock's tree that clocks other
# registers, one behind a gate the nearest clone of that gate.
set net_domain {}
foreach port {vid_clk fab_clk} {
  set queue [list [list [[$block findBTerm $port] getNet] 0]]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    lassign [lindex $queue $index] net gated
    if {[dict exists $net_domain [$net getName]]} continue
    dict set net_domain [$net getName] [list $port $gated]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [[$inst findITerm GCLK] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output 1]
        }
      } elseif {[regexp {^(BUF|INV|HB)} $master] && [$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend queue [list [[$inst findITerm Y] getNet] $gated]
      }
    }
  }
}

proc clocks_flops {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {0 0}
}

proc nearest_net {inst nets} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach net $nets {
    lassign [driver_location $net] nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

foreach request $clock_requests {
  lassign $request name target
  set inst [named_instance $name]
  lassign $target kind value
  switch $kind {
    gate {
      set candidates {}
      foreach gate [gate_copies $value] {
        if {[[$gate findITerm GCLK] getNet] ne "NULL"} {
          lappend candidates [[$gate findITerm GCLK] getNet]
        }
      }
    }
    port {
      set candidates {}
      dict for {net_name entry} $net_domain {
        lassign $entry port gated
        set net [$block findNet $net_name]
        if {$port eq $value && !$gated && [clocks_flops $net]} {
          lappend candidates $net
        }
      }
    }
    net {
      set candidates [list [resolve $target]]
    }
  }
  if {![llength $candidates]} {
    error "resync: no clock net for $name ($target)"
  }
  set net [nearest_net $inst $candidates]
  reconnect [$inst findITerm CLK] $net
  puts "resync: $name clocked by [$net getName]"
}

# Scan enable: the flow buffered scan_en into nets of about 30 loads each. A new
# register or clock gate takes the net of the nearest start cell with SE on that
# tree, so that only that local net is routed again; wired to the port net itself,
# a first run routed scan_en from the die's edge to the patch and left shorts on M2
# and spacing markers at two clock root buffers beside that route.
set scan_enable_nets [dict create [$scan_enable getName] 1]
set queue [list $scan_enable]
for {set index 0} {$index < [llength $queue]} {incr index} {
  foreach iterm [[lindex $queue $index] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![dict exists $scan_enable_nets [[$output getNet] getName]]} {
        dict set scan_enable_nets [[$output getNet] getName] 1
        lappend queue [$output getNet]
      }
    }
  }
}
set new_names {}
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
set scan_enable_loads {}
foreach net_name [dict keys $scan_enable_nets] {
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SE" && ![dict exists $new_names [[$iterm getInst] getName]]} {
      lappend scan_enable_loads [$iterm getInst]
    }
  }
}
if {![llength $scan_enable_loads]} {
  error "resync: no start cell has SE on the scan_en tree"
}
foreach inst $scan_enable_requests {
  lassign [$inst getLocation] x y
  set best ""
  foreach other $scan_enable_loads {
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  set net [[$best findITerm SE] getNet]
  [$inst findITerm SE] connect $net
  puts "resync: [$inst getName] takes scan enable from [$net getName], beside [$best getName]"
}

# A new register joins the chain of the nearest start register of its clock: it takes
# that register's output as scan input and drives the scan loads that it drove.
proc scan_loads {net live} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" || ![dict exists $live [$inst getName]]} {
      lappend found $iterm
    }
  }
  return $found
}

set new_names {}
foreach inst $new_flops {
  dict set new_names [$inst getName] 1
}
set domain_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [dict exists $new_names [$inst getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL" && [dict exists $net_domain [$net getName]]} {
    dict lappend domain_flops [lindex [dict get $net_domain [$net getName]] 0] $inst
  }
}
set live_now [live_cells]
foreach request $scan_requests {
  lassign $request name domain
  set inst [named_instance $name]
  lassign [$inst getLocation] x y
  set ranked {}
  foreach other [dict get $domain_flops $domain] {
    lassign [$other getLocation] ox oy
    lappend ranked [list [expr {abs($ox - $x) + abs($oy - $y)}] $other]
  }
  set joined 0
  foreach entry [lsort -integer -index 0 $ranked] {
    set previous [lindex $entry 1]
    set output [[$previous findITerm QN] getNet]
    set loads [scan_loads $output $live_now]
    set ports [$output getBTerms]
    if {![llength $loads] && ![llength $ports]} continue
    set output_net [[$inst findITerm QN] getNet]
    foreach iterm $loads {
      reconnect $iterm $output_net
    }
    foreach bterm $ports {
      $bterm disconnect
      $bterm connect $output_net
    }
    [$inst findITerm SI] connect $output
    puts "resync: $name joins the $domain chain after [$previous getName]"
    set joined 1
    break
  }
  if {!$joined} {
    error "resync: no scan chain of $domain for $name"
  }
}

# No chain may end on the first stage of a synchronizer, whose output would then
# reach a port: the last register of each chain, behind buffers and inverters, must
# take its data from its own clock.
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || ![dict exists $::net_domain [$net getName]]} {
    return ""
  }
  lindex [dict get $::net_domain [$net getName]] 0
}

foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} continue
  set net [$bterm getNet]
  set last ""
  for {set step 0} {$step < 20 && $net ne "NULL"} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    if {[string match SDF* [[$driver getMaster] getName]]} {
      set last $driver
      break
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  if {$last eq ""} {
    error "resync: [$bterm getName] is driven by no scan register"
  }
  # a register of the other clock a few gates before its data input
  set nets [list [[$last findITerm D] getNet]]
  for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set source [$iterm getInst]
        set master [[$source getMaster] getName]
        if {[string match SDF* $master] || [string match DFF* $master]} {
          if {[clock_of $source] ne [clock_of $last]} {
            error "resync: the chain of [$bterm getName] ends on [$last getName], the first stage of a synchronizer"
          }
          continue
        }
        if {[[$source getMaster] isBlock] || [string match ICG* $master]} continue
        foreach input [$source getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
}

# every new cell is connected on every signal pin
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] eq "NULL"} {
      error "resync: [$inst getName]/[[$iterm getMTerm] getName] is left open"
    }
  }
}

set report [open $::env(REPORTS_DIR)/resync_added.txt w]
foreach inst $new_cells {
  puts $report [list [$inst getName] [[$inst getMaster] getName] [dict get $units [$inst getName]]]
}
close $report

# Each new cell keeps one free site on either side while it is legalized: in a first
# run, the router left shorts on M2 where a new cell abutted a start cell and both
# reached pins at the shared edge. The padding is taken off before the fill.
foreach inst $new_cells {
  dpl::set_padding_inst $inst 1 1
}
legalize_changes {}
foreach inst $new_cells {
  dpl::set_padding_inst $inst 0 0
}

# An untouched pin beside a new cell can lose its access point in the router
# (DRT-1231). flow/resync.mk then runs the stage again with those pins, and their
# cells count as changed, so that all of their nets are routed anew.
if {[env_var_exists_and_non_empty RESYNC_ACCESS_PINS]} {
  foreach pin $::env(RESYNC_ACCESS_PINS) {
    set name [string map {\\ ""} [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    set inst [named_instance $name]
    dict set ::changed [$inst getName] 1
    puts "resync: [$inst getName] routed anew for the access point of $pin"
  }
}
resync_route_changes

# Registers that the RTL renamed take their new names in place, once routed, so that
# their nets count as unchanged
set report [open $::env(REPORTS_DIR)/resync_renamed.txt w]
foreach request $rename_requests {
  lassign $request name new_name
  set inst [named_instance $name]
  if {[$block findInst [db_name $new_name]] ne "NULL"} {
    error "resync: cannot rename $name, $new_name already stands in the database"
  }
  puts $report [list [$inst getName] [db_name $new_name]]
  $inst rename [db_name $new_name]
}
close $report
puts "resync: [llength $rename_requests] registers renamed"

resync_finish [file rootname $::env(RESYNC_OUTPUT)]
