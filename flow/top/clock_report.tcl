# Clock arrivals at the port registers, one corner a session

# Sign-off holds every register on a port path to the larger of 2% of the
# period and 300 ps around the mean arrival of those registers, and to 3% or
# 500 ps where macros count. The report gives that spread for the top's own
# registers of each clock, the arrival at every register of the spine, and
# each slice pin with the slice's insertion delay, and fails when a port
# register or a slice lies outside its rule.

set corner $::env(CLOCK_CORNER)
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}
source [file join [file dirname [info script]] clock_balance.tcl]

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# Clock gates stand early in the tree by the time behind them, so they count as no register
proc is_clock_gate {inst} {
  return [string match sg13g2_slgcp_* [get_property $inst ref_name]]
}

proc clock_names {pin} {
  return [lmap clock [get_property $pin clocks] {get_full_name $clock}]
}

proc summary {name values} {
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts [format "clock: %-8s %-28s %5d registers  mean %.3f  min %.3f  max %.3f ns" $::corner $name $count $mean $low $high]
  return [list $mean $low $high]
}

# Registers of each clock on port paths: the first register behind an input and the last ahead
# of an output, of the top itself
set failures 0
foreach clock {clk pclk} {
  set period [get_property [get_clocks $clock] period]
  set registers {}
  foreach port [get_ports -quiet *] {
    set name [get_full_name $port]
    if {$name in {clk pclk} || [string match scan_* $name] || $name eq "test_mode"} continue
    if {[get_property $port direction] eq "input"} {
      set ends [get_fanout -from $port -endpoints_only -flat]
    } else {
      set ends [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $ends {
      if {[catch {$pin is_top_level_port} top_level] || $top_level} continue
      set inst [get_cells -of_objects $pin]
      if {[get_property [get_property $inst liberty_cell] is_macro] || [is_clock_gate $inst]} continue
      set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
      if {[llength $clock_pin] && $clock in [clock_names $clock_pin]} {
        dict set registers [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  if {![dict size $registers]} {
    puts "clock: FAIL no port register found on $clock"
    incr failures
    continue
  }
  set arrivals [lmap pin [dict values $registers] {arrival $pin}]
  lassign [summary "$clock port registers" $arrivals] mean low high
  set limit [expr {max(0.02 * $period, 0.300)}]
  set spread [expr {max($high - $mean, $mean - $low)}]
  set verdict [expr {$spread <= $limit ? "ok  " : "FAIL"}]
  if {$spread > $limit} {
    incr failures
  }
  puts [format "clock: %s %-8s %s port registers within %.3f ns of the mean, limit %.3f ns" $verdict $corner $clock $spread $limit]
}

# Every register of the spine on the core clock, and the slices' registers through their pins
set spine {}
foreach pin [get_pins -hierarchical */CLK] {
  if {"clk" in [clock_names $pin] && ![is_clock_gate [get_cells -of_objects $pin]]} {
    lappend spine [arrival $pin]
  }
}
lassign [summary "clk all top registers" $spine] spine_mean
# A slice's registers count with the larger bound that sign-off gives registers behind macros
set insertion [::clock_balance::slice_insertion $::env(CLOCK_SLICE_LIB)]
set macro_limit [expr {max(0.03 * [get_property [get_clocks clk] period], 0.500)}]
foreach slice [lsort [get_cells u_slice*]] {
  set pin [get_pins [get_full_name $slice]/clk]
  set total [expr {[arrival $pin] + $insertion}]
  set offset [expr {$total - $spine_mean}]
  set verdict [expr {abs($offset) <= $macro_limit ? "ok  " : "FAIL"}]
  if {abs($offset) > $macro_limit} {
    incr failures
  }
  puts [format "clock: %s %-8s %-12s pin %.3f  with insertion %.3f  from the top's mean %+.3f ns, limit %.3f ns" \
          $verdict $corner [get_full_name $slice] [arrival $pin] $total $offset $macro_limit]
}
if {$failures} {
  puts "clock: $failures failures"
  exit 1
}
puts "clock: all port registers and slices within the rules"
