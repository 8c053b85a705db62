# Timing ECO on the routed top

# Repairs what the routed layout misses with its extracted wires: setup and
# hold of the functional mode and hold of the shift mode, at both corners.
# Only new and resized cells move, and only the nets whose pins changed or
# moved are routed again.

set block_libs [dict create slow $::env(ECO_SLOW_LIBS) fast $::env(ECO_FAST_LIBS)]
define_corners slow fast
dict for {corner libs} $block_libs {
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_DB)
set block [ord::get_db_block]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Read the routed wires, extracted in a session of their own, since extraction here would drop the
# router's patches from the database that this stage writes. Their capacitance is the corner's.
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

proc read_mode {sdc} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# Raise the hold target of the core clock's outputs for this session's repairs only. A chip that
# times the strip flat takes the mean clock arrival over the slices' later registers too, which moves
# the outputs' reference later; the committed -min 0.0 comes back with the next read_mode. pclk
# reaches only the bridge, so its outputs keep their target.
proc tighten_output_hold {} {
  set ports {}
  set worst ""
  foreach path [find_timing_paths -to [all_outputs] -path_delay min -group_path_count 10000 -endpoint_path_count 1] {
    if {[get_name [get_property $path endpoint_clock]] eq "clk"} {
      lappend ports [get_property $path endpoint]
    }
  }
  set_output_delay {*}[at_mean_arrival clk] -min [expr {-$::env(ECO_OUTPUT_HOLD_MARGIN)}] $ports
  foreach path [find_timing_paths -to $ports -path_delay min -group_path_count 1] {
    set worst [get_property $path slack]
  }
  puts [format "eco: %d clk outputs, hold target %.3f ns later, worst hold %.3f ns" \
          [llength $ports] $::env(ECO_OUTPUT_HOLD_MARGIN) $worst]
}

# Ask the reset's way into each slice for the slice's insertion delay more, in this session only.
# The bound on rst_n ignores clock latency, but a slice's view counts its reset tree from its own
# clock pin and so credits that delay, which the flat design does not. The margin covers the slice's
# view reading its reset tree faster than its extracted wires do.
proc tighten_reset_bound {} {
  source [file join [file dirname [info script]] clock_balance.tcl]
  set lib [lsearch -inline $::env(ECO_SLOW_LIBS) */dmu_slice_slow.lib]
  set insertion [::clock_balance::slice_insertion $lib]
  if {![info exists ::reset_bound]} {
    error "eco: no bound on rst_n (reset_bound) in $::env(ECO_FUNC_SDC)"
  }
  set bound $::reset_bound
  set pins [get_pins -of_objects [get_cells u_slice*] -filter "lib_pin_name == rst_n"]
  set tight [expr {$bound - $insertion - $::env(ECO_RESET_MARGIN)}]
  set_max_delay $tight -ignore_clock_latency -from [get_ports rst_n] -to $pins
  puts [format "eco: rst_n to %d slice pins bound to %.3f ns, the slice's insertion %.3f ns and %.2f ns inside %.2f ns" \
          [llength $pins] $tight $insertion $::env(ECO_RESET_MARGIN) $bound]
}

proc slack_summary {label} {
  puts [format "eco: %-28s setup %.3f ns, hold %.3f ns" $label \
          [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Note every cell's master and place, to find what the repair changes
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Take the fill out and open the routing for repair
remove_fillers
global_route -start_incremental

# Note the reset pins that miss the hold margin in either mode. Repair leaves removal checks alone,
# so these keep their slack through it and get a delay cell afterwards.
set removal {}
foreach sdc [list $::env(ECO_SHIFT_SDC) $::env(ECO_FUNC_SDC)] {
  read_mode $sdc
  slack_summary "[file rootname [file tail $sdc]] before"
  foreach path [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_MARGIN) -group_path_count 100 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[catch {$pin is_top_level_port} top_level] || $top_level} continue
    if {[string match */RESET_B [get_full_name $pin]]} {
      dict set removal [get_full_name $pin] [get_property $path slack]
    }
  }
}

# Repair loads and edges, then the timing of the functional mode, then edges and hold of the shift mode
read_mode $::env(ECO_FUNC_SDC)
tighten_output_hold
tighten_reset_bound

# Buffer the long nets whose edges are slow, in this session only. Sign-off reads such a net up to
# 0.9 ns slower than the router's timer, and a limit for the whole flow overflows the spine.
set_max_transition $::env(ECO_MAX_TRANSITION) [current_design]
source [file join [file dirname [info script]] reset_gates.tcl]
reset_gates::copy $::env(ECO_SETUP_MARGIN) $::env(ECO_GATE_REACH)
repair_design -cap_margin 10 -slew_margin 10
repair_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) -repair_tns 100 -verbose
slack_summary "dmu_top_func after"
# Repair the scan enable's edges too. Both modes hold it constant, and repair passes over a
# constant net, so its case analysis is lifted for this repair alone.
read_mode $::env(ECO_SHIFT_SDC)
unset_case_analysis [get_ports scan_en]
set_max_transition $::env(ECO_MAX_TRANSITION) [current_design]
repair_design -cap_margin 10 -slew_margin 10
read_mode $::env(ECO_SHIFT_SDC)
tighten_output_hold
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Put a delay cell ahead of each such reset pin where setup and recovery have room for it
set mended 0
read_mode $::env(ECO_FUNC_SDC)
dict for {name slack} $removal {
  set pin [get_pins $name]
  set late [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1] 0]
  if {$late ne "" && [get_property $late slack] < 1.0} {
    puts "eco: $name holds [format %.3f $slack] ns, no room for a delay cell"
    continue
  }
  insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin -buffer_name eco_removal_$mended -net_name eco_removal_$mended
  puts "eco: $name holds [format %.3f $slack] ns, delay cell added"
  incr mended
}

# Let only new and resized cells move while legalizing
set moving {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend moving $inst
    }
  }
}
detailed_placement
foreach inst $moving {
  $inst setPlacementStatus PLACED
}

# Route again each net whose cells were added, resized or moved
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach name $::reset_gate_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(ECO_OUT)/eco_drc.rpt -verbose 1

# Fill again and join the new cells to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Save the stage; its timing with fresh extraction is reported in a session of its own
read_mode $::env(ECO_FUNC_SDC)
write_db $::env(ECO_RESULT)
write_sdc $::env(ECO_RESULT_SDC)
