# the same floorplan with its die and core 10% wider
read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site [[$row getSite] getName]

set extra [expr {0.1 * [$core dx] / $units}]
set die_area [list [expr {[$die xMin] / $units}] [expr {[$die yMin] / $units}] [expr {[$die xMax] / $units + $extra}] [expr {[$die yMax] / $units}]]
set core_area [list [expr {[$core xMin] / $units}] [expr {[$core yMin] / $units}] [expr {[$core xMax] / $units + $extra}] [expr {[$core yMax] / $units}]]
initialize_floorplan -die_area $die_area -core_area $core_area -site $site
puts "fault: die and core [format %.2f $extra] um wider"
write_db $::env(FAULT_OUTPUT)
