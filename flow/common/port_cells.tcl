# First and last cells at their pins

namespace eval ::port_cells {
  variable repeaters {sg13g2_buf_* sg13g2_dlygate* sg13g2_inv_* sg13g2_clkbuf_*}
  variable most_cells 4

  proc is_repeater {inst} {
    variable repeaters
    set master [$inst getMaster]
    set name [$master getName]
    if {![llength [lmap pattern $repeaters {expr {[string match $pattern $name] ? 1 : [continue]}}]]} {
      return 0
    }
    set signals [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] eq "SIGNAL" ? 1 : [continue]}}]
    return [expr {[llength $signals] == 2}]
  }

  proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL"}]
  }

  proc other_side {inst output} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm isOutputSignal] != $output && [$iterm getNet] ne "NULL"} {
        return [$iterm getNet]
      }
    }
    return "NULL"
  }

  # Cells on a port's net, through repeaters: loads for an input, the driver for an output
  proc first_cells {net output {depth 0}} {
    set found {}
    foreach iterm [$net getITerms] {
      if {[$iterm getSigType] ne "SIGNAL" || [$iterm isOutputSignal] != $output} continue
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && ![$iterm isInputSignal]} continue
      if {$depth < 8 && [is_repeater $inst]} {
        set behind [other_side $inst $output]
        if {$behind ne "NULL"} {
          lappend found {*}[first_cells $behind $output [expr {$depth + 1}]]
          continue
        }
      }
      lappend found $inst
    }
    return $found
  }

  # The register that a first gate feeds (an enable mux in front of its flop)
  proc register_behind {inst} {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        set other [$load getInst]
        if {$other ne $inst && [is_register $other] && [[$load getMTerm] getName] eq "D"} {
          return $other
        }
      }
    }
    return ""
  }

  proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # Add a blocked span to the rows that a box covers
  proc block_box {x0 y0 x1 y1} {
    variable rows
    variable taken
    dict for {index row} $rows {
      lassign $row row_x0 row_x1 y height
      if {$y + $height <= $y0 || $y >= $y1 || $row_x1 <= $x0 || $row_x0 >= $x1} continue
      dict lappend taken $index [list $x0 $x1]
    }
  }

  # Nearest free place in one row for a cell of a width, on the site grid
  proc free_x {index target width} {
    variable rows
    variable taken
    variable site
    lassign [dict get $rows $index] row_x0 row_x1
    set spans [lsort -integer -index 0 [expr {[dict exists $taken $index] ? [dict get $taken $index] : {}}]]
    set best ""
    set left $row_x0
    foreach span [concat $spans [list [list $row_x1 $row_x1]]] {
      lassign $span start end
      set right [expr {min($start, $row_x1)}]
      if {$right - $left >= $width} {
        set x [expr {min(max($target, $left), $right - $width)}]
        set x [expr {$row_x0 + (($x - $row_x0) / $site) * $site}]
        if {$x < $left} { incr x $site }
        if {$x + $width <= $right && ($best eq "" || abs($x - $target) < abs($best - $target))} {
          set best $x
        }
      }
      set left [expr {max($left, $end)}]
    }
    return $best
  }

  # Take the free place nearest to a point for a width
  proc nearest {width x y} {
    variable rows
    variable taken
    set best ""
    dict for {index row} $rows {
      lassign $row row_x0 row_x1 row_y height orient
      set dx [expr {$x < $row_x0 ? $row_x0 - $x : ($x > $row_x1 ? $x - $row_x1 : 0)}]
      set dy [expr {abs($row_y + $height / 2 - $y)}]
      if {$best ne "" && $dx + $dy >= [lindex $best 0]} continue
      set place [free_x $index [expr {$x - $width / 2}] $width]
      if {$place eq ""} continue
      set cost [expr {$dy + abs($place + $width / 2 - $x)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $index $place $row_y $orient]
      }
    }
    if {$best ne ""} {
      lassign $best cost index place
      dict lappend taken $index [list $place [expr {$place + $width}]]
    }
    return $best
  }

  # Put a cell in the free place nearest to a point, with room beside it
  proc place_near {inst x y {room 0}} {
    set best [nearest [expr {[[$inst getMaster] getWidth] + $room}] $x $y]
    if {$best eq ""} {
      error "port_cells: no free place for [$inst getName]"
    }
    lassign $best cost index place row_y orient
    $inst setOrient $orient
    $inst setLocation $place $row_y
    $inst setPlacementStatus FIRM
    return $cost
  }

  # Collect the rows, and block the macros, the fences and the cells already fixed
  proc collect {block} {
    variable rows
    variable taken
    variable site
    set rows {}
    set taken {}
    set index 0
    foreach row [$block getRows] {
      set box [$row getBBox]
      set site [[$row getSite] getWidth]
      dict set rows [incr index] [list [$box xMin] [$box xMax] [$box yMin] [[$row getSite] getHeight] [$row getOrient]]
    }
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} {
        block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }

  proc matching_ports {block patterns} {
    set ports {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} continue
      if {[llength [lmap pattern $patterns {expr {[string match $pattern [$bterm getName]] ? 1 : [continue]}}]]} {
        lappend ports $bterm
      }
    }
    return $ports
  }

  # Place the first or last cells of the ports that match, fixed at their pins
  # This runs once the rows are cut, because a row that holds a placed cell is not cut. A buffer
  # master given as spare keeps the place nearest to each pin free for the port buffer, which the
  # flow inserts only in global placement (see place_buffers).
  # A room in um is left free beside each register, for the hold buffers that repair puts between
  # a port buffer and its register once the clock tree stands.
  proc place {patterns {spare ""} {room 0}} {
    variable most_cells
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    collect $block

    # Keep the nearest place free for each port buffer
    set ports [matching_ports $block $patterns]
    if {$spare ne ""} {
      set width [[[ord::get_db] findMaster $spare] getWidth]
      foreach bterm $ports {
        nearest $width {*}[centre [$bterm getBBox]]
      }
      puts "port_cells: [llength $ports] places of $spare kept free at the pins"
    }

    # Find the cells of each port
    set wanted {}
    set crowded {}
    foreach bterm $ports {
      set name [$bterm getName]
      set output [expr {[$bterm getIoType] eq "OUTPUT"}]
      set cells [first_cells [$bterm getNet] $output]
      if {!$output} {
        foreach inst $cells {
          if {![is_register $inst]} {
            set register [register_behind $inst]
            if {$register ne ""} { lappend cells $register }
          }
        }
      }
      set cells [lsort -unique $cells]
      set cells [lmap inst $cells {expr {[[$inst getMaster] isBlock] ? [continue] : $inst}}]
      if {[llength $cells] > $most_cells} {
        lappend crowded "$name ([llength $cells])"
        continue
      }
      lassign [centre [$bterm getBBox]] x y
      foreach inst $cells {
        if {![dict exists $wanted $inst]} {
          dict set wanted $inst [list $x $y $name]
        }
      }
    }
    if {[llength $crowded]} {
      puts "port_cells: left to placement, more than $most_cells cells: [join $crowded {, }]"
    }

    # Pack the cells outward from their pins, the fixed ones first
    set placed 0
    set worst {0 ""}
    set order [lsort -integer -index 1 [lmap {inst target} $wanted {list $inst [lindex $target 0]}]]
    foreach entry $order {
      set inst [lindex $entry 0]
      if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED}} continue
      lassign [dict get $wanted $inst] x y port
      set cost [place_near $inst $x $y [expr {[is_register $inst] ? round($room * $unit / $::port_cells::site) * $::port_cells::site : 0}]]
      incr placed
      if {$cost > [lindex $worst 0]} { set worst [list $cost "[$inst getName] from $port"] }
    }
    puts [format "port_cells: %d cells fixed at their pins, farthest %.1f um (%s)" \
      $placed [expr {[lindex $worst 0] / double($unit)}] [lindex $worst 1]]
    return $placed
  }

  # Fix the port buffers of the ports that match at their pins
  # The flow buffers the ports in global placement, after the cells at the pins were fixed. This
  # runs before detailed placement, which then moves the cells that the buffers overlap.
  proc place_buffers {patterns} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    collect $block

    set placed 0
    set worst {0 ""}
    foreach bterm [matching_ports $block $patterns] {
      set output [expr {[$bterm getIoType] eq "OUTPUT"}]
      lassign [centre [$bterm getBBox]] x y
      foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm isOutputSignal] != $output} continue
        if {![is_repeater $inst] || [$inst getPlacementStatus] in {FIRM FIXED LOCKED}} continue
        set cost [place_near $inst $x $y]
        incr placed
        if {$cost > [lindex $worst 0]} { set worst [list $cost "[$inst getName] at [$bterm getName]"] }
      }
    }
    puts [format "port_cells: %d port buffers fixed at their pins, farthest %.1f um (%s)" \
      $placed [expr {[lindex $worst 0] / double($unit)}] [lindex $worst 1]]
    return $placed
  }
}
