# Top level dmu_top, routed ECO settings

# Margins that the ECO repairs to, against sign-off's wires
TOP_ECO_SETUP_MARGIN ?= 0.25
TOP_ECO_HOLD_MARGIN ?= 0.05

# Extra hold asked of the clk output ports in the ECO only, since their reference register lies
# later when the strip is timed flat with the slices (top floorplan description, Timing ECO and
# hand-off)
TOP_ECO_OUTPUT_HOLD_MARGIN ?= 0.20

# More asked of the reset's way into the slices than their views show, since the flat design read the
# slice's reset tree 0.2 ns slower than its view (runs/flat_timing.rst)
TOP_ECO_RESET_MARGIN ?= 0.20

# A register whose raw reset misses the setup margin and stands farther than this from its section's
# reset gate gets a copy of the gate beside it (flow/top/reset_gates.tcl), in um: about 1.2 ns of the
# raw reset's buffered wire, which it would otherwise cross twice
TOP_ECO_GATE_REACH ?= 1000

# Largest edge left on a routed net, as the slices' own pins allow
TOP_ECO_MAX_TRANSITION ?= 0.75

# Refill with the narrow fill cells only, since no decap may stand beside the new cells (M1.b)
TOP_ECO_FILL_CELLS := sg13g2_fill_1 sg13g2_fill_2
