# Sharp edges on the held inputs of live gates, for the routed top
#
# A mode's case analysis holds test_mode and scan_en constant, and repair
# passes over a constant net, so a branch of their trees can keep an edge of a
# nanosecond. Where such a net ends at a gate whose output still switches (the
# reset gates, which join test_mode with a raw reset and its synchronized
# release), the open timer still prices the arc from the held input and takes
# the slowest edge of all the gate's arcs for its output, while the timer that
# writes the hand-off views prices only the arcs that the constants leave
# live. The two then time the reset's way through the gate apart by as much as
# the held edge slows the output.
#
# For every gate with an input held constant in either mode and an output
# that is not, this step compares the held input's edge with the slowest edge
# of the gate's live inputs, each with the case analysis lifted, and puts a
# buffer beside the gate to drive a held input that is slower. The logic is
# the same. A held input that this step's buffer already drives is left as
# it is, so a second run adds none.
#
# Needs read_mode from the calling script.

namespace eval held_inputs {}

# {cell held_pins live_pins} of every gate with a held input and a live output under the constraints
proc held_inputs::gates {} {
  set found {}
  foreach cell [get_cells *] {
    set lib [get_lib_cells -quiet -of_objects $cell]
    if {![llength $lib] || [get_property $lib is_sequential]} continue
    set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
    set live_outputs {}
    foreach pin $outputs {
      if {[sta::pin_sim_logic_value $pin] ni {0 1}} { lappend live_outputs $pin }
    }
    if {![llength $live_outputs]} continue
    set held {}
    set live {}
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      set arcs 0
      foreach out $live_outputs {
        incr arcs [llength [get_timing_edges -from $pin -to $out]]
      }
      if {!$arcs} continue
      if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        lappend held [get_full_name $pin]
      } else {
        lappend live [get_full_name $pin]
      }
    }
    if {[llength $held]} {
      dict set found [get_full_name $cell] [list $held $live]
    }
  }
  return $found
}

# Buffer each held input that is slower than the gate's live inputs: $sdcs the modes' constraints,
# $cell_name the buffer's cell
proc held_inputs::sharpen {sdcs cell_name} {
  set gates {}
  foreach sdc $sdcs {
    read_mode $sdc
    dict for {gate pins} [held_inputs::gates] {
      lassign $pins held live
      if {[dict exists $gates $gate]} {
        lassign [dict get $gates $gate] was_held was_live
        set held [lsort -unique [concat $was_held $held]]
        set live [lsort -unique [concat $was_live $live]]
      }
      dict set gates $gate [list $held $live]
    }
  }

  # A pin that one mode holds and the other leaves live counts as held
  dict for {gate pins} $gates {
    lassign $pins held live
    set only_live {}
    foreach pin $live {
      if {$pin ni $held} { lappend only_live $pin }
    }
    dict set gates $gate [list $held $only_live]
  }

  # Time the edges with every port that the constraints hold set free
  read_mode [lindex $sdcs 0]
  set held_ports {}
  foreach port [get_ports *] {
    if {[get_property $port direction] eq "input" && [sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
      lappend held_ports $port
    }
  }
  if {[llength $held_ports]} {
    unset_case_analysis $held_ports
  }

  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell_name]
  if {$master eq "NULL"} {
    error "held_inputs: no cell $cell_name"
  }
  set added 0
  dict for {gate pins} $gates {
    lassign $pins held live
    set live_edge 0.0
    foreach pin $live {
      set live_edge [expr {max($live_edge, [get_property [get_pins $pin] slew_max])}]
    }
    foreach pin $held {
      set object [get_pins $pin]
      set edge [get_property $object slew_max]
      set net [get_nets -of_objects $object]
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] && [string match eco_held_* [get_full_name [get_cells -of_objects $driver]]]} {
        puts [format "held: input %s edge %.3f ns, live inputs %.3f ns, driven by %s" $pin $edge $live_edge \
                [get_full_name $driver]]
        continue
      }
      if {$edge <= $live_edge} {
        puts [format "held: input %s edge %.3f ns, live inputs %.3f ns, left" $pin $edge $live_edge]
        continue
      }
      set name eco_held_$added
      set made [insert_buffer -buffer_cell $cell_name -load_pins $object -buffer_name $name -net_name ${name}_net]
      set inst [$block findInst [get_full_name $made]]
      set at [[$block findInst $gate] getLocation]
      $inst setLocation {*}$at
      $inst setPlacementStatus PLACED
      puts [format "held: input %s edge %.3f ns, live inputs %.3f ns, buffer %s" $pin $edge $live_edge \
              [$inst getName]]
      incr added
    }
  }
  puts "held: [dict size $gates] gates with held inputs, $added buffers added"
}
