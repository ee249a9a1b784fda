set block [ord::get_db_block]

# chains 0 to 13 on vid_clk, 14 and 15 on fab_clk
set chain_plan {vid_clk {0 13} fab_clk {14 15}}

# scan flops of each clock, found through its clock gates
set domain_of {}
dict for {clock range} $chain_plan {
  set nets [list [[$block findBTerm $clock] getNet]]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] ne "INPUT" } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match "ICG*" $master] } {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif { [string match "BUF*" $master] } {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif { [string match "SDF*" $master] && [[$iterm getMTerm] getName] eq "CLK" } {
        dict set domain_of [$inst getName] $clock
      }
    }
  }
}

proc location { inst } {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

# a first synchronizer stage is a flop whose D comes straight from a flop of the other clock;
# no chain may end on one, or its output would reach a port
proc first_stage { inst domain_of } {
  set net [[$inst findITerm D] getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" } {
      set driver [[$iterm getInst] getName]
      if { [dict exists $domain_of $driver] && [dict get $domain_of $driver] ne [dict get $domain_of [$inst getName]] } {
        return 1
      }
    }
  }
  return 0
}

dict for {clock range} $chain_plan {
  lassign $range first last
  set chains [expr {$last - $first + 1}]
  set flops {}
  dict for {name flop_clock} $domain_of {
    if { $flop_clock eq $clock } {
      lappend flops [$block findInst $name]
    }
  }

  # equal strips from west to east, each chain up the west half of its strip and down the east half,
  # so both ends lie near the south edge
  set by_x [lsort -integer -index 0 [lmap inst $flops {list [lindex [location $inst] 0] $inst}]]
  set total [llength $by_x]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set start [expr {$chain * $total / $chains}]
    set end [expr {($chain + 1) * $total / $chains - 1}]
    set strip [lmap entry [lrange $by_x $start $end] {lindex $entry 1}]
    set half [expr {[llength $strip] / 2}]
    set west [lrange $strip 0 [expr {$half - 1}]]
    set east [lrange $strip $half end]
    set up [lmap entry [lsort -integer -index 0 [lmap inst $west {list [lindex [location $inst] 1] $inst}]] {lindex $entry 1}]
    set down [lmap entry [lsort -integer -decreasing -index 0 [lmap inst $east {list [lindex [location $inst] 1] $inst}]] {lindex $entry 1}]
    set order [concat $up $down]

    set tail [lindex $order end]
    if { [first_stage $tail $domain_of] } {
      set order [concat [lrange $order 0 end-2] [list $tail [lindex $order end-1]]]
    }

    set port [expr {$first + $chain}]
    set previous [[$block findBTerm "scan_in\[$port\]"] getNet]
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # scan_out is tied low in the RTL until the chain drives it
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    set old [$scan_out getNet]
    foreach iterm [$old getITerms] {
      if { [string match "TIELO*" [[[$iterm getInst] getMaster] getName]] } {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    $scan_out disconnect
    odb::dbNet_destroy $old
    $scan_out connect $previous
    puts "scan chain $port on $clock: [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
  }
}

set unchained 0
foreach inst [$block getInsts] {
  if { [string match "SDF*" [[$inst getMaster] getName]] && ![dict exists $domain_of [$inst getName]] } {
    incr unchained
    puts "not on a chain: [$inst getName]"
  }
}
if { $unchained > 0 } {
  utl::error FLW 930 "$unchained scan flops have neither clock"
}
