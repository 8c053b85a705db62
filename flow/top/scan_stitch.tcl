# Scan chains of the top, stitched after the first global placement

source $::env(FLOW_COMMON)/scan_stitch.tcl

# The flow sources this file inside a procedure
global block unit die

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Follow a net back through buffers and clock gates to the port or cell that drives it
proc source_of {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq ""} {
      return {none ""}
    }
    set master [$driver getMaster]
    set inputs [lmap mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {set mterm} else continue
    }]
    if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] eq "NULL"} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[$driver getITerm [lindex $inputs 0]] getNet]
    } else {
      return [list cell $driver]
    }
  }
  return {none ""}
}

proc clock_of {inst} {
  lassign [source_of [[$inst findITerm CLK] getNet]] kind name
  return [expr {$kind eq "port" ? $name : ""}]
}

# A flop that takes a constant or a register of the other clock is a
# synchronizer's first stage, whatever its name
proc takes_crossing {inst} {
  lassign [source_of [[$inst findITerm D] getNet]] kind driver
  if {$kind ne "cell"} {
    return [expr {$kind eq "none"}]
  }
  set master [$driver getMaster]
  if {[string match *tie* [$master getName]]} {
    return 1
  }
  if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL"} {
    return [expr {[clock_of $driver] ne [clock_of $inst]}]
  }
  return 0
}

proc centre_of {inst} {
  global unit
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]
}

# Order flops in columns 20 um wide, west to east, up and down in turn
proc column_order {flops} {
  set keyed [lmap inst $flops {
    lassign [centre_of $inst] x y
    set column [expr {int($x / 20.0)}]
    list $column [expr {$column % 2 ? -$y : $y}] $inst
  }]
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

# Put a scan port on the die edge nearest to a flop
# The top's own chain ports stand where releases 1.0 and 1.1 had them, since the chip's scan wiring
# counts on the LEF staying as it was; release 1.0's pin placer chose these places near its chain
# ends, which lie in the same thirds of the strip
set ::fixed_chain_ports {
  scan_in[16] 816.48 scan_in[17] 3348.96 scan_in[18] 5593.44 scan_in[19] 2194.56
  scan_out[16] 3332.64 scan_out[17] 5586.72 scan_out[18] 9201.12 scan_out[19] 3001.92
}

proc place_near {port inst} {
  global die unit
  if {[dict exists $::fixed_chain_ports $port]} {
    set top [expr {[$die yMax] / double($unit)}]
    place_pin -pin_name $port -layer Metal4 -location [list [dict get $::fixed_chain_ports $port] $top] \
      -force_to_die_boundary
    return
  }
  lassign [centre_of $inst] x y
  set top [expr {[$die yMax] / double($unit)}]
  set right [expr {[$die xMax] / double($unit)}]
  if {$top - $y <= $x && $top - $y <= $right - $x} {
    place_pin -pin_name $port -layer Metal4 -location [list $x $top] -force_to_die_boundary
  } elseif {$x <= $right - $x} {
    place_pin -pin_name $port -layer Metal3 -location [list 0 $y] -force_to_die_boundary
  } else {
    place_pin -pin_name $port -layer Metal3 -location [list $right $y] -force_to_die_boundary
  }
}

# Sort the scan flops by clock
set flops [scan_flops]
set by_clock [dict create clk {} pclk {}]
foreach inst $flops {
  set clock [clock_of $inst]
  if {![dict exists $by_clock $clock]} {
    error "stitch: [$inst getName] is clocked from '$clock', neither clk nor pclk"
  }
  dict lappend by_clock $clock $inst
}

# Keep synchronizer first stages, found by name or by what they take, off the chain ends
set first [sync_first_stages $flops]
foreach inst $flops {
  if {[takes_crossing $inst]} {
    dict set first [$inst getName] 1
  }
}

# Split the clk flops west to east into three chains of equal length
set by_x [lsort -real -index 1 [lmap inst [dict get $by_clock clk] {list $inst [lindex [centre_of $inst] 0]}]]
set total [llength $by_x]
set chains {}
for {set part 0} {$part < 3} {incr part} {
  set part_flops [lmap entry [lrange $by_x [expr {$part * $total / 3}] [expr {($part + 1) * $total / 3 - 1}]] {lindex $entry 0}]
  lappend chains [expr {16 + $part}] [column_order $part_flops]
}
lappend chains 19 [column_order [dict get $by_clock pclk]]

# Find the flop at one end of a chain
proc chain_end {port pin} {
  global block
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq $pin} {
      return [$iterm getInst]
    }
  }
  error "stitch: no $pin on $port"
}

# Stitch each chain and put its ports where its ends are
foreach {index order} $chains {
  if {![llength $order]} {
    error "stitch: chain $index has no flops"
  }
  set length [scan_connect $order "scan_in\[$index\]" "scan_out\[$index\]" $first]
  set head [chain_end "scan_in\[$index\]" SCD]
  set tail [chain_end "scan_out\[$index\]" Q]
  place_near "scan_in\[$index\]" $head
  place_near "scan_out\[$index\]" $tail
  puts "stitch: chain $index holds $length flops, [$head getName] to [$tail getName]"
}
puts "stitch: [dict size $first] synchronizer first stages kept off the chain ends"

# Build the scan enable's buffer tree
buffer_tree scan_en 8 sg13g2_buf_2 sg13g2_buf_4
global_connect
