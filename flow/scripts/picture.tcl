# Picture of a level from a DEF that the router wrote

source flow/scripts/common.tcl

load_lefs
read_def $::env(PICTURE_DEF)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
if { $::env(PICTURE_ROUTED) } {
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
} else {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Layers/M1" visible true
}
gui::set_display_controls "Misc/Instances/*" visible true
# Without a display the viewer has no window size, so the picture names its area.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr { $value / double($dbu) } }]
save_image -area $area -resolution [expr { [$die dx] / double($dbu) / 900.0 }] $::env(PICTURE_OUT)
