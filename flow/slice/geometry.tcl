# Slice floorplan geometry

# Places and regions in microns, from the die, the SRAM's own size and the margins of config.mk
proc slice_geometry {} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set sram [[ord::get_db] findMaster $::env(SLICE_SRAM)]
  if {$sram eq "NULL"} { error "geometry: no master $::env(SLICE_SRAM)" }

  set width [expr {[$die xMax] / double($unit)}]
  set height [expr {[$die yMax] / double($unit)}]
  set sram_width [expr {[$sram getWidth] / double($unit)}]
  set sram_height [expr {[$sram getHeight] / double($unit)}]
  lassign $::env(SLICE_MACRO_EDGE) edge_x edge_y
  lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

  # Macro columns at the ends, banks facing a mid-height channel
  set west_x $edge_x
  set east_x [expr {$width - $edge_x - $sram_width}]
  set lower_y $edge_y
  set upper_y [expr {$height - $edge_y - $sram_height}]

  # Regions that the macros and their halos leave
  set centre_left [expr {$west_x + $sram_width + $halo_x}]
  set centre_right [expr {$east_x - $halo_x}]
  set channel_bottom [expr {$lower_y + $sram_height + $halo_y}]
  set channel_top [expr {$upper_y - $halo_y}]

  return [dict create \
    width $width height $height unit $unit \
    core [list [expr {[$core xMin] / double($unit)}] [expr {[$core yMin] / double($unit)}] \
               [expr {[$core xMax] / double($unit)}] [expr {[$core yMax] / double($unit)}]] \
    sram_width $sram_width sram_height $sram_height halo_x $halo_x halo_y $halo_y \
    west_x $west_x east_x $east_x lower_y $lower_y upper_y $upper_y \
    centre_left $centre_left centre_right $centre_right \
    channel_bottom $channel_bottom channel_top $channel_top]
}

# The bank number of an SRAM instance, from the first number that follows "bank" in its name
proc slice_bank_number {name} {
  if {![regexp {bank[^0-9]*([0-9]+)} $name -> number]} { error "geometry: no bank number in $name" }
  return $number
}
