# Top level dmu_top, routing and finishing settings

# Global routing: diodes at the slice boundary first
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/antenna_diodes.tcl

# Fill without decap cells, whose Metal1 breaks the kit's rule M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# The slices' layout, merged into the top's, with the kit's standard cells emptied (top.mk makes it)
export ADDITIONAL_GDS = $(TOP_SLICE_MERGE_GDS)

# Repair at global routing keeps room for the routed wires, whose capacitance sign-off raises by 12%
# at the slow corner
export SETUP_SLACK_MARGIN = 0.3
export CAP_MARGIN = 15
export SLEW_MARGIN = 10
