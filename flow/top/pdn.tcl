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

# Size the TopMetal2 pairs. A strap wider than 5.0 um needs 5.0 um of space
# beside it over a parallel run of more than 50 um (the kit's rule TM2.bR), so
# the two straps of a pair are 5.0 um apart. The first pair lies over the band
# under the slices, centred between the core's lower edge and the lower ends of
# the slices' TopMetal1 straps, so that it crosses none of them; the rest
# repeat up through the slices and the spine. The offset is the first (VDD)
# strap's centre line above the core's lower edge.
set tm2_width 6.0
set tm2_spacing 5.0
set tm2_pitch 37.8
set strap_low {}
foreach inst $slices {
  set inst_y [[$inst getBBox] yMin]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "TopMetal1"} {
          lappend strap_low [expr {$inst_y + [$box yMin]}]
        }
      }
    }
  }
}
if {$strap_low eq {}} {
  error "pdn: the slices have no TopMetal1 supply pins"
}
set strap_low [expr {([tcl::mathfunc::min {*}$strap_low] - [$core yMin]) / double($unit)}]
set pair_height [expr {2 * $tm2_width + $tm2_spacing}]
if {$pair_height > $strap_low} {
  error "pdn: a TopMetal2 pair of $pair_height um does not fit below the slices' straps ($strap_low um)"
}
set tm2_offset [expr {round((($strap_low - $pair_height) / 2.0 + $tm2_width / 2.0) / 0.01) * 0.01}]
puts [format "pdn: TopMetal2 pairs %.2f + %.2f + %.2f um every %.2f um, first strap centre %.2f um above the core" \
  $tm2_width $tm2_spacing $tm2_width $tm2_pitch $tm2_offset]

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
