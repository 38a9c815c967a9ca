# Picture of the placed top: lanes, bands and the density of the top's cells

source flow/scripts/common.tcl

load_lefs
read_def $::env(PICTURE_DEF)

# Cells of the top are far smaller than a pixel of the whole die, so their density is shown.
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Heat Maps/Placement Density" visible true

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr { $value / double($dbu) } }]
save_image -area $area -resolution [expr { [$die dx] / double($dbu) / 1400.0 }] $::env(PICTURE_OUT)
