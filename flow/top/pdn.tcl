# Top power grid

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Find the slices
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [string match u_slice* [$inst getName]]} {
    lappend slices $inst
  }
}

# Keep the top's TopMetal1 off the slices, where their own straps run
set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach inst $slices {
  set box [$inst getBBox]
  odb::dbObstruction_create $block $top_metal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Repeat the TopMetal1 pairs at a whole fraction of the slice pitch, near
# 75.6 um, so that one pair runs up the middle of every gap. Those pairs join
# the band, the straps over the slices and the spine into one grid.
set slices [lsort -integer -index 1 [lmap inst $slices {list $inst [[$inst getBBox] xMin]}]]
set slices [lmap entry $slices {lindex $entry 0}]
set slice_pitch [expr {([[[lindex $slices 1] getBBox] xMin] - [[[lindex $slices 0] getBBox] xMin]) / double($unit)}]
set gap_centre [expr {([[[lindex $slices 0] getBBox] xMax] + [[[lindex $slices 1] getBBox] xMin]) / 2.0 / $unit \
                      - [$core xMin] / double($unit)}]
set tm1_width 2.2
set tm1_spacing 2.0
set tm1_pitch [expr {round($slice_pitch / round($slice_pitch / 75.6) / 0.005) * 0.005}]
set tm1_offset [expr {fmod($gap_centre - ($tm1_width + $tm1_spacing) / 2.0, $tm1_pitch)}]

# Size the TopMetal2 pairs so that the first one lies over the port buffers
# under the slices and the rest repeat up through the slices and the spine.
set tm2_width 6.0
set tm2_spacing 2.0
set tm2_pitch 37.8
set band_centre [expr {$::outline::band_rows * $::outline::row_height / 2.0}]
set tm2_offset [expr {$band_centre - ($tm2_width + $tm2_spacing) / 2.0}]

# Build the core grid: rails, TopMetal1 pairs beside the slices, TopMetal2
# pairs over everything
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $tm1_width -spacing $tm1_spacing \
  -pitch $tm1_pitch -offset $tm1_offset
add_pdn_stripe -grid top -layer TopMetal2 -width $tm2_width -spacing $tm2_spacing \
  -pitch $tm2_pitch -offset $tm2_offset
add_pdn_connect -grid top -layers {Metal1 TopMetal1} -max_columns 1 -ongrid {Metal2 Metal3 Metal4 Metal5}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Join the slices' TopMetal1 supply pins from the TopMetal2 straps
set masters [lsort -unique [lmap inst $slices {[$inst getMaster] getName}]]
define_pdn_grid -name slices -macro -cells $masters -halo 0
add_pdn_connect -grid slices -layers {TopMetal1 TopMetal2}
