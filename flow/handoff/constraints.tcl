# Hand-off constraints of one mode at one corner and grade

source [file join [file dirname [info script]] resolve.tcl]

set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set grade $::env(HANDOFF_GRADE)
set source_sdc $::env(HANDOFF_SDC)
set work $::env(HANDOFF_WORK)
file mkdir $work [file dirname $::env(HANDOFF_OUT)]

# Load the routed level at the corner
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
set name [[ord::get_db_block] getName]

# Time the tree with the constraints as they stand, every budget against the clock's edge
# A delay of the constraints does not move the clock, so the means are measured with each budget
# counted from the clock's edge at its port.
set ::resolve::zero 1
lassign [::resolve::constraints $source_sdc {}] text
set ::resolve::zero 0
if {[string match "*-waveform*" $text]} {
  error "$source_sdc: a clock with its own waveform; the means count from a rising edge at 0"
}
set zero_sdc $work/${name}_${grade}_${mode}_${corner}_edge.sdc
set channel [open $zero_sdc w]
puts $channel $text
close $channel
read_sdc $zero_sdc
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# Measure each clock's mean arrival: midway between the early and the late arrival at each of the
# level's own rising-edge registers, with blocks, macros and clock gates left out
set means {}
foreach clock [all_clocks] {
  set clock_name [get_full_name $clock]
  set total 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set instance [get_cells -of_objects $pin]
    if {[get_property [get_property $instance liberty_cell] is_macro]} continue
    set gate 0
    foreach output [get_pins -of_objects $instance -filter "direction == output"] {
      if {[llength [get_property $output clocks]]} { set gate 1 }
    }
    if {$gate} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set total [expr {$total + ($early + $late) / 2.0}]
    incr count
  }
  if {!$count} {
    error "clock $clock_name reaches no register of $name"
  }
  dict set means $clock_name [expr {$total / $count}]
  puts [format "handoff: %s %s %s %s clock %s mean arrival %.3f ns over %d registers" \
          $name $grade $mode $corner $clock_name [dict get $means $clock_name] $count]
}

# Write the constraints with every delay counted from the clock's edge at its port
lassign [::resolve::constraints $source_sdc $means] text delays
set corner_libs [lmap lib $::env(HANDOFF_LIBS) { file rootname [file tail $lib] }]
set channel [open $::env(HANDOFF_OUT) w]
puts $channel "# $name constraints, $grade MHz grade, mode $mode, $corner corner"
puts $channel "#"
set words [split "Written from $source_sdc for the routed layout, with CLK_PERIOD at $::env(CLK_PERIOD) ns\
  for the $grade MHz grade. Every input and output delay counts\
  from the edge of its clock at the clock's port. The constraints give each budget against the mean\
  arrival of that clock at the registers of $name, and this file adds that mean to the input delays\
  and takes it from the output delays. The means were measured on the routed layout at the $corner\
  corner ([lindex $corner_libs 0], extracted capacitance times $::env(HANDOFF_CAP_FACTOR)), so every\
  number here holds at the $corner corner only."]
set line "#"
foreach word $words {
  if {$word eq ""} continue
  if {[string length "$line $word"] > 100} {
    puts $channel $line
    set line "#"
  }
  append line " " $word
}
puts $channel $line
puts $channel "#"
puts $channel [format "#   %-8s %s" clock "mean arrival (ns)"]
dict for {clock_name mean} $means {
  puts $channel [format "#   %-8s %.3f" $clock_name $mean]
}
puts $channel ""
puts $channel $text
puts $channel ""
puts $channel "# Routed clock trees"
puts $channel {set_propagated_clock [all_clocks]}
close $channel

# Keep the means and the delays for the budget tables
set channel [open $work/${name}_${grade}_${mode}_${corner}.delays w]
dict for {clock_name mean} $means {
  puts $channel [list mean $clock_name $mean]
}
foreach delay $delays {
  puts $channel [list delay {*}$delay]
}
close $channel
puts "handoff: $name $grade $mode $corner constraints written to $::env(HANDOFF_OUT)"
