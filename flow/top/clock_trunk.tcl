# Clock trunk of the top

# The core clock enters at the north edge centre and runs along the spine as
# a tree of equal segments of at most 1200 um: the root below the pin, one
# node above each pair of slices, one above each slice, and two taps above
# each slice, a quarter of the slice pitch on either side of its centre. Each
# slice's clock pin hangs on the node above the slice, and each register of
# the spine (and each clock gate) on the nearest tap. The tree builder then
# builds the trees below the taps, the gates and the APB clock's tree, and
# leaves the trunk as it stands.

# The flow sources this file inside a procedure
global block dbu site_width rows trunk_cells trunk_master longest_segment trunk_row taps

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster sg13g2_buf_8]
set longest_segment 1200.0
set trunk_cells {}

# Find the slices and their clock pins, west to east
set slice_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_slice(\d+)$} [$inst getName] -> index]} {
    lappend slice_pins [list $index [$inst findITerm clk]]
  }
}
set slice_pins [lmap entry [lsort -integer -index 0 $slice_pins] {lindex $entry 1}]
if {[llength $slice_pins] != 4} {
  error "clock_trunk: expected four slices, found [llength $slice_pins]"
}

proc centre_of {box} {
  global dbu
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Sort the core clock's sinks into slice pins and registers, and take them off the port's net
set port_net [[$block findBTerm clk] getNet]
set registers {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    if {[lsearch -exact $slice_pins $iterm] < 0} {
      error "clock_trunk: block pin [$inst getName]/[[$iterm getMTerm] getName] on clk"
    }
  } elseif {[[$iterm getMTerm] getName] eq "CLK" &&
            ([[$inst getMaster] isSequential] || [string match sg13g2_slgcp_* [[$inst getMaster] getName]])} {
    lappend registers $iterm
  } else {
    error "clock_trunk: [$inst getName]/[[$iterm getMTerm] getName] on clk is neither a register nor a slice"
  }
}
foreach iterm [$port_net getITerms] {
  $iterm disconnect
}
puts "clock_trunk: [llength $registers] registers and [llength $slice_pins] slice pins on clk"

# Put the trunk in the spine row nearest to its middle, and each slice's driver in the lowest
# spine row, right above the slice's clock pin
set site_width [expr {round(0.48 * $dbu)}]
set rows {}
set slice_top 0
foreach iterm $slice_pins {
  set slice_top [expr {max($slice_top, [[[$iterm getInst] getBBox] yMax])}]
}
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  if {$y > $slice_top} {
    lappend rows [list $y $row]
  }
}
set rows [lsort -integer -index 0 $rows]
set trunk_row [lindex $rows [expr {[llength $rows] / 2}]]
set driver_row [lindex $rows 0]

proc place_cell {inst x row_entry} {
  global dbu site_width trunk_cells
  lassign $row_entry y row
  set width [[$inst getMaster] getWidth]
  set left [expr {round(($x * $dbu - $width / 2.0) / $site_width) * $site_width}]
  $inst setOrient [$row getOrient]
  $inst setLocation $left $y
  $inst setPlacementStatus PLACED
  lappend trunk_cells $inst
}

# Make one buffer of the trunk, driven from a net, and return the net it drives. The net takes the
# buffer's name with _out, since a net and a cell of one name share one entry in a SPEF's name map.
proc trunk_buffer {name input x row_entry} {
  global block trunk_master
  set inst [odb::dbInst_create $block $trunk_master $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  place_cell $inst $x $row_entry
  return $output
}

# Run a wire of equal segments from one node to the next, a buffer at the end of each segment
proc trunk_run {name input x_from x_to} {
  global longest_segment trunk_row
  set count [expr {max(1, int(ceil(abs($x_to - $x_from) / $longest_segment - 1e-6)))}]
  set net $input
  for {set step 1} {$step <= $count} {incr step} {
    set x [expr {$x_from + ($x_to - $x_from) * $step / double($count)}]
    set net [trunk_buffer ${name}_$step $net $x $trunk_row]
  }
  return $net
}

# Build the root below the port
set port_x [lindex [centre_of [[$block findBTerm clk] getBBox]] 0]
set root [trunk_buffer clock_root $port_net $port_x $trunk_row]

# Build the node above each pair of slices, then above each slice
set slice_x [lmap iterm $slice_pins {lindex [centre_of [$iterm getBBox]] 0}]
set pair_x [list [expr {([lindex $slice_x 0] + [lindex $slice_x 1]) / 2.0}] \
                 [expr {([lindex $slice_x 2] + [lindex $slice_x 3]) / 2.0}]]
set tap_offset [expr {([lindex $slice_x 1] - [lindex $slice_x 0]) / 4.0}]
set taps {}
for {set pair 0} {$pair < 2} {incr pair} {
  set pair_net [trunk_run clock_pair_$pair $root $port_x [lindex $pair_x $pair]]
  for {set side 0} {$side < 2} {incr side} {
    set k [expr {2 * $pair + $side}]
    set node [trunk_run clock_node_$k $pair_net [lindex $pair_x $pair] [lindex $slice_x $k]]

    # Drive the slice's clock pin from the node
    set slice_net [trunk_buffer clock_slice_$k $node [lindex $slice_x $k] $driver_row]
    [lindex $slice_pins $k] connect $slice_net

    # Branch off the spine's side, which takes the delay that balances the slice's own tree
    set spine_net [trunk_buffer clock_spine_$k $node [lindex $slice_x $k] $trunk_row]
    foreach direction {-1 1} {
      set tap_x [expr {[lindex $slice_x $k] + $direction * $tap_offset}]
      set tap_net [trunk_run clock_tap_[llength $taps] $spine_net [lindex $slice_x $k] $tap_x]
      lappend taps [list $tap_x $tap_net]
    }
  }
}

proc nearest_tap {x} {
  global taps
  set best 0
  for {set index 1} {$index < [llength $taps]} {incr index} {
    if {abs($x - [lindex $taps $index 0]) < abs($x - [lindex $taps $best 0])} {
      set best $index
    }
  }
  return $best
}

# Hang each register and clock gate on the nearest tap
set loads {}
foreach iterm $registers {
  set best [nearest_tap [lindex [centre_of [[$iterm getInst] getBBox]] 0]]
  $iterm connect [lindex $taps $best 1]
  dict incr loads $best
}

# Give each clock gate a copy at every other tap that its registers are nearest to
# A gate whose registers spread along the spine would drive them through a tree millimetres
# long, over a nanosecond behind the registers that hang on the taps themselves. Each copy
# takes the gate's enable and test enable and drives only the registers near its own tap.
set copies 0
foreach iterm $registers {
  set gate [$iterm getInst]
  if {![string match sg13g2_slgcp_* [[$gate getMaster] getName]]} continue
  set output [[$gate findITerm GCLK] getNet]
  set moved {}
  foreach sink [$output getITerms] {
    if {[$sink getIoType] ne "INPUT"} continue
    dict lappend moved [nearest_tap [lindex [centre_of [[$sink getInst] getBBox]] 0]] $sink
  }

  # The gate keeps the tap with the most of its registers and stands at their middle
  set gate_tap [lindex [lsort -integer -decreasing -stride 2 -index 1 \
                  [concat {*}[lmap {tap sinks} $moved {list $tap [llength $sinks]}]]] 0]
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect [lindex $taps $gate_tap 1]
  set kept [dict get $moved $gate_tap]
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $kept {
    lassign [centre_of [[$sink getInst] getBBox]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  $gate setLocation [expr {round(($sum_x / [llength $kept] * $dbu) / $site_width) * $site_width}] \
    [expr {round($sum_y / [llength $kept] * $dbu)}]
  dict unset moved $gate_tap
  dict for {tap sinks} $moved {
    set name "[$gate getName]_tap$tap"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    set copy_net [odb::dbNet_create $block ${name}_out]
    $copy_net setSigType CLOCK
    foreach pin {GATE SCE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
    [$copy findITerm CLK] connect [lindex $taps $tap 1]
    [$copy findITerm GCLK] connect $copy_net
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $sinks {
      $sink disconnect
      $sink connect $copy_net
      lassign [centre_of [[$sink getInst] getBBox]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set left [expr {round(($sum_x / [llength $sinks] * $dbu) / $site_width) * $site_width}]
    $copy setLocation $left [expr {round($sum_y / [llength $sinks] * $dbu)}]
    $copy setPlacementStatus PLACED
    dict incr loads $tap
    incr copies
  }
}
puts "clock_trunk: $copies copies of clock gates at the taps of their registers"
foreach index [lsort -integer [dict keys $loads]] {
  puts "clock_trunk: tap [[lindex $taps $index 1] getName] at [format %.1f [lindex $taps $index 0]] um takes [dict get $loads $index] registers"
}

# Legalize the trunk among the placed cells, then hold it where it stands
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
  set_dont_touch [get_cells [$inst getName]]
}
foreach net [$block getNets] {
  if {[string match clock_* [$net getName]] && [$net getName] ni [lmap tap $taps {[lindex $tap 1] getName}]} {
    set_dont_touch [get_nets [$net getName]]
  }
}
puts "clock_trunk: [llength $trunk_cells] trunk cells, [llength $taps] taps"

# Build the trees below the taps, below each clock gate and the APB clock's tree
# With a list of nets, the tree builder builds a tree behind a gate only where its output is listed.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
puts "clock_trunk: [llength $gated_nets] gated clock nets"
# The gates' nets come first, so that the trees of the taps know the time behind each gate.
set tree_nets [concat $gated_nets [lmap tap $taps {[lindex $tap 1] getName}] [[[$block findBTerm pclk] getNet] getName]]
set ::env(CTS_ARGS) [list -clk_nets $tree_nets -sink_clustering_size 8]

# Arguments that the tree builder in use needs beyond these (the skew bound below the taps, since
# it otherwise spends skew on timing), from the make include of the tools
if {[info exists ::env(CTS_EXTRA_ARGS)] && $::env(CTS_EXTRA_ARGS) ne ""} {
  lappend ::env(CTS_ARGS) {*}$::env(CTS_EXTRA_ARGS)
}
puts "clock_trunk: tree builder arguments $::env(CTS_ARGS)"
