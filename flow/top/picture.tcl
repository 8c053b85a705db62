# Floorplan and placement pictures

# Read the layout from its DEF, since the router's database is not readable here
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set width [ord::dbu_to_microns [[$block getBBox] getDX]]
set height [ord::dbu_to_microns [[$block getBBox] getDY]]
set stem $::env(PICTURE_STEM)

# Draw cells, macros and pins, without the grid and the signal wires
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Save the whole strip, then the centre and the west end at full height
save_image -resolution [expr {$width / 2400.0}] -area [list 0 0 $width $height] ${stem}_strip.png
set centre [expr {$width / 2.0}]
save_image -resolution [expr {$height / 900.0}] \
  -area [list [expr {$centre - $height}] 0 [expr {$centre + $height}] $height] ${stem}_centre.png
save_image -resolution [expr {$height / 900.0}] \
  -area [list 0 0 [expr {2.0 * $height}] $height] ${stem}_west.png

# Save the grid at the centre
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Shape Types/*" visible true
save_image -resolution [expr {$height / 900.0}] \
  -area [list [expr {$centre - $height}] 0 [expr {$centre + $height}] $height] ${stem}_grid.png
puts "picture: ${stem}_*.png written"
