# Clock arrivals behind the bound of the APB bridge's held fields, on the routed top
#
# The held fields' bound (two core periods less 0.5 ns) takes the clock skew between the pclk
# registers of the held fields and of the request, and between the request synchronizer's first
# stage and the clk registers that read the fields, to stay within 0.5 ns. This report gives the
# latest clock arrival of each group, from the clock ports with the extracted wires; it judges
# nothing.

foreach lib $::env(SKEW_LIBS) { read_liberty $lib }
read_db $::env(SKEW_DB)
read_spef $::env(SKEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SKEW_SDC)
set_propagated_clock [all_clocks]

proc arrival_range {pins} {
  if {[llength $pins] == 0} { error "held_skew: no pins to report" }
  set lo 1e9
  set hi -1e9
  foreach pin $pins {
    set a [get_property $pin arrival_max_rise]
    set lo [expr {min($lo, $a)}]
    set hi [expr {max($hi, $a)}]
  }
  return [list $lo $hi [llength $pins]]
}

proc show {label range} {
  lassign $range lo hi count
  puts [format "held_skew: %-40s %.3f to %.3f ns (%d pins)" $label $lo $hi $count]
}

set held [arrival_range [get_pins u_apb_bridge.held_*/CLK]]
set request [arrival_range [get_pins u_apb_bridge.request*/CLK]]
set first [arrival_range [get_pins u_apb_bridge.u_request_sync.meta_q*/CLK]]

# The clk registers that the held fields reach, told from the pclk ones by their later clock
set readers {}
foreach end [get_fanout -from [get_pins u_apb_bridge.held_*/Q] -endpoints_only] {
  if {[get_property $end lib_pin_name] ne "D"} { continue }
  set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "name == CLK"]
  if {$clock_pin ne "" && [get_property $clock_pin arrival_max_rise] > 1.0} { lappend readers $clock_pin }
}
set readers [arrival_range [lsort -unique $readers]]

show "held fields (pclk)" $held
show "request (pclk)" $request
show "request synchronizer, first stage (clk)" $first
show "clk registers that read the held fields" $readers
set pclk_skew [expr {max([lindex $held 1], [lindex $request 1]) - min([lindex $held 0], [lindex $request 0])}]
set clk_skew [expr {max([lindex $first 1], [lindex $readers 1]) - min([lindex $first 0], [lindex $readers 0])}]
puts [format "held_skew: pclk side %.3f ns, clk side %.3f ns, together %.3f ns (the bound allows 0.5 ns)" \
  $pclk_skew $clk_skew [expr {$pclk_skew + $clk_skew}]]
