# Checks of the routed or placed slice at one corner

set failures 0
proc fail {text} {
  global failures
  incr failures
  puts "routed: FAIL $text"
}

# Load the stage with extracted wires and the built tree
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_db $::env(CHECK_DB)
set corner $::env(CHECK_CORNER)
# A placed stage has no wires yet: estimate them from the placement
if {[info exists ::env(CHECK_PLACED)] && $::env(CHECK_PLACED)} {
  source $::env(CHECK_RC)
  estimate_parasitics -placement
} else {
  set spef [file rootname $::env(CHECK_REPORT)].spef
  extract_parasitics -ext_model_file $::env(CHECK_RULES)
  write_spef $spef
  read_spef $spef
}
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Worst slack of the paths that the options select, empty where there is none
proc worst {args} {
  set found ""
  foreach path [find_timing_paths {*}$args -group_path_count 1] {
    set slack [get_property $path slack]
    if {$found eq "" || $slack < $found} { set found $slack }
  }
  return $found
}

# Registers at the ends of the paths from a set of cells
proc next_registers {cells} {
  set found {}
  foreach path [find_timing_paths -from $cells -to [all_registers -data_pins] -path_delay max \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set cell [get_cells -of_objects [get_property $path endpoint]]
    dict set found [get_full_name $cell] $cell
  }
  return [dict values $found]
}

# Find the banks and their read-capture registers by connection
set banks {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq $::env(CHECK_SRAM) && [regexp {bank[^0-9]*([0-9]+)} [get_full_name $cell] -> bank]} {
    dict set banks $bank $cell
  }
}
if {[lsort [dict keys $banks]] ne {0 1 2 3}} {
  fail "expected banks 0 to 3, found [dict keys $banks]"
  exit 1
}

set report [open $::env(CHECK_REPORT) w]
set stage [expr {[info exists ::env(CHECK_PLACED)] && $::env(CHECK_PLACED) ? "placed slice with the tree, wires estimated" : "routed slice"}]
puts $report "Read pipeline of the $stage, $corner corner: worst slack in ns, setup / hold"
puts $report ""
puts $report [format "%-5s %-9s %-9s %-8s %-17s %-17s %-17s %-17s" bank A_CLK capture ahead \
  "1 address" "2 SRAM read" "3 capture" "4 crossbar"]
foreach bank {0 1 2 3} {
  set sram [dict get $banks $bank]
  set inputs [get_pins -of_objects $sram -filter "direction == input"]
  set outputs [lsearch -all -inline -glob [lmap pin [get_pins -of_objects $sram -filter "direction == output"] { get_full_name $pin }] *A_DOUT*]
  set capture {}
  foreach name $outputs {
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == input"] {
      lappend capture [get_cells -of_objects $pin]
    }
  }
  if {[llength $capture] != 64} { fail "bank $bank: [llength $capture] read-capture registers, not 64" }
  set crossbar [next_registers $capture]

  # The SRAM clock must not arrive after the clock of its read-capture registers
  set sram_clock ""
  foreach pin [get_pins -of_objects $sram] {
    if {[get_property $pin is_register_clock]} { set sram_clock [get_property $pin arrival_max_rise] }
  }
  set capture_clock ""
  foreach cell $capture {
    foreach pin [get_pins -of_objects $cell] {
      if {![get_property $pin is_register_clock]} continue
      set arrival [get_property $pin arrival_max_rise]
      if {$capture_clock eq "" || $arrival < $capture_clock} { set capture_clock $arrival }
    }
  }
  if {$sram_clock > $capture_clock} {
    fail [format "bank %d: A_CLK arrives at %.3f ns, after its first read-capture register (%.3f ns)" $bank $sram_clock $capture_clock]
  }

  # The four cycles of the read
  set cells {}
  set slack {}
  foreach delay {max min} {
    dict set slack 1 $delay [worst -to $inputs -path_delay $delay]
    dict set slack 2 $delay [worst -from $sram -to $capture -path_delay $delay]
    dict set slack 3 $delay [worst -from $capture -to $crossbar -path_delay $delay]
    dict set slack 4 $delay [worst -from $crossbar -to [all_registers -data_pins] -path_delay $delay]
  }
  foreach cycle {1 2 3 4} {
    set setup [dict get $slack $cycle max]
    set hold [dict get $slack $cycle min]
    if {$setup eq "" || $hold eq ""} {
      fail "bank $bank: no path in cycle $cycle"
      lappend cells "- / -"
      continue
    }
    if {$setup < 0 || $hold < 0} { fail [format "bank %d: cycle %d misses, %.3f / %.3f ns" $bank $cycle $setup $hold] }
    lappend cells [format "%7.3f / %-7.3f" $setup $hold]
  }
  puts $report [format "%-5s %-9.3f %-9.3f %-8.3f %-17s %-17s %-17s %-17s" $bank $sram_clock $capture_clock \
    [expr {$capture_clock - $sram_clock}] {*}$cells]
}
puts $report ""
puts $report [expr {$failures ? "FAIL, $failures findings" : "PASS"}]
close $report
puts "routed: wrote $::env(CHECK_REPORT)"
if {$failures} { exit 1 }
puts "routed: all passed"
