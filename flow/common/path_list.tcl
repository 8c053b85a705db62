# Worst path to every endpoint of a stage, for the path classes

# Load the stage
define_corners slow fast
foreach lib $::env(PATHS_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(PATHS_FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(PATHS_DB)

# Take the built tree's arrivals once it exists, and count port budgets from them
if {[info exists ::env(PATHS_PROPAGATED)] && $::env(PATHS_PROPAGATED)} {
  set ::clock_tree_built 1
}
read_sdc $::env(PATHS_SDC)
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {[info exists ::env(PATHS_SPEF)] && $::env(PATHS_SPEF) ne ""} {
  read_spef -corner slow $::env(PATHS_SPEF)
  read_spef -corner fast [expr {[info exists ::env(PATHS_SPEF_FAST)] ? $::env(PATHS_SPEF_FAST) : $::env(PATHS_SPEF)}]
} else {
  estimate_parasitics -placement
}

# List setup at the slow corner and hold at the fast one
set limit [expr {[info exists ::env(PATHS_SLACK_MAX)] ? $::env(PATHS_SLACK_MAX) : 1.0}]
set out [open $::env(PATHS_OUT) w]
foreach {kind corner} {max slow min fast} {
  set paths [find_timing_paths -corner $corner -path_delay $kind -group_path_count 200000 -endpoint_path_count 1 -slack_max $limit]
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $out [format "%s %.4f %s %s" $kind [get_property $path slack] $start $end]
  }
  puts "paths: $kind $corner [llength $paths] endpoints below $limit ns"
}
close $out
