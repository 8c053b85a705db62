# Top level dmu_top, clock tree settings

# Own trunk, the tree builder below its taps, then balance and repair
export PRE_CTS_TCL = $(TOP_FLOW)/clock_trunk.tcl
export SLICE_SLOW_LIB = $(SLICE_VIEWS)/dmu_slice_slow.lib
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
