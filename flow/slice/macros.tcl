# Banks, read-capture registers and lane fences

source $::env(SLICE_FLOW)/geometry.tcl
set geometry [slice_geometry]
set block [ord::get_db_block]
set unit [dict get $geometry unit]

# Find the banks
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SLICE_SRAM)} {
    dict set banks [slice_bank_number [$inst getName]] $inst
  }
}
if {[lsort [dict keys $banks]] ne {0 1 2 3}} {
  error "macros: expected banks 0 to 3, found [dict keys $banks]"
}

# Place each bank
# The pairs {0,1} and {2,3} are split between the columns, so that both banks that feed one word of
# the crossbar stand in one column. Upper banks are R0 with their pins facing down, lower banks MX
# with their pins facing up.
set bank_places {0 {west upper} 1 {east upper} 2 {west lower} 3 {east lower}}
dict for {number inst} $banks {
  lassign [dict get $bank_places $number] column row
  set x [dict get $geometry ${column}_x]
  set y [dict get $geometry ${row}_y]
  set orientation [expr {$row eq "upper" ? "R0" : "MX"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts "macros: bank $number [$inst getName] at $x $y $orientation"
}

# Row orientation by height
proc rows_by_height {block} {
  set rows {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict set rows $y [$row getOrient]
  }
  return $rows
}
set rows [rows_by_height $block]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set core_left [[$block getCoreArea] xMin]
set core_bottom [[$block getCoreArea] yMin]

# Place each read-capture register beside its A_DOUT pin, and each register that drives an input pin
# beside that pin
# The SRAM's A_DOUT pins allow 64 fF, so each drives only its capture register, which must lie
# within 60 um. The registers are found by that connection. The registers that drive the address,
# data and enable pins stand beside their pins too, so that the read cycle and the address cycle
# are the same for every bank and the hold buffers of the inputs stay at the pins. All are packed
# into the rows nearest the pin edge, capture registers first, each as close below or above its own
# pin as a free place allows.
set limit [expr {round($::env(SLICE_CAPTURE_DISTANCE) * $unit)}]
set captured 0
set launched 0
dict for {number inst} $banks {
  lassign [dict get $bank_places $number] column row
  set flops {}
  set drivers {}
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {[regexp {^A_(ADDR|DIN|REN|WEN)} $pin_name]} {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [[[$other getInst] getMaster] isSequential]} {
          set driver [$other getInst]
          if {![dict exists $drivers [$driver getName]]} {
            dict set drivers [$driver getName] [list $pin_x $driver]
          }
        }
      }
      continue
    }
    if {![string match {A_DOUT*} $pin_name]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "macros: [$inst getName]/$pin_name is open" }
    set loads {}
    foreach other [$net getITerms] {
      if {[$other isInputSignal] && [[[$other getInst] getMaster] isSequential]} { lappend loads [$other getInst] }
    }
    if {[llength $loads] != 1} {
      error "macros: [$net getName] should load exactly one register, it loads [llength $loads]"
    }
    lappend flops [list $pin_x [lindex $loads 0]]

    # Keep repair from buffering the pin's net
    $net setDoNotTouch 1
  }
  set captured [expr {$captured + [llength $flops]}]
  set launched [expr {$launched + [dict size $drivers]}]
  set flops [concat [lsort -integer -index 0 $flops] [lsort -integer -index 0 [dict values $drivers]]]

  # Rows outward from the halo on the pin side
  if {$row eq "upper"} {
    set edge [expr {round([dict get $geometry channel_top] * $unit)}]
    set first [expr {$edge - (($edge - $core_bottom) % $row_height) - $row_height}]
    if {$first + $row_height > $edge} { set first [expr {$first - $row_height}] }
    set step [expr {-$row_height}]
  } else {
    set edge [expr {round([dict get $geometry channel_bottom] * $unit)}]
    set first [expr {$edge + ($row_height - ($edge - $core_bottom) % $row_height) % $row_height}]
    set step $row_height
  }
  set ends {}
  foreach item $flops {
    lassign $item pin_x flop
    set width [[$flop getMaster] getWidth]
    set x [expr {$pin_x - $width / 2}]
    set x [expr {$core_left + (($x - $core_left) / $site_width) * $site_width}]

    # Take the nearest free place over the rows within the limit, moving along a row past the
    # registers already placed, so that a cluster of pins spreads sideways rather than outward
    set best {}
    for {set y $first} {abs($y - $first) <= $limit} {set y [expr {$y + $step}]} {
      set at [expr {[dict exists $ends $y] ? max($x, [dict get $ends $y]) : $x}]
      set distance [expr {abs($at + $width / 2 - $pin_x) + abs($y + $row_height / 2 - $pin_y)}]
      if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $at $y] }
    }
    lassign $best distance x y
    if {$distance > $limit} { error "macros: no place for [$flop getName] within the limit of its pin" }
    $flop setOrient [dict get $rows $y]
    $flop setLocation $x $y
    $flop setPlacementStatus FIRM
    dict set ends $y [expr {$x + $width}]
  }
}
puts "macros: $captured read-capture registers and $launched input registers placed beside their pins"

# Fence the lanes in the inner part of their channel
# One fence a channel holds its two lanes. It spans the inner SLICE_LANE_SPAN um at the planned
# size and grows outward if the lanes need more at the fence density, which is kept below the
# region limit so that the clock and repair buffers that join the fence later still fit.
set lanes {}
foreach inst [$block getInsts] {
  if {[regexp $::env(SLICE_LANE_PATTERN) [string map {\\ {}} [$inst getName]] -> a b c d]} {
    set lane [lindex [lsearch -all -inline -not [list $a $b $c $d] {}] 0]
    dict lappend lanes $lane $inst
  }
}
if {[lsort [dict keys $lanes]] ne {0 1 2 3}} {
  error "macros: lanes 0 to 3 not found by SLICE_LANE_PATTERN, found [dict keys $lanes]"
}
set density $::env(SLICE_LANE_DENSITY)
set bottom [expr {[dict get $geometry channel_bottom] + $::env(SLICE_CAPTURE_BAND)}]
set top [expr {[dict get $geometry channel_top] - $::env(SLICE_CAPTURE_BAND)}]
foreach {side first second} {west 0 1 east 2 3} {
  set members [concat [dict get $lanes $first] [dict get $lanes $second]]
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($unit * $unit)}]
  }
  set width [expr {max($::env(SLICE_LANE_SPAN), $area / ($density * ($top - $bottom)))}]
  set height [expr {$area / ($density * $width)}]
  if {$width > [dict get $geometry centre_left] - [lindex [dict get $geometry core] 0]} {
    error "macros: lanes $first and $second need more than their channel"
  }
  set y1 [expr {($bottom + $top - $height) / 2.0}]
  set y2 [expr {$y1 + $height}]
  if {$side eq "west"} {
    set x2 [dict get $geometry centre_left]
    set x1 [expr {$x2 - $width}]
  } else {
    set x1 [dict get $geometry centre_right]
    set x2 [expr {$x1 + $width}]
  }
  set region [odb::dbRegion_create $block lanes_$side]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x1 * $unit)}] [expr {round($y1 * $unit)}] [expr {round($x2 * $unit)}] [expr {round($y2 * $unit)}]
  set group [odb::dbGroup_create $region lanes_$side]
  foreach inst $members { $group addInst $inst }
  puts [format "macros: lanes %d and %d fenced at %.1f %.1f %.1f %.1f, %d cells, %.0f um2" $first $second $x1 $y1 $x2 $y2 [llength $members] $area]
}
