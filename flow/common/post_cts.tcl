# Timing repair after the clock tree
# Port budgets count from the mean clock arrival, which exists only once the tree is built, so the
# constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 -match_cell_footprint -verbose
detailed_placement
