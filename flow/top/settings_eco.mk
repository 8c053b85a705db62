# Top level dmu_top, routed ECO settings

# Margins that the ECO repairs to, against sign-off's wires
TOP_ECO_SETUP_MARGIN ?= 0.25
TOP_ECO_HOLD_MARGIN ?= 0.05

# Refill with the narrow fill cells only, since no decap may stand beside the new cells (M1.b)
TOP_ECO_FILL_CELLS := sg13g2_fill_1 sg13g2_fill_2
