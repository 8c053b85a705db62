# Held inputs of live gates on the routed top, after the timing ECO
#
# Puts a buffer beside each gate whose input a mode holds constant while its
# output switches, where that input's edge is slower than the gate's live
# inputs (flow/top/held_inputs.tcl). It repairs nothing else. The other cells
# are locked while the new buffers are legalized; any cell that moves all the
# same is named in the log, and only the nets of new and moved cells are routed
# again.

define_corners slow fast
foreach lib $::env(HELD_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(HELD_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(HELD_DB)
set block [ord::get_db_block]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# The routed wires, extracted in a session of their own at each corner's capacitance
read_spef -corner slow $::env(HELD_SPEF_SLOW)
read_spef -corner fast $::env(HELD_SPEF_FAST)

proc read_mode {sdc} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# Note every cell's master and place, to find what the step changes
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental

source [file join [file dirname [info script]] held_inputs.tcl]
held_inputs::sharpen [list $::env(HELD_FUNC_SDC) $::env(HELD_SHIFT_SDC)] $::env(HELD_BUFFER)

# Legalize the new buffers beside their gates, every other cell locked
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

# Route again each net of a new or moved cell
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    puts "held: [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "held: [dict size $touched] nets to route again: [lsort [dict keys $touched]]"
global_route -end_incremental
detailed_route -output_drc $::env(HELD_OUT)/held_drc.rpt -verbose 1

# Fill again and join the new cells to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

read_mode $::env(HELD_FUNC_SDC)
write_db $::env(HELD_RESULT)
write_sdc $::env(HELD_RESULT_SDC)
