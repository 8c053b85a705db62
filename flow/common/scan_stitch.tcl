# Scan chains by location, and the scan enable's buffer tree

# Scan flops of the design, with their places in DBU
proc scan_flops {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { lappend found $inst }
  }
  return $found
}

# First stages of synchronizers
# A flop inside an instance whose name holds "sync" is a first stage when its D does not come from
# another flop of the same instance.
proc sync_first_stages {flops} {
  set first {}
  foreach inst $flops {
    set name [$inst getName]
    set scope [string range $name 0 [expr {[string last . $name] - 1}]]
    if {![string match -nocase *sync* $scope]} continue
    set net [[$inst findITerm D] getNet]
    set inside 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set driver_name [$driver getName]
        if {[[$driver getMaster] isSequential] && [string first "$scope." $driver_name] == 0} { set inside 1 }
      }
    }
    if {!$inside} { dict set first $name 1 }
  }
  return $first
}

# Chain order
# Flops are divided by their angle around the chain ports, in sectors of equal count. Each chain
# runs outward through one half of its sector and back through the other, so that it starts and ends
# near the ports.
proc scan_order {flops chains origin_x origin_y band} {
  set items {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set dx [expr {$x - $origin_x}]
    set dy [expr {$y - $origin_y}]
    lappend items [list [expr {atan2(-$dy, -$dx)}] [expr {hypot($dx, $dy)}] $inst]
  }
  set items [lsort -real -index 0 $items]
  set total [llength $items]
  set orders {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set from [expr {$chain * $total / $chains}]
    set to [expr {($chain + 1) * $total / $chains - 1}]
    set sector [lrange $items $from $to]
    set half [expr {[llength $sector] / 2}]
    set out [lsort -real -index 1 [lrange $sector 0 [expr {$half - 1}]]]
    set back [lsort -real -decreasing -index 1 [lrange $sector $half end]]
    set order {}
    foreach part [list $out $back] direction {1 -1} {
      # Snake across each band of radius
      set bands {}
      foreach item $part { dict lappend bands [expr {int([lindex $item 1] / $band)}] $item }
      set keys [lsort -integer [dict keys $bands]]
      if {$direction < 0} { set keys [lreverse $keys] }
      set flip 0
      foreach key $keys {
        set row [lsort -real -index 0 [dict get $bands $key]]
        if {$flip} { set row [lreverse $row] }
        foreach item $row { lappend order [lindex $item 2] }
        set flip [expr {!$flip}]
      }
    }
    lappend orders $order
  }
  return $orders
}

# Connect one chain from its input port to its output port
proc scan_connect {order in_port out_port first_stages} {
  set block [ord::get_db_block]

  # Keep a synchronizer's first stage off the end of the chain
  # The flop nearest the end that is no first stage moves to the end.
  set pick [expr {[llength $order] - 1}]
  while {$pick >= 0 && [dict exists $first_stages [[lindex $order $pick] getName]]} {
    incr pick -1
  }
  if {$pick < 0} { error "scan: every flop of $out_port is a first stage" }
  set tail [lindex $order $pick]
  set order [concat [lreplace $order $pick $pick] [list $tail]]

  # Input port to the head
  set in_term [$block findBTerm $in_port]
  set in_net [$in_term getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block $in_port]
    $in_term connect $in_net
  }
  set previous $in_net
  foreach inst $order {
    set scd [$inst findITerm SCD]
    if {[$scd getNet] ne "NULL"} { $scd disconnect }
    $scd connect $previous
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]__scan_q"]
      [$inst findITerm Q] connect $previous
    }
  }

  # Tail to the output port, dropping whatever drove the port before
  set out_term [$block findBTerm $out_port]
  set old [$out_term getNet]
  if {$old ne "NULL"} {
    $out_term disconnect
    set drivers {}
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {!$loads && ![llength [$old getBTerms]]} {
      foreach driver $drivers {
        if {[string match *tie* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
      }
      if {[llength [$old getITerms]] == 0} { odb::dbNet_destroy $old }
    }
  }
  $out_term connect $previous
  return [llength $order]
}

# Buffer tree for a high-fanout static net
# Loads are split in halves along the longer side until each group holds at most the fanout limit;
# each group gets a buffer at its centroid, and the buffers are grouped again the same way.
proc split_by_place {items limit} {
  if {[llength $items] <= $limit} { return [list $items] }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_by_place [lrange $sorted $half end] $limit]]
}

proc buffer_tree {port limit leaf_cell trunk_cell} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set root [[$block findBTerm $port] getNet]
  set items {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend items [list $iterm $x $y]
  }
  set level 0
  set count 0
  set cell $leaf_cell
  while {[llength $items] > $limit} {
    set next {}
    foreach group [split_by_place $items $limit] {
      set x [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / double([llength $group]))}]
      set name "${port}_tree_${level}_$count"
      set buffer [odb::dbInst_create $block [$db findMaster $cell] $name]
      set net [odb::dbNet_create $block $name]
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $net
      }
      [$buffer findITerm X] connect $net
      [$buffer findITerm A] connect $root
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list [$buffer findITerm A] $x $y]
      incr count
    }
    set items $next
    set cell $trunk_cell
    incr level
  }
  puts "scan: $port drives $count buffers in $level levels, at most $limit loads each"
  return $count
}
