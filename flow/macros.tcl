source $::env(KEYER_FLOORPLAN_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# find each macro by its master and the instance name of its role
set placed {}
foreach entry $floorplan_macros {
  lassign $entry role master x y orient
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $master && [regexp "(^|\[./\])${role}(\[./\]|$)" [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 901 "$master instances for $role: [llength $found], not one"
  }
  set inst [lindex $found 0]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  lappend placed $inst
  puts "placed [$inst getName] ($role) at $x $y $orient"
}

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [lsearch -exact $placed $inst] < 0 } {
    utl::error FLW 902 "macro [$inst getName] has no place in the floorplan"
  }
}

# soft blockages keep global placement out of the channel mouths and the hold buffer room
foreach box $floorplan_soft_blockages {
  lassign $box x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}
puts "soft blockages: [llength $floorplan_soft_blockages]"
