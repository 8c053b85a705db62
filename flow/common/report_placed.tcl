# Timing of a placed stage at both corners

# Load the stage
# Clocks stay ideal before the tree; the constraints carry the uncertainty and the 5% derates.
define_corners slow fast
foreach lib $::env(REPORT_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(REPORT_FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# Setup at the slow corner, hold at the fast one
set setup_paths [lsort -real -index 0 [lmap path [find_timing_paths -corner slow -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e30] { list [get_property $path slack] }]]
set wns [sta::worst_slack_cmd max]
set tns 0.0
foreach item $setup_paths { if {[lindex $item 0] < 0} { set tns [expr {$tns + [lindex $item 0]}] } }
puts [format "report: setup slow WNS %.3f ns TNS %.3f ns over %d endpoints" [expr {min(0.0, [lindex $setup_paths 0 0])}] $tns [llength $setup_paths]]
puts [format "report: setup slow worst slack %.3f ns" [lindex $setup_paths 0 0]]
set hold_paths [lsort -real [lmap path [find_timing_paths -corner fast -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e30] { get_property $path slack }]]
set hold_tns 0.0
foreach slack $hold_paths { if {$slack < 0} { set hold_tns [expr {$hold_tns + $slack}] } }
puts [format "report: hold fast worst slack %.3f ns TNS %.3f ns (ideal clocks, before hold repair)" [lindex $hold_paths 0] $hold_tns]
report_checks -corner fast -path_delay min -format end -group_path_count 3

# Worst paths by group
report_checks -corner slow -path_delay max -format end -group_path_count 5

# Paths into and out of the macros
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [get_cells [string map {\\ {}} [$inst getName]]] }
}
if {[llength $macros]} {
  report_checks -corner slow -path_delay max -to [get_pins -of_objects $macros -filter "direction == input"] -format end -group_path_count 4
  report_checks -corner slow -path_delay max -from $macros -format end -group_path_count 4
}

# Worst path in full
report_checks -corner slow -path_delay max -fields {cap slew fanout} -digits 3
