set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set height [expr {[$die dy] / double($dbu)}]
set half [expr {$height / 2}]

proc port_names { patterns } {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

# lane l owns out_data bits 48 l to 48 l + 47
proc lane_bits { lane } {
  set names {}
  for {set bit [expr {48 * $lane}]} {$bit < 48 * ($lane + 1)} {incr bit} {
    lappend names {*}[port_names "out_data\[$bit\]"]
  }
  return $names
}

# west edge, video above plate
set_io_pin_constraint -region left:$half-$height -pin_names [port_names {vid_rst_n in_*}]
set_io_pin_constraint -region left:0-$half -pin_names [port_names {plate_*}]

# east edge, lane 0 in the south half and lane 1 in the north half
set_io_pin_constraint -region right:0-$half -pin_names [concat [port_names {out_valid out_sof out_sol}] [lane_bits 0]]
set lane1 [lane_bits 1]
if { [llength $lane1] > 0 } {
  set_io_pin_constraint -region right:$half-$height -pin_names $lane1
}

set_io_pin_constraint -region top:* -pin_names [port_names {ahb_* fab_clk fab_rst_n}]
set_io_pin_constraint -region bottom:* -pin_names [port_names {scan_* test_mode}]

# vid_clk enters the south edge under the centroid of its sinks: flops, clock gates and macro clock pins
set sinks {}
set nets [list [[$block findBTerm vid_clk] getNet]]
while { [llength $nets] > 0 } {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] ne "INPUT" } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    lappend sinks $iterm
    if { [string match "ICG*" $master] } {
      lappend nets [[$inst findITerm GCLK] getNet]
    } elseif { [string match "BUF*" $master] } {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}
set sum_x 0.0
set count 0
foreach iterm $sinks {
  set master [[[$iterm getInst] getMaster] getName]
  if { [string match "BUF*" $master] } {
    continue
  }
  lassign [$iterm getAvgXY] valid x y
  if { $valid } {
    set sum_x [expr {$sum_x + $x}]
    incr count
  }
}
if { $count == 0 } {
  utl::error FLW 920 "no placed vid_clk sinks"
}

# on an M5 track
set clock_x [expr {$sum_x / $count / $dbu}]
set clock_x [expr {0.012 + 0.048 * round(($clock_x - 0.012) / 0.048)}]
place_pin -pin_name vid_clk -layer M5 -location [list $clock_x 0] -pin_size {0.024 0.144} -force_to_die_boundary
puts "vid_clk at x $clock_x um, centroid of $count sinks"
