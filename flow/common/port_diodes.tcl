# Antenna diodes at the input pins

# The wire that reaches an input pin from outside is drawn at the next level,
# where no repair of this block's can see the gates behind the pin. Each input
# therefore gets a diode of its own, placed at its pin.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]
set width [$diode getWidth]
set height [$diode getHeight]
set added 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ni {SIGNAL CLOCK}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue

  # Place it inside the core, at the pin
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - $width / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - $height / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - $height))}]
  set name "port_diode_[regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]"
  set inst [odb::dbInst_create $block $diode $name]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr added
}
global_connect
detailed_placement
puts "port_diodes: $added input pins got a diode"
