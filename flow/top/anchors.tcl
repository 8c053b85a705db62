# Registers placed at the slice pins

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL"}]
}

# Registers that drive a net, looking back through a few gates
proc registers_behind {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend found $inst
    } elseif {$depth > 0} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend found {*}[registers_behind [$input getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

# The register that drives a slice input pin and nothing else. Registers that
# take the slice outputs stay free: they share the reset of the logic they feed,
# and the slice's output budget leaves the top most of the clock for the wire.
proc pin_register {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 2} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other getInst] eq [$iterm getInst]} {
      continue
    }
    set inst [$other getInst]
    set pin [[$other getMTerm] getName]
    if {[is_register $inst] && $pin eq "Q" && [$iterm isInputSignal]} {
      return $inst
    }
  }
  return ""
}

proc pin_centre_x {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Find the slices, the registers that drive their pins, and the register behind each reset
set slices {}
set wanted {}
set reset_owners {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK" || ![string match u_slice* [$inst getName]]} {
    continue
  }
  lappend slices $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {clk rst_n}} {
      continue
    }
    set register [pin_register $iterm]
    if {$register ne ""} {
      dict set wanted $register [list [pin_centre_x $iterm] 0]
    }
  }
  set reset_pin [$inst findITerm rst_n]
  foreach register [lsort -unique [registers_behind [$reset_pin getNet] 5]] {
    dict lappend reset_owners $register [pin_centre_x $reset_pin]
  }
}

# A reset register that serves one slice alone goes over that slice's reset
# pin. It also resets the spine's section over the slice, and those loads
# would otherwise pull it far from the pin.
dict for {register places} $reset_owners {
  if {[llength $places] == 1 && ![dict exists $wanted $register]} {
    dict set wanted $register [list [lindex $places 0] 0]
    puts "anchors: [$register getName] over a slice's rst_n"
  }
}

# Reset synchronizers, the registers whose reset comes straight from a port,
# go next to that port's pin, so that the synchronized reset starts where the
# plan puts it: the core's at the strip centre, the bridge's at the west end.
foreach inst [$block getInsts] {
  if {![is_register $inst] || [dict exists $wanted $inst]} {
    continue
  }
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
    continue
  }
  foreach bterm [[$reset getNet] getBTerms] {
    set box [$bterm getBBox]
    dict set wanted $inst [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    puts "anchors: [$inst getName] at port [$bterm getName]"
  }
}

# Spine rows from the bottom, above the row kept free over the slices
set slice_top 0
foreach inst $slices {
  set slice_top [expr {max($slice_top, [[$inst getBBox] yMax])}]
}
set row_height [expr {round($::outline::row_height * $dbu)}]
set rows {}
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  if {$y >= $slice_top + $row_height} {
    lappend rows [list $y $row]
  }
}
set rows [lsort -integer -index 0 $rows]

# Pack the registers in x order, each into the spine row and place nearest
# to its target that is still free
set site [expr {round($::outline::site_width * $dbu)}]
set core [$block getCoreArea]
set ends [lrepeat [llength $rows] 0]
set order [lsort -integer -index 1 [lmap {register target} $wanted {list $register {*}$target}]]
foreach entry $order {
  lassign $entry register target_x target_y
  set width [[$register getMaster] getWidth]
  set x [expr {max([$core xMin], min([$core xMax] - $width, (($target_x - $width / 2) / $site) * $site))}]
  set best ""
  for {set index 0} {$index < [llength $rows]} {incr index} {
    set y [lindex $rows $index 0]
    set place [expr {max($x, [lindex $ends $index])}]
    set cost [expr {abs($place - $x) + abs($y + $row_height / 2 - max($target_y, [lindex $rows 0 0]))}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $index $place]
    }
  }
  lassign $best cost index place
  set row [lindex $rows $index 1]
  $register setOrient [$row getOrient]
  $register setLocation $place [lindex $rows $index 0]
  $register setPlacementStatus FIRM
  lset ends $index [expr {$place + $width}]
}
puts "anchors: [dict size $wanted] registers placed"

