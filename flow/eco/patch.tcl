# Functional ECO on a routed database

foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_START)
set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(ECO_REPORTS)
file mkdir $reports

# Note every cell's master, place and nets
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set nets_before [llength [$block getNets]]

# Take the fill out and open the routing for the change
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# Commands of the cone patch
set added {}
set new_nets {}
set touched {}

proc eco_cell {name master near} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} { error "eco: no master $master" }
  if {[$::block findInst $name] ne "NULL"} { error "eco: $name exists already" }
  set inst [odb::dbInst_create $::block $cell $name]
  if {$near ne ""} {
    set other [$::block findInst $near]
    if {$other eq "NULL"} { error "eco: no cell $near in the layout" }
    if {[$other getGroup] ne "NULL"} { [$other getGroup] addInst $inst }
  }
  lappend ::added $inst
}

proc eco_net {name} {
  if {[$::block findNet $name] ne "NULL"} { error "eco: net $name exists already" }
  dict set ::new_nets $name [odb::dbNet_create $::block $name]
}

proc eco_pin_net {name pin} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "eco: no cell $name in the layout" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: $name/$pin is not connected" }
  return [[$iterm getNet] getName]
}

proc eco_port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "eco: no port $name" }
  return [[$bterm getNet] getName]
}

proc eco_tie {value} {
  set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
  set pin [expr {$value ? "L_HI" : "L_LO"}]
  set name eco_tie_[llength $::added]
  eco_cell $name $master ""
  eco_net ${name}_net
  [[$::block findInst $name] findITerm $pin] connect [dict get $::new_nets ${name}_net]
  return ${name}_net
}

proc eco_connect {net name pin} {
  set inst [$::block findInst $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: $name has no pin $pin" }
  set target [$::block findNet $net]
  if {$target eq "NULL"} { error "eco: no net $net" }
  $iterm connect $target
  dict set ::touched $net $target
}

# Move a register's input from its old cone to the new one, leaving the old net to the sweep
proc eco_redirect {name pin net} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "eco: no register $name in the layout" }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  eco_connect $net $name $pin
  lappend ::redirected $old
}

# Copy the changed registers' cones
set redirected {}
source $::env(ECO_PATCH)
puts "eco: [llength $added] gates and [dict size $new_nets] nets copied, [llength $redirected] registers moved to them"

# Sweep the gates that now drive nothing
# A gate is dead when no output of its reaches an input or a port. Antenna diodes load a net but read
# nothing, so they go with it. Registers, macros, the tree and physical cells stay.
proc driven_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
    incr loads
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

set removed {}
set free_sites {}
set queue {}
foreach net $redirected {
  if {$net ne "NULL"} { lappend queue [$net getName] }
}
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [driven_loads $net]} continue
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
  }
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_(s?dfr|dl|s?lgcp)} [$master getName]] || [$inst isFixed]} continue
    set name [$inst getName]
    if {[string match clkbuf* $name] || [string match clkload* $name]} continue
    set busy 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [driven_loads [$iterm getNet]]} { set busy 1 }
    }
    if {$busy} continue
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && ![$iterm isOutputSignal] && [$input getSigType] ni {POWER GROUND}} {
        lappend queue [$input getName]
        dict set ::touched [$input getName] $input
      }
    }
    lappend removed "$name [$master getName]"
    set group [$inst getGroup]
    lappend ::free_sites [list {*}[$inst getLocation] [expr {$group eq "NULL" ? "" : [$group getName]}] [$master getWidth]]
    odb::dbInst_destroy $inst
  }

  # Drop the net with its diodes once nothing drives or reads it
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      lappend removed "[$inst getName] sg13g2_antennanp"
      odb::dbInst_destroy $inst
    }
  }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    dict unset ::touched [$net getName]
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $removed] dead gates removed"

# Place each new gate at the mean of the cells it connects, then legalize it alone
# The mean is taken a few times over, so that gates between new gates settle between their ends.
# Keep a fence member's place inside its fence
proc fenced {inst x y} {
  set group [$inst getGroup]
  if {$group eq "NULL"} { return [list $x $y] }
  set box [lindex [[$group getRegion] getBoundaries] 0]
  set x [expr {max([$box xMin], min($x, [$box xMax] - [[$inst getMaster] getWidth]))}]
  set y [expr {max([$box yMin], min($y, [$box yMax] - [[$inst getMaster] getHeight]))}]
  return [list $x $y]
}

set places {}
foreach inst $added {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || ![$cell isPlaced]} continue
      lassign [$cell getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count} { dict set places [$inst getName] [fenced $inst [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $added {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst} continue
        if {[dict exists $places [$cell getName]]} {
          lassign [dict get $places [$cell getName]] x y
        } elseif {[$cell isPlaced]} {
          lassign [$cell getLocation] x y
        } else continue
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count} { dict set places [$inst getName] [fenced $inst [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
  }
}

# Give each new gate the nearest place of a removed gate of its fence and at least its width, else
# its mean place
# The old cone stood where its registers and wires are, so its sites keep the new one as compact. A
# place further than ECO_REACH um from the mean would stretch the gate's wires, so the mean is kept.
set reach [expr {$::env(ECO_REACH) * [$block getDbUnitsPerMicron]}]
foreach inst $added {
  set group [$inst getGroup]
  set group [expr {$group eq "NULL" ? "" : [$group getName]}]
  if {![dict exists $places [$inst getName]]} { error "eco: no place found for [$inst getName]" }
  lassign [dict get $places [$inst getName]] x y
  set best -1
  set best_distance 0
  set index 0
  foreach site $free_sites {
    if {$site ne "" && [lindex $site 2] eq $group && [lindex $site 3] >= [[$inst getMaster] getWidth]} {
      set distance [expr {abs([lindex $site 0] - $x) + abs([lindex $site 1] - $y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    incr index
  }
  if {$best >= 0 && $best_distance <= $reach} {
    lassign [lindex $free_sites $best] x y
    lset free_sites $best ""
  }
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  dict set wanted [$inst getName] [list [expr {round($x)}] [expr {round($y)}]]
}

# Let only the new gates move while legalizing
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement

# Route again each net that a new gate joins or a removed gate left
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $touched] nets to route"
global_route -end_incremental
detailed_route -output_drc $reports/patch_drc.rpt -droute_end_iter 64 -verbose 1

# Fill again and join the fill to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_RESULT)

# Record what changed
set file [open $reports/removed.txt w]
foreach line [lsort $removed] { puts $file $line }
close $file
set file [open $reports/added.txt w]
foreach inst $added {
  lassign [dict get $wanted [$inst getName]] x y
  lassign [$inst getLocation] final_x final_y
  set shift [expr {(abs($final_x - $x) + abs($final_y - $y)) / double([$block getDbUnitsPerMicron])}]
  puts $file [format "%s %s %d %d %.1f" [$inst getName] [[$inst getMaster] getName] $final_x $final_y $shift]
}
close $file
set file [open $reports/routed_nets.txt w]
foreach name [lsort [dict keys $touched]] { puts $file $name }
close $file
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match sg13g2_fill* [[$inst getMaster] getName]]} continue
  if {[dict exists $before $name] && [lrange [dict get $before $name] 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
puts "eco: [llength $added] added, [llength $removed] removed, $moved moved, [dict size $touched] nets routed"
