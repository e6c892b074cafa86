# PLACED TOP
# The cells are far smaller than a pixel at this scale, so the picture shows their density over the partition outlines
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible false
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement ShowLegend 1

set width [expr { double([$die xMax] - [$die xMin]) / $dbu }]
set height [expr { double([$die yMax] - [$die yMin]) / $dbu }]
save_image -resolution [expr { $width / $::env(PICTURE_WIDTH) }] -area [list 0 0 $width $height] $::env(PICTURE_PNG)
