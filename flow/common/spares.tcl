# Spare cells for metal-only ECOs

# SPARE_REGIONS holds entries of three words: a kind of query, its argument and a number of
# clusters. Kinds:
#   fence NAME     the boxes of the placement region NAME
#   cells REGEXP   the middle 80% in x and y of the placed cells whose names match
#   spine -        the rows above every hardened block, across the core
# Each cluster is one row of spares with its own tie cells. Spare gates and ties are dont_touch, so
# that repair leaves them. Spares are placed after the scan chains are stitched, so none joins a
# chain. Each spare flop takes the clock SPARE_CLOCK as a leaf of the tree, since the sign-off's
# timing checks fail a register without a clock (a tied clock pin counts as none), and is left
# free, since the tree builder stops on a dont_touch flop. No spare gate is on the tree.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set spare_kinds {
  inv sg13g2_inv_2 inv sg13g2_inv_2 nand sg13g2_nand2_1 nor sg13g2_nor2_1
  mux sg13g2_mux2_1 buf sg13g2_buf_2 flop sg13g2_dfrbp_1
}

# Boxes of each query, in DBU
proc spare_boxes {kind argument} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  switch $kind {
    fence {
      set region [$block findRegion $argument]
      if {$region eq "NULL"} { error "spares: no region $argument" }
      return [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    }
    cells {
      set xs {}
      set ys {}
      foreach inst [$block getInsts] {
        if {[$inst isPlaced] && [regexp $argument [$inst getName]]} {
          lassign [$inst getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
      if {[llength $xs] < 10} { error "spares: only [llength $xs] placed cells match $argument" }
      set xs [lsort -integer $xs]
      set ys [lsort -integer $ys]
      set low [expr {[llength $xs] / 10}]
      set high [expr {[llength $xs] - 1 - [llength $xs] / 10}]
      return [list [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]]
    }
    spine {
      set floor 0
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { set floor [expr {max($floor, [[$inst getBBox] yMax])}] }
      }
      if {$floor == 0} { error "spares: no hardened block below a spine" }
      return [list [list [$core xMin] [expr {$floor + 2 * 3780}] [$core xMax] [$core yMax]]]
    }
    default { error "spares: unknown query $kind" }
  }
}

# Points spread evenly over the boxes, the wider boxes taking more
proc spare_points {boxes count} {
  set total 0
  foreach box $boxes { lassign $box x1 y1 x2 y2; set total [expr {$total + ($x2 - $x1)}] }
  set points {}
  set left $count
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set share [expr {$box eq [lindex $boxes end] ? $left : round($count * ($x2 - $x1) / double($total))}]
    set left [expr {$left - $share}]
    if {$share <= 0} continue
    set columns [expr {max(1, round(sqrt($share * ($x2 - $x1) / double(max(1, $y2 - $y1)))))}]
    set lines [expr {int(ceil($share / double($columns)))}]
    for {set k 0} {$k < $share} {incr k} {
      set column [expr {$k % $columns}]
      set line [expr {$k / $columns}]
      lappend points [list [expr {$x1 + round(($x2 - $x1) * ($column + 0.5) / $columns)}] \
                           [expr {$y1 + round(($y2 - $y1) * ($line + 0.5) / $lines)}]]
    }
  }
  return $points
}

# Make a cell at a place, snapped to the row grid
proc spare_cell {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set x [expr {round($x / 480.0) * 480}]
  set y [expr {round($y / 3780.0) * 3780}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc spare_tie {name master pin x y} {
  set block [ord::get_db_block]
  set inst [spare_cell $name $master $x $y]
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm $pin] connect $net
  $inst setDoNotTouch 1
  return [list $inst $net]
}

# Build each cluster: two low ties for the gates' and the flop's inputs, one high tie for the
# flop's reset, which keeps each tie within the fanout limit of 8 (the flop's D shares the
# multiplexer's tie)
set clock_net [[$block findBTerm $::env(SPARE_CLOCK)] getNet]
set made 0
foreach {kind argument clusters} $::env(SPARE_REGIONS) {
  set label [regsub -all {[^A-Za-z0-9]+} [expr {$kind eq "cells" ? [string trim $argument {^\\.}] : $argument}] {_}]
  set label [string trim [expr {$kind eq "spine" ? "spine" : $label}] _]
  set points [spare_points [spare_boxes $kind $argument] $clusters]
  set index 0
  foreach point $points {
    lassign $point x y
    set stem spare_${label}_$index
    lassign [spare_tie ${stem}_tie_gates sg13g2_tielo L_LO $x $y] tie gate_low
    lassign [spare_tie ${stem}_tie_flop sg13g2_tielo L_LO [expr {$x + 1920}] $y] tie flop_low
    lassign [spare_tie ${stem}_tie_reset sg13g2_tiehi L_HI [expr {$x + 3840}] $y] tie flop_high
    set offset 5760
    set count 0
    foreach {short master} $spare_kinds {
      set inst [spare_cell ${stem}_${short}$count $master [expr {$x + $offset}] $y]
      set offset [expr {$offset + [[$inst getMaster] getWidth]}]
      incr count
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
        switch [$mterm getName] {
          RESET_B { $iterm connect $flop_high }
          CLK { $iterm connect $clock_net }
          D { $iterm connect $flop_low }
          default { $iterm connect [expr {$short eq "mux" ? $flop_low : $gate_low}] }
        }
      }
      if {$short ne "flop"} { $inst setDoNotTouch 1 }
      incr made
    }
    incr index
  }
  puts "spares: $kind $argument, [llength $points] clusters of [expr {[llength $spare_kinds] / 2}] cells"
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} { $net setDoNotTouch 1 }
}
global_connect
puts "spares: $made spare cells placed"
