# Constraints with plain numbers

# The constraints are evaluated in an interpreter of their own, where each SDC command records its
# words instead of applying them. A command that is neither SDC nor plain Tcl stops the resolution,
# so that nothing the constraints ask for is dropped unseen.
namespace eval ::resolve {
  variable sdc_commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_propagated_clock set_clock_groups set_case_analysis set_driving_cell set_drive set_load
    set_input_transition set_max_fanout set_max_transition set_max_capacitance set_timing_derate
    set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
    set_disable_timing set_max_time_borrow set_sense group_path
  }
  variable getters {
    get_ports get_pins get_cells get_nets get_clocks all_inputs all_outputs all_clocks all_registers
    current_design
  }
  variable zero 0
}

# Quote one word of a recorded command
proc ::resolve::word {value} {
  if {[string match {\[*\]} $value] || [string is double -strict $value]
      || [regexp {^-?[A-Za-z_][A-Za-z0-9_]*$} $value]} {
    return $value
  }
  return "{$value}"
}

proc ::resolve::getter {name args} {
  set words [lmap value $args { word $value }]
  return "\[[join [concat $name $words]]\]"
}

proc ::resolve::record {name args} {
  variable emitted
  lappend emitted [list $name $args]
  return ""
}

# Evaluate a constraints file; returns {text delays}, where each delay is a dictionary of kind,
# clock, min_max, budget, value, reference, getter and patterns
proc ::resolve::constraints {path means} {
  variable sdc_commands
  variable getters
  variable emitted
  set child [interp create]
  foreach name $sdc_commands {
    interp alias $child $name {} ::resolve::record $name
  }
  foreach name $getters {
    interp alias $child $name {} ::resolve::getter $name
  }

  # Stand in for the sign-off helper's two procedures
  interp alias $child source {} ::resolve::helper
  interp alias $child mean_clock_arrival {} ::resolve::mean $means
  $child eval { proc at_mean_arrival {clock} { return [list -clock $clock -mean_arrival $clock] } }

  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel

  set text {}
  set delays {}
  set comments {}
  set chunk ""
  foreach line $lines {
    append chunk $line "\n"
    if {![info complete $chunk]} continue
    set command [string trim $chunk]
    set chunk ""

    # Keep the comments of a paragraph only where it still holds a command
    if {$command eq ""} {
      if {[llength $text] && [lindex $text end] ne ""} { lappend text "" }
      set comments {}
      continue
    }
    if {[string index $command 0] eq "#"} {
      lappend comments $command
      continue
    }

    set emitted {}
    if {[catch {$child eval $command} message]} {
      interp delete $child
      error "$path: $message, in: $command"
    }
    foreach entry $emitted {
      lassign $entry name words
      if {$name in {set_input_delay set_output_delay}} {
        lassign [delay $name $words $means] line delay
        lappend delays $delay
      } else {
        set line [join [concat $name [lmap value $words { word $value }]]]
      }
      if {[llength $comments]} {
        lappend text {*}$comments
        set comments {}
      }
      lappend text $line
    }
  }
  interp delete $child
  if {[lindex $text end] eq ""} { set text [lrange $text 0 end-1] }
  return [list [join $text "\n"] $delays]
}

proc ::resolve::helper {path} {
  if {[file tail $path] ne "sdc.tcl"} {
    error "source of $path: only the sign-off helper may be sourced by the constraints"
  }
  return ""
}

proc ::resolve::mean {means clock args} {
  if {$::resolve::zero} {
    return 0.0
  }
  if {![dict exists $means $clock]} {
    error "no mean arrival known for clock $clock"
  }
  return [dict get $means $clock]
}

# One input or output delay, written against the clock's edge at its port
proc ::resolve::delay {name words means} {
  set options {}
  set positional {}
  set reference ""
  set clock ""
  set min_max both
  for {set index 0} {$index < [llength $words]} {incr index} {
    set value [lindex $words $index]
    switch -- $value {
      -clock { set clock [lindex $words [incr index]]; lappend options -clock $clock }
      -mean_arrival { set reference [lindex $words [incr index]] }
      -reference_pin { error "$name: a reference pin can't be written as a plain number" }
      -max - -min { set min_max [string range $value 1 end]; lappend options $value }
      -rise - -fall - -add_delay - -clock_fall - -network_latency_included - -source_latency_included {
        lappend options $value
      }
      default { lappend positional $value }
    }
  }
  if {[llength $positional] != 2} {
    error "$name: expected a delay and its ports, got $positional"
  }
  lassign $positional budget target
  set value $budget
  if {$reference ne ""} {
    set mean [mean $means $reference]
    set value [expr {$name eq "set_input_delay" ? $budget + $mean : $budget - $mean}]
  }
  set patterns {}
  set getter ""
  if {[regexp {^\[(\S+)\s*(.*)\]$} $target -> getter rest]} {
    set patterns [string map {\{ "" \} ""} $rest]
  }
  set line [format "%s %s %.3f %s" $name [join [lmap option $options { word $option }]] $value $target]
  if {$reference ne ""} {
    append line [format " ;# %s %.3f ns from the mean arrival of %s" $min_max $budget $reference]
  }
  set kind [expr {$name eq "set_input_delay" ? "input" : "output"}]
  return [list $line [dict create kind $kind clock [string trim $clock "{}"] min_max $min_max \
    budget $budget value $value reference $reference getter $getter patterns $patterns]]
}
