read_db $::env(IMAGE_DB)

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# signal and clock wires on M3 to M7 over the macro outlines; M2, the cells and
# the supply straps are left out, since at this scale they cover everything else
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
foreach layer {M3 M4 M5 M6 M7} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Shape Types/Routing/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $area -resolution 0.12 $::env(IMAGE_FILE)
