# Antenna diodes at the slice boundary

# A slice's view shows only its pins, so a long wire of the top that ends on
# a gate inside a slice, or that a slice drives into a gate of the top, can
# break the antenna rule in the merged layout while the router's own check
# passes. Put a diode beside each slice input pin, in the spine row above it,
# and beside each top cell input that a slice output drives, before the
# wires are routed.

# The flow sources this file inside a procedure
global block dbu diode_master diodes

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0

proc add_diode {net x y} {
  global block diode_master diodes
  set inst [odb::dbInst_create $block $diode_master "slice_antenna_$diodes"]

  # The clock trunk's nets are held against repair; a diode on one changes no cell of it
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch $held
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  incr diodes
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set slice_inputs 0
set driven_gates 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match u_slice* [$inst getName]]} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ni {SIGNAL CLOCK}} continue
    lassign [pin_centre $iterm] x y

    # A diode in the row beyond the slice edge that holds the pin
    if {[$iterm isInputSignal]} {
      set beyond [expr {$y > ([$box yMin] + [$box yMax]) / 2 ? [$box yMax] + round(3.78 * $dbu) : [$box yMin] - round(7.56 * $dbu)}]
      add_diode $net $x $beyond
      incr slice_inputs
      continue
    }

    # A diode beside each cell input that the slice output drives
    foreach load [$net getITerms] {
      set cell [$load getInst]
      if {[[$cell getMaster] isBlock] || ![$load isInputSignal]} continue
      lassign [$cell getLocation] cell_x cell_y
      add_diode $net [expr {$cell_x + [[$cell getMaster] getWidth]}] $cell_y
      incr driven_gates
    }
  }
}
puts "antenna_diodes: $slice_inputs diodes at slice inputs, $driven_gates beside cells that slices drive"

# Power the diodes and legalize them among the placed cells
global_connect
detailed_placement
check_placement
