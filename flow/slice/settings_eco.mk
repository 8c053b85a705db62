# Slice, routed ECO settings

# Each corner's wire capacitance as sign-off takes it, since the extraction rules are nominal
SLICE_CAP_FACTOR_SLOW ?= 1.12
SLICE_CAP_FACTOR_FAST ?= 0.88

# Setup margin against sign-off's wires, for the flat design, which reads the slice's own paths up
# to 0.07 ns worse than the slice's sign-off does (runs/layout_release_3_1.rst)
SLICE_ECO_SETUP_MARGIN ?= 0.10

# Hold margin of the repair
SLICE_ECO_HOLD_MARGIN ?= 0.05
