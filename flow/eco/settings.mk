# Functional ECO settings, release 1.1

# Registers whose next state the patch changes, read off the RTL change: the slice's code outputs,
# which the correction lanes feed, and bits 1:0 of the bridge's read data, where the ID constant
# changed from 0x...01 to 0x...02
ECO_SLICE_REGISTERS := 'u_code_out\.code_data\['
ECO_TOP_REGISTERS := 'u_apb_bridge\.read_data\[[01]\]'

# Distance from its connections' mean within which a new gate takes a removed gate's place, in um
ECO_REACH := 30

# Margins of the repair, as the routed flow of release 1.0 used them
ECO_SETUP_MARGIN := 0.1
ECO_HOLD_MARGIN := 0.05

# Setup repair may size, swap pins and buffer, and no more
ECO_SETUP_MOVES := size swap buffer

# The top's read path crosses the spine from every register, and its copied cone misses by 40% of
# the period before repair: the top's repair takes the router's stronger options and, as the 1.0
# top's own ECO did, buffers every new net to 0.75 ns edges
ECO_dmu_top_OPT_CONFIG := $(ECO_TOP_OPT_CONFIG)
ECO_dmu_top_MAX_TRANSITION := $(TOP_ECO_MAX_TRANSITION)
ECO_dmu_slice_OPT_CONFIG :=
ECO_dmu_slice_MAX_TRANSITION :=
