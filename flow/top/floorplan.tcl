# Slice placement and pins

source [file join [file dirname [info script]] outline.tcl]

# The flow sources this file inside a procedure
global block dbu slices die_y1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the slices
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [regexp {^u_slice(\d+)$} [$inst getName] -> index]} {
    lappend slices [list $index $inst]
  }
}
set slices [lsort -integer -index 0 $slices]
if {[lmap entry $slices {lindex $entry 0}] ne {0 1 2 3}} {
  error "expected slices u_slice0 to u_slice3, found [lmap entry $slices {[lindex $entry 1] getName}]"
}
set master [[lindex $slices 0 1] getMaster]
set outline [::outline::derive [expr {[$master getWidth] / double($dbu)}] \
                               [expr {[$master getHeight] / double($dbu)}]]

# Check the die against the slice size
set die [$block getDieArea]
lassign [dict get $outline die] - - die_x1 die_y1
if {abs([$die xMax] - round($die_x1 * $dbu)) > 1 || abs([$die yMax] - round($die_y1 * $dbu)) > 1} {
  error "die [expr {[$die xMax] / double($dbu)}] x [expr {[$die yMax] / double($dbu)}] does not fit the slice size"
}

# Place the slices west to east, all R0
foreach entry $slices origin [dict get $outline slices] {
  set inst [lindex $entry 1]
  lassign $origin x y
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts "floorplan: [$inst getName] at $x $y"
}

proc slice_of {index} {
  global slices
  return [lindex $slices $index 1]
}

proc pin_x {inst pin} {
  global dbu
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}

proc ports_matching {pattern} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc bit_of {port} {
  if {[regexp {\[(\d+)\]$} $port -> bit]} {
    return $bit
  }
  return 0
}

proc base_of {port} {
  return [regsub {\[\d+\]$} $port ""]
}

# Put a port on the north or south edge right over a slice pin
proc place_over {port inst pin edge} {
  global die_y1
  set y [expr {$edge eq "north" ? $die_y1 : 0.0}]
  place_pin -pin_name $port -layer Metal4 -location [list [pin_x $inst $pin] $y] -force_to_die_boundary
}

# Place the streams and the slices' scan ports above their slices
foreach port [ports_matching pix_*] {
  set bit [bit_of $port]
  if {[base_of $port] eq "pix_data"} {
    place_over $port [slice_of [expr {$bit / 60}]] "pix_data\[[expr {$bit % 60}]\]" north
  } else {
    place_over $port [slice_of $bit] [base_of $port] north
  }
}
foreach port [concat [ports_matching scan_in*] [ports_matching scan_out*]] {
  set bit [bit_of $port]
  if {$bit < 16} {
    place_over $port [slice_of [expr {$bit / 4}]] "[base_of $port]\[[expr {$bit % 4}]\]" north
  }
}

# Place the codes under their slices
foreach port [ports_matching code_*] {
  set bit [bit_of $port]
  if {[base_of $port] eq "code_data"} {
    place_over $port [slice_of [expr {$bit / 48}]] "code_data\[[expr {$bit % 48}]\]" south
  } else {
    place_over $port [slice_of $bit] code_strobe south
  }
}

# Place each slice's coefficient word over that slice's word pins
# Each word and its input register then stay over their slice, and only the handshake, the strobe and
# the ring address run along the spine from the centre.
foreach port [ports_matching coef_data*] {
  set bit [bit_of $port]
  place_over $port [slice_of [expr {$bit / 64}]] "coef_data\[[expr {$bit % 64}]\]" north
}

# Place the handshake, clock and test controls at the strip centre
set centre [dict get $outline centre]
set west [list coef_frame_start coef_valid rst_n]
set east [list coef_ready scan_en test_mode]
set step 0.96
set x [expr {$centre - $step * [llength $west]}]
foreach port $west {
  place_pin -pin_name $port -layer Metal4 -location [list $x $die_y1] -force_to_die_boundary
  set x [expr {$x + $step}]
}
place_pin -pin_name clk -layer Metal4 -location [list $centre $die_y1] -force_to_die_boundary
set x [expr {$centre + $step}]
foreach port $east {
  place_pin -pin_name $port -layer Metal4 -location [list $x $die_y1] -force_to_die_boundary
  set x [expr {$x + $step}]
}

# Place APB on the west edge, from the top of the spine down
set y [expr {[lindex [dict get $outline spine] 3] - 2.0}]
foreach port [concat pclk presetn [ports_matching apb_*]] {
  place_pin -pin_name $port -layer Metal3 -location [list 0.0 $y] -force_to_die_boundary
  set y [expr {$y - 0.84}]
}

# Check that only the top's own scan ports are left
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getFirstPinPlacementStatus] ni {NONE UNPLACED}} {
    continue
  }
  if {![regexp {^scan_(in|out)\[(1[6-9])\]$} $name]} {
    error "port $name has no place"
  }
}
puts "floorplan: [llength [$block getBTerms]] ports, all but the top's own scan ports placed"
