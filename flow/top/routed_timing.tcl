# Timing of a routed stage, one mode and corner a session

set corner $::env(ROUTED_CORNER)
set mode $::env(ROUTED_MODE)
foreach lib $::env(ROUTED_LIBS) {
  read_liberty $lib
}
read_db $::env(ROUTED_DB)

# Extract the wires once, and scale their capacitance for the corner
# The rules are nominal only; sign-off takes 1.12 times the capacitance at the slow corner and 0.88
# times at the fast one, and so does this report.
set nominal $::env(ROUTED_OUT)/nominal.spef
if {![file exists $nominal] || [file mtime $nominal] < [file mtime $::env(ROUTED_DB)]} {
  # Give Via3 the 20 ohm of the kit's other lower vias, which the platform's technology LEF leaves out
  [[ord::get_db_tech] findLayer Via3] setResistance 20.0
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(ROUTED_RULES)
  write_spef $nominal
}
set spef $::env(ROUTED_OUT)/${corner}.spef
if {![file exists $spef] || [file mtime $spef] < [file mtime $nominal]} {
  exec python3 [file join [file dirname [info script]] spef_scale.py] $nominal \
    --factor $::env(ROUTED_CAP_FACTOR) --out $spef
}
read_spef $spef

# Time the mode with its own constraints against the routed tree
set ::clock_tree_built 1
read_sdc $::env(ROUTED_SDC)
set_propagated_clock [all_clocks]

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
puts [format "routed: %-5s %-4s setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" \
        $mode $corner $setup $setup_tns $hold $hold_tns]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {cap slew fanout} -digits 3
report_checks -path_delay min -fields {cap slew fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
