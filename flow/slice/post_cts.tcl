# Repair after the clock tree

# Read the constraints again, now that port budgets count from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Free the test controls for repair
# Both modes hold scan_en by case analysis, so repair would leave the enable's buffer tree to its
# placement and the shift paths untimed. The controls' own switching is timed in neither mode, so
# their paths are taken out. Sign-off reads each mode with its own case analysis.
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]

# Keep slews a fifth under the constraints' limit
# Sign-off reads the slow corner with 12% more wire capacitance than the flow's extraction rules.
# Hold repair keeps to the limit itself but not to the repair margins, and would otherwise size
# the drivers of long wires down to delay cells right up to it.
set_max_transition 0.6 [current_design]

# Buffer the enable tree, then repair setup and hold
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -match_cell_footprint
repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 -match_cell_footprint -verbose
detailed_placement
