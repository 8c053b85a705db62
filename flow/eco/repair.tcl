# Timing repair of a functional ECO, one mode a session

set mode $::env(ECO_MODE)
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_IN)
set block [ord::get_db_block]
file mkdir $::env(ECO_REPORTS)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Read the routed wires, extracted in a session of their own, at each corner's capacitance
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

# Time this mode alone, against the built tree
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

proc slack_summary {label} {
  set setup [expr {min([worst_slack -corner slow -max], [worst_slack -corner fast -max])}]
  set hold [expr {min([worst_slack -corner slow -min], [worst_slack -corner fast -min])}]
  puts [format "repair: %-5s %-6s setup %.3f ns, hold %.3f ns" $::mode $label $setup $hold]
  return [list $setup $hold]
}

lassign [slack_summary before] setup hold
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
if {($mode ne "func" || $setup >= $setup_margin) && $hold >= $hold_margin} {
  exec cp $::env(ECO_IN) $::env(ECO_RESULT)
  puts "repair: $mode meets its margins, nothing to repair"
  exit
}

# Hold every cell of release 1.0 as it is, so that the repair works on the new cone alone
set own {}
set file [open $::env(ECO_ADDED)]
foreach line [split [read $file] "\n"] {
  if {[llength $line]} { dict set own [lindex $line 0] 1 }
}
close $file
# The repair's own legalizing moves neighbours too, so they are locked from here on
set before {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set before $name [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $own $name] && ![string match sg13g2_fill* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
# The nets of release 1.0 that no new cell joins, which the first edge repair leaves alone: at its
# margin it would buffer release 1.0's own wires. The cone's input nets stay free, since the new
# cells load them. Holding them in the repair after setup too left 281 routed edges of the new cone
# over the limit, so that repair runs free and may buffer a few of release 1.0's nets.
set start_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set free 0
  foreach iterm [$net getITerms] {
    if {[dict exists $own [[$iterm getInst] getName]]} {
      set free 1
      break
    }
  }
  if {!$free} { lappend start_nets $net }
}
proc hold_start_nets {value} {
  foreach net $::start_nets { $net setDoNotTouch $value }
}
puts "repair: [llength $locked] placed cells of the start held, [llength $start_nets] of its nets held in edge repair, [dict size $own] new cells free"

# Repair loads and edges, then setup in the functional mode, then hold
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# Set the level's repair options and edge limit for this session
if {$::env(ECO_OPT_CONFIG) ne ""} {
  set_opt_config {*}$::env(ECO_OPT_CONFIG)
}
if {$::env(ECO_MAX_TRANSITION) ne ""} {
  set_max_transition $::env(ECO_MAX_TRANSITION) [current_design]
}

# Cells of the start neither move nor change, and the clock tree stays as it is, so setup repair is
# held to sizing, pin swaps and buffers on the new cone, and hold repair pads only ends that miss.
# Edges and loads are repaired again after setup, whose buffers can leave a slow edge behind, with
# the level's margin kept in hand for the routed wires.
set margin $::env(ECO_DESIGN_MARGIN)
hold_start_nets 1
repair_design -slew_margin $margin -cap_margin $margin
hold_start_nets 0
if {$mode eq "func" && $setup < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -sequence $::env(ECO_SETUP_MOVES) -skip_gate_cloning \
    -repair_tns 100 {*}$::env(ECO_SETUP_ARGS) -verbose
  repair_design -slew_margin $margin -cap_margin $margin
}
if {[lindex [slack_summary "after setup"] 1] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin {*}$::env(ECO_HOLD_ARGS) -verbose
}
slack_summary repaired

# Legalize the new cells alone
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

# Route again each net whose cells were added, resized or moved
set touched {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    lappend changed "$name [[$inst getMaster] getName] [expr {[dict exists $before $name] ? [lindex [dict get $before $name] 0] : {new}}]"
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
puts "repair: [llength $changed] cells added, resized or moved, [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(ECO_REPORTS)/repair_${mode}_drc.rpt -droute_end_iter 64 -verbose 1

# Fill again and join the new cells to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_RESULT)

# Record what the repair changed
set file [open $::env(ECO_REPORTS)/repair_${mode}.txt w]
foreach line $changed { puts $file $line }
close $file
set file [open $::env(ECO_REPORTS)/repair_${mode}_nets.txt w]
foreach name [lsort [dict keys $touched]] { puts $file $name }
close $file
