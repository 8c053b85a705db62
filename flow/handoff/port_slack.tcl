# Port slack of a timing model or of a netlist

set level $::env(HANDOFF_LEVEL)
set kind $::env(HANDOFF_KIND)
set out $::env(HANDOFF_OUT)

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}

# Place the model in a wrapper with its ports
if {$kind eq "model"} {
  read_liberty $::env(HANDOFF_MODEL)
  set cell [get_lib_cells $::env(HANDOFF_VIEW)/$level]
  set all {}
  foreach pin [get_lib_pins [get_full_name $cell]/*] {
    dict set all [get_name $pin] [get_property $pin direction]
  }

  # Group the bits of each bus, leaving out the bus itself
  set buses {}
  dict for {name direction} $all {
    if {[dict size [dict filter $all key "$name\\\[*"]]} continue
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
      if {[dict exists $buses $base]} {
        lassign [dict get $buses $base] - low high
        dict set buses $base [list $direction [expr {min($low, $index)}] [expr {max($high, $index)}]]
      } else {
        dict set buses $base [list $direction $index $index]
      }
    } else {
      dict set buses $name [list $direction "" ""]
    }
  }

  set declarations {}
  set connections {}
  dict for {base info} $buses {
    lassign $info direction low high
    set range [expr {$low eq "" ? "" : "\[$high:$low\] "}]
    lappend declarations "  $direction $range$base;"
    lappend connections "    .$base\($base\)"
  }
  set wrapper [file rootname $out].v
  set channel [open $wrapper w]
  puts $channel "module ${level}_model ([join [dict keys $buses] {, }]);"
  puts $channel [join $declarations "\n"]
  puts $channel "  $level u_model (\n[join $connections ",\n"]\n  );"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design ${level}_model
} else {
  read_verilog $::env(HANDOFF_NETLIST)
  link_design $level
}

read_sdc $::env(HANDOFF_SDC)
if {$kind eq "netlist"} {
  read_spef $::env(HANDOFF_SPEF)
}

# Write the worst setup and hold slack of the paths from or to each port
# A port that nothing times reads INF. Its slack property would count it as an endpoint at 0 ns, so
# the paths are searched instead.
set channel [open $out.tmp w]
foreach port [get_ports *] {
  set direction [get_property $port direction]
  set options [dict get {input -from output -to inout {-from -to}} $direction]
  set row [list [get_full_name $port] $direction]
  foreach side {max min} {
    set worst INF
    foreach option $options {
      foreach end [find_timing_paths $option $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "INF" || $slack < $worst} { set worst $slack }
      }
    }
    lappend row $worst
  }
  puts $channel [join $row "\t"]
}
close $channel
file rename -force $out.tmp $out
puts "handoff: $level $kind port slack written to $out"
