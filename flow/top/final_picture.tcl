# Picture of the routed top

# Read the layout from its DEF, since the router's database is not readable here
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw the cells, the slices and the signal wires, without the grid and the fill
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/TopMetal2" visible false
gui::set_display_controls "Blockages/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible true

set block [ord::get_db_block]
set width [ord::dbu_to_microns [[$block getBBox] getDX]]
set height [ord::dbu_to_microns [[$block getBBox] getDY]]
save_image -resolution [expr {$width / 1800.0}] -area [list 0 0 $width $height] $::env(PICTURE_PNG)
puts "picture: $::env(PICTURE_PNG) written"
