# Picture of a placed or routed layout
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_def $::env(PICTURE_DEF)

# Draw the cells, and the signal wires if asked, without the grid
set wires [expr {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES)}]
gui::set_display_controls "Layers/*" visible [expr {$wires ? "true" : "false"}]
gui::set_display_controls "Instances/*" visible true
if {$wires} {
  foreach layer {TopVia1 TopMetal1 TopVia2 TopMetal2} { gui::set_display_controls "Layers/$layer" visible false }
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Regions" visible false
}

# Save the whole block
set block [ord::get_db_block]
set width [ord::dbu_to_microns [[$block getBBox] getDX]]
set height [ord::dbu_to_microns [[$block getBBox] getDY]]
set pixels [expr {[info exists ::env(PICTURE_PIXELS)] ? $::env(PICTURE_PIXELS) : 2400}]
save_image -resolution [expr {$width / double($pixels)}] -area [list 0 0 $width $height] $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
