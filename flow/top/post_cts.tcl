# Clock balance and timing repair after the tree

source $::env(TOP_FLOW)/clock_balance.tcl

# Build the taps' trees again, now that the trees behind the clock gates stand
# In the first pass the gates were sinks like any register, so their registers came 0.5 to
# 0.9 ns late. The tree builder counts the time behind each gate once that tree exists.
set block [ord::get_db_block]
set tap_nets {}
foreach net [$block getNets] {
  if {[regexp {^clock_tap_\d+_\d+_out$} [$net getName]] && [llength [$net getITerms]] > 1} {
    lappend tap_nets [$net getName]
  }
}
set tap_nets [lsort -dictionary $tap_nets]
set tap_args [list -clk_nets $tap_nets -sink_clustering_size 8]
if {[info exists ::env(CTS_EXTRA_ARGS)] && $::env(CTS_EXTRA_ARGS) ne ""} {
  lappend tap_args {*}$::env(CTS_EXTRA_ARGS)
}
puts "post_cts: taps' trees again with $tap_args"
clock_tree_synthesis {*}$tap_args

# Balance the taps and the slice pins at the slow corner
set taps {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_tap_\d+_\d+$} [$inst getName]]} {
    lappend taps [$inst getName]
  }
}
set slices [lmap k {0 1 2 3} {list u_slice$k/clk clock_slice_$k}]
::clock_balance::run [lsort -dictionary $taps] $slices [::clock_balance::slice_insertion $::env(SLICE_SLOW_LIB)]
detailed_placement

# Read the constraints again, now that the budgets count from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Repair setup and hold at both corners
repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 -match_cell_footprint -verbose
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
