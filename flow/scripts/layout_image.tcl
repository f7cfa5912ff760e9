# Picture of a layout, run with -gui on an offscreen display

read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]

# Cells, macros and blockages only. The detailed view draws cells that are smaller than a
# pixel, which keeps a 1000-pixel picture near 200 KB.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Detailed view" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area [list 0 0 $width $height] -resolution [expr {$width / 1000}] \
  $::env(IMAGE_PNG)
exit
