source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set failures {}

# constraints: every object that the SDC names exists, with paths read from the project's root
cd $::env(KEYER_ROOT)
with_output_to_variable sdc_log { set ::sdc_error [catch { read_sdc $::env(PLACE_CHECK_SDC) } ::sdc_message] }
if { $::sdc_error } {
  lappend failures "sdc: $::sdc_message"
}
foreach line [split $sdc_log "\n"] {
  if { [string match "*WARNING*" $line] || [string match "*ERROR*" $line] } {
    lappend failures "sdc: $line"
  }
}

# every endpoint is constrained
with_output_to_variable setup_log { check_setup -verbose -unconstrained_endpoints -no_clock -loops }
foreach line [split $setup_log "\n"] {
  if { [string trim $line] ne "" } {
    lappend failures "check_setup: $line"
  }
}

# macros inside the core, on the manufacturing grid, apart
# the flipped plate macros sit a few nm off their row so that their M4 pins land on track
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend failures "macro [$inst getName] is [$inst getPlacementStatus]"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "macro [$inst getName] leaves the core"
  }
  if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
    lappend failures "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend failures "macro [$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# supplies: every supply pin on its net, and both grids connected
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net } message] } {
    lappend failures "grid $net: $message"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if { [llength $failures] > 0 } {
  utl::error FLW 940 "placed database fails [llength $failures] checks"
}
puts "placed database passes the constraint, endpoint, macro and supply checks"
