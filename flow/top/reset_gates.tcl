# Copies of a section's reset gate beside registers far from it, for the routed ECO
#
# rst_n runs from its pin at the strip centre along the spine to each section's
# reset gate, which joins it with the section's synchronized release, and from
# the gate to every register that the section resets. A register of a stage
# towards the centre can stand millimetres back towards the pin from its
# gate, and then the raw reset crosses that distance twice within the bound of
# two periods. For each register whose reset misses the setup margin and
# stands more than ECO_GATE_REACH um from its gate, this step places a copy of
# the gate (and of the inverters between gate and register, if they invert)
# in the emptiest place near those registers' centre and feeds each input from
# the net of that signal's buffer tree, of the same polarity, whose driver
# stands nearest. The logic is the same. The step runs before the first pass's
# repairs, which then size and buffer the new nets; the new cells are
# legalized, and their nets routed, with the rest of the ECO's changes.
#
# Sets ::reset_gate_nets: the names of the nets that lost a register to a
# copy, to be routed again.

set ::reset_gate_nets {}

namespace eval reset_gates {}

proc reset_gates::kind {inst} {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
    return buf
  }
  if {[string match sg13g2_inv_* $master]} {
    return inv
  }
  return ""
}

proc reset_gates::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc reset_gates::input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc reset_gates::output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "reset_gates: [$inst getName] has no output"
}

proc reset_gates::place {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A signal's buffer tree: {net {handle parity {driver_x driver_y}}} for every net from the start net
# through buffers and inverters, parity 1 where an odd number of inverters stands between

# The net that a signal starts from, up through buffers and inverters: {net parity}
proc reset_gates::source {net} {
  set parity 0
  while {1} {
    set drive [reset_gates::driver $net]
    if {$drive eq "" || [reset_gates::kind [$drive getInst]] eq ""} {
      return [list $net $parity]
    }
    if {[reset_gates::kind [$drive getInst]] eq "inv"} {
      set parity [expr {1 - $parity}]
    }
    set net [[reset_gates::input [$drive getInst]] getNet]
  }
}
proc reset_gates::tree {start} {
  set found [dict create [$start getName] [list $start 0 {}]]
  set queue [list $start 0]
  while {[llength $queue]} {
    set queue [lassign $queue net parity]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set kind [reset_gates::kind $inst]
      if {$kind eq ""} continue
      set next [[reset_gates::output $inst] getNet]
      if {$next eq "NULL" || [dict exists $found [$next getName]]} continue
      set p [expr {$kind eq "inv" ? 1 - $parity : $parity}]
      dict set found [$next getName] [list $next $p [reset_gates::place $inst]]
      lappend queue $next $p
    }
  }
  return $found
}

# From a register's reset pin back through buffers and inverters to the gate: {gate parity}
proc reset_gates::gate_of {iterm} {
  set net [$iterm getNet]
  set parity 0
  while {1} {
    set drive [reset_gates::driver $net]
    if {$drive eq ""} {
      return {}
    }
    set inst [$drive getInst]
    set kind [reset_gates::kind $inst]
    if {$kind eq ""} {
      return [list $inst $parity]
    }
    if {$kind eq "inv"} {
      set parity [expr {1 - $parity}]
    }
    set net [[reset_gates::input $inst] getNet]
  }
}

proc reset_gates::copy {margin reach_um} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set unit [$block getDbUnitsPerMicron]
  set reach [expr {$reach_um * $unit}]
  # The first pass of the ECO makes the copies, before its repairs; the second repairs around them
  foreach inst [$block getInsts] {
    if {[string match eco_reset_gate_* [$inst getName]]} {
      puts "reset_gates: copies made by an earlier pass; none made now"
      return
    }
  }

  # Registers whose reset misses the margin, grouped by gate and the polarity between
  set groups [dict create]
  foreach path [find_timing_paths -from [get_ports rst_n] -path_delay max -slack_max $margin \
                  -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path endpoint]]
    if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name]} continue
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "reset_gates: no instance $inst_name in the database"
    }
    if {[$inst isBlock] || [reset_gates::kind $inst] ne ""} continue
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} continue
    set found [reset_gates::gate_of $iterm]
    if {$found eq {}} continue
    lassign $found gate parity
    lassign [reset_gates::place $gate] gx gy
    lassign [reset_gates::place $inst] rx ry
    if {abs($gx - $rx) + abs($gy - $ry) <= $reach} continue
    # Registers of one gate and polarity that stand within reach of each other share a copy
    set key "[$gate getName] $parity"
    set placed 0
    if {[dict exists $groups $key]} {
      set clusters [dict get $groups $key]
      for {set k 0} {$k < [llength $clusters]} {incr k} {
        lassign [reset_gates::place [[lindex $clusters $k 0] getInst]] fx fy
        if {abs($fx - $rx) + abs($fy - $ry) <= $reach} {
          lset clusters $k end+1 $iterm
          set placed 1
          break
        }
      }
    } else {
      set clusters {}
    }
    if {!$placed} {
      lappend clusters [list $iterm]
    }
    dict set groups $key $clusters
    puts [format "reset_gates: %s holds %.3f ns, under the margin of %.2f ns, %.0f um from its gate %s" $pin \
            [get_property $path slack] $margin [expr {(abs($gx - $rx) + abs($gy - $ry)) / double($unit)}] \
            [$gate getName]]
  }

  set count 0
  set index 0
  dict for {key clusters} $groups {
   foreach iterms $clusters {
    lassign $key gate_name parity
    while {[$block findInst eco_reset_gate_$index] ne "NULL"} {
      incr index
    }
    set gate [$block findInst $gate_name]
    # The copy stands at the registers' centre
    set sx 0
    set sy 0
    foreach iterm $iterms {
      lassign [reset_gates::place [$iterm getInst]] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    lassign [reset_gates::room $block [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]] cx cy

    set copy [odb::dbInst_create $block [$gate getMaster] eco_reset_gate_$index]
    foreach iterm [$gate getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      set target [$copy findITerm [[$iterm getMTerm] getName]]
      # Each input, the raw reset as the others, comes from the net of its signal's buffer tree, of
      # the same polarity, whose driver stands nearest: a constant such as test_mode, which repair
      # passes over, must not get a long branch either
      lassign [reset_gates::source $net] start polarity
      set tree [reset_gates::tree $start]
      if {[dict exists $tree [$net getName]]} {
        set best ""
        set best_distance {}
        dict for {name entry} $tree {
          lassign $entry candidate p at
          if {$p != $polarity || $at eq {}} continue
          lassign $at x y
          set distance [expr {abs($x - $cx) + abs($y - $cy)}]
          if {$best eq "" || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
          }
        }
        if {$best ne ""} {
          set net $best
        }
      }
      $target connect $net
    }
    set out [odb::dbNet_create $block eco_reset_net_$index]
    [reset_gates::output $copy] connect $out
    $copy setLocation $cx $cy
    $copy setPlacementStatus PLACED
    if {$parity} {
      set inverter [odb::dbInst_create $block [$db findMaster sg13g2_inv_2] eco_reset_inv_$index]
      [reset_gates::input_pin $inverter] connect $out
      set out [odb::dbNet_create $block eco_reset_inv_net_$index]
      [reset_gates::output $inverter] connect $out
      $inverter setLocation $cx $cy
      $inverter setPlacementStatus PLACED
    }
    set left {}
    foreach iterm $iterms {
      set old [$iterm getNet]
      $iterm disconnect
      $iterm connect $out
      dict set left [$old getName] $old
    }
    foreach old [dict values $left] {
      reset_gates::prune $block $old
    }
    puts [format "reset_gates: copy %s of %s at (%.1f, %.1f) um for %d registers" eco_reset_gate_$index $gate_name \
            [expr {$cx / double($unit)}] [expr {$cy / double($unit)}] [llength $iterms]]
    incr count
    incr index
   }
  }
  puts "reset_gates: $count copies"
}

proc reset_gates::input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "reset_gates: [$inst getName] has no input"
}

# A net left without loads: take out its buffer or inverter and go on up the tree while the nets
# above lose their last load too. Every net that lost a load is routed again.
proc reset_gates::prune {block net} {
  while {1} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
      lappend ::reset_gate_nets [$net getName]
      return
    }
    set drive [reset_gates::driver $net]
    if {$drive eq "" || [reset_gates::kind [$drive getInst]] eq ""} {
      lappend ::reset_gate_nets [$net getName]
      return
    }
    set inst [$drive getInst]
    set above [[reset_gates::input $inst] getNet]
    puts "reset_gates: [$inst getName] drives nothing now and goes"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $above
  }
}

# The place for a copy: within 100 um of the registers' centre and 10 um clear of the slices, the
# middle of the 20 um square with the least cell area, nearer ones first among equals, so that the copy and the buffers that repair
# adds around it do not push cells of a crowded spot far away
proc reset_gates::room {block cx cy} {
  set unit [$block getDbUnitsPerMicron]
  set bin [expr {10 * $unit}]
  set span 12
  set used [dict create]
  set blocks {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
      lappend blocks [$inst getBBox]
      continue
    }
    set box [$inst getBBox]
    set bx [expr {int(floor(double([$box xMin] - $cx) / $bin))}]
    set by [expr {int(floor(double([$box yMin] - $cy) / $bin))}]
    if {abs($bx) > $span || abs($by) > $span} continue
    dict incr used "$bx $by" [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / ($unit * $unit)}]
  }
  set core [$block getCoreArea]
  set best {}
  for {set i -10} {$i <= 9} {incr i} {
    for {set j -10} {$j <= 9} {incr j} {
      set x [expr {$cx + ($i + 1) * $bin}]
      set y [expr {$cy + ($j + 1) * $bin}]
      if {$x < [$core xMin] + $bin || $x > [$core xMax] - $bin || $y < [$core yMin] + $bin || $y > [$core yMax] - $bin} continue
      set over 0
      foreach box $blocks {
        if {$x > [$box xMin] - $bin && $x < [$box xMax] + $bin && $y > [$box yMin] - $bin && $y < [$box yMax] + $bin} {
          set over 1
        }
      }
      if {$over} continue
      set area 0
      foreach di {0 1} {
        foreach dj {0 1} {
          set key "[expr {$i + $di}] [expr {$j + $dj}]"
          if {[dict exists $used $key]} {
            set area [expr {$area + [dict get $used $key]}]
          }
        }
      }
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$best eq {} || $area < [lindex $best 0] - 1 || (abs($area - [lindex $best 0]) <= 1 && $distance < [lindex $best 1])} {
        set best [list $area $distance $x $y]
      }
    }
  }
  if {$best eq {}} {
    return [list $cx $cy]
  }
  puts [format "reset_gates: room at (%.1f, %.1f) um, %.0f um2 of cells in its 400 um2" \
          [expr {[lindex $best 2] / double($unit)}] [expr {[lindex $best 3] / double($unit)}] [lindex $best 0]]
  return [lrange $best 2 3]
}
