# Slice pins

source $::env(SLICE_FLOW)/geometry.tcl
set geometry [slice_geometry]
set left [expr {[dict get $geometry centre_left] + 5.0}]
set right [expr {[dict get $geometry centre_right] - 5.0}]
set middle [expr {[dict get $geometry width] / 2.0}]
set top [dict get $geometry height]

# Expand a list of port patterns in bus order
proc ports_in_order {patterns} {
  set found {}
  foreach pattern $patterns {
    set names [lmap port [get_ports $pattern] { get_name $port }]
    if {![llength $names]} { error "pins: no port matches $pattern" }
    lappend found {*}[lsort -dictionary $names]
  }
  return $found
}

# Spread ports evenly along an edge between two x positions
proc spread_pins {names edge from to layer} {
  set count [llength $names]
  set step [expr {($to - $from) / max($count, 1)}]
  set x [expr {$from + $step / 2.0}]
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $edge] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

# North edge, west of the clock
# The left halo comes from the slice to the west, so it takes the west end; the right halo the east.
set west [ports_in_order {halo_left_valid halo_left_data* cfg_valid cfg_addr* cfg_data* rst_n scan_en test_mode scan_in* pix_valid pix_line_start pix_frame_start pix_commit pix_data*}]
spread_pins $west $top $left [expr {$middle - 2.0}] Metal2

# Clock at the centre of the north edge
place_pin -pin_name clk -layer Metal2 -location [list $middle $top] -force_to_die_boundary

# North edge, east of the clock
set east [ports_in_order {coef_valid coef_addr* coef_data* ctl_line_found ctl_line_odd ctl_line_base* ctl_avail* stat_line_done stat_underrun stat_align scan_out* halo_right_valid halo_right_data*}]
spread_pins $east $top [expr {$middle + 2.0}] $right Metal2

# South edge, lanes 0 and 1 west of the strobe, 2 and 3 east of it
set codes [ports_in_order {code_data*}]
set half [expr {[llength $codes] / 2}]
spread_pins [lrange $codes 0 [expr {$half - 1}]] 0.0 $left [expr {$middle - 2.0}] Metal2
place_pin -pin_name code_strobe -layer Metal2 -location [list $middle 0.0] -force_to_die_boundary
spread_pins [lrange $codes $half end] 0.0 [expr {$middle + 2.0}] $right Metal2

# Every port must have a place
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$bterm getFirstPinPlacementStatus] eq "UNPLACED"} {
    error "pins: port [$bterm getName] was not placed"
  }
}
puts "pins: [llength $west] + 1 + [llength $east] north, [llength $codes] + 1 south"
