# Functional ECO settings, release 1.1

# Registers whose next state the patch changes, read off the RTL change: the slice's code outputs,
# which the correction lanes feed, and bits 1:0 of the bridge's read data, where the ID constant
# changed from 0x...01 to 0x...02
ECO_SLICE_REGISTERS := 'u_code_out\.code_data\['
ECO_TOP_REGISTERS := 'u_apb_bridge\.read_data\[[01]\]'

# Distance from its connections' mean within which a new gate takes a removed gate's place, in um
ECO_REACH := 30

# Margins of the repair. The slice's copied cone, 30 gates deep, met by 0.015 ns in the repair's own
# timer when aimed at 0.1 ns, and 0.055 ns once routed, where release 1.0 had 0.51 ns: aimed at
# 0.3 ns it keeps 0.2 ns. The top's read path, aimed at 0.3 ns, was set apart by the repair and
# ended 0.19 ns short; aimed at 0.1 ns it meets by 0.14 ns once routed. Hold keeps the 0.05 ns of
# release 1.0's routed repair.
ECO_dmu_slice_SETUP_MARGIN := 0.3
ECO_dmu_top_SETUP_MARGIN := 0.1
ECO_HOLD_MARGIN := 0.05

# Share of the edge and load limits kept in hand by the repair of edges, in percent. The slice's setup
# buffers left two routed edges at 0.773 ns against 0.75 ns with none; 20% cleared them. At the top
# the same 20% buffered the read path's nets so that setup repair set it apart 0.9 ns short, and none
# meets the limits there.
ECO_dmu_slice_DESIGN_MARGIN := 20
ECO_dmu_top_DESIGN_MARGIN := 0

# Setup repair may size, swap pins and buffer, and no more
ECO_SETUP_MOVES := size swap buffer

# The top's read path crosses the spine from every register, and its copied cone misses by 40% of
# the period before repair: the top's repair takes the router's stronger options and, as the 1.0
# top's own ECO did, buffers every new net to 0.75 ns edges
ECO_dmu_top_OPT_CONFIG := $(ECO_TOP_OPT_CONFIG)
ECO_dmu_top_MAX_TRANSITION := $(TOP_ECO_MAX_TRANSITION)
ECO_dmu_slice_OPT_CONFIG :=
ECO_dmu_slice_MAX_TRANSITION :=
