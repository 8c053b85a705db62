# Slice partition dmu_slice, ORFS settings by stage

export DESIGN_NAME = dmu_slice
export DESIGN_NICKNAME = dmu_slice
export PLATFORM = ihp-sg13g2

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export SLICE_FLOW = $(PROJECT_ROOT)/flow/slice
export FLOW_COMMON = $(PROJECT_ROOT)/flow/common

# Netlist and constraints
export SDC_FILE = $(PROJECT_ROOT)/constraints/dmu_slice_func.sdc
export ABC_CLOCK_PERIOD_IN_PS := $(shell awk 'BEGIN { printf "%d", $(CLK_PERIOD) * 1000 }')

# Macros and corners
export SLICE_SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SLICE_SRAM).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SLICE_SRAM).gds
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/$(SLICE_SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(PLATFORM_DIR)/lib/$(SLICE_SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(PLATFORM_DIR)/lib/$(SLICE_SRAM)_fast_1p32V_m55C.lib
export CORNERS = slow fast

# Floorplan: outline, tracks, pins and scan replacement
# The outline in sites of 0.48 um and rows of 3.78 um keeps the area of the 52% outline at RTL freeze
# and sets the slice's shape (Slice floorplan, Outline).
SLICE_SITES = 5177
SLICE_ROWS = 155
SLICE_WIDTH := $(shell awk 'BEGIN { printf "%.2f", $(SLICE_SITES) * 0.48 }')
SLICE_HEIGHT := $(shell awk 'BEGIN { printf "%.2f", $(SLICE_ROWS) * 3.78 }')
export DIE_AREA = 0 0 $(SLICE_WIDTH) $(SLICE_HEIGHT)
export CORE_AREA = 2.88 3.78 $(shell awk 'BEGIN { printf "%.2f %.2f", $(SLICE_WIDTH) - 2.88, $(SLICE_HEIGHT) - 3.78 }')
export MAKE_TRACKS = $(FLOW_COMMON)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_COMMON)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FOOTPRINT_TCL = $(SLICE_FLOW)/pins.tcl
export LOAD_ADDITIONAL_FILES = 0
export POST_FLOORPLAN_TCL = $(SLICE_FLOW)/floorplan.tcl

# Macro placement, capture registers and lane fences
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 10 10
export SLICE_MACRO_EDGE = 10.56 11.34
export SLICE_CAPTURE_DISTANCE = 60
export SLICE_CAPTURE_BAND = 30
export SLICE_LANE_SPAN = 400
export SLICE_LANE_DENSITY = 0.55
export SLICE_LANE_PATTERN = (?:^|\.)(?:g_lanes?\[([0-9]+)\]|u_(?:render|correct)(?:_lane)?_?\[?([0-9]+)\]?|u_lane_?\[?([0-9]+)\]?|u_gather\.g_word\[([0-9]+)\])\.
export TAPCELL_TCL = $(SLICE_FLOW)/rows.tcl

# Power grid
export PDN_TCL = $(SLICE_FLOW)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW)/stitch.tcl

# Spares: 16 clusters of seven cells in each lane fence and 8 over the crossbar
export SPARE_REGIONS = fence lanes_west 16 fence lanes_east 16 cells ^u_gather\\. 8
export SPARE_CLOCK = clk
export PRE_DETAIL_PLACE_TCL = $(FLOW_COMMON)/adopt.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_COMMON)/write_def.tcl

# Repair keeps a fifth of each slew and load limit in hand, because sign-off reads the slow corner
# with 12% more wire capacitance than the extraction rules that the flow estimates with.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Clock tree and repair
# The fanout limit of 8 binds the tree's leaves too; the tools' tree arguments repeat it. Port
# budgets count from the mean clock arrival, which exists only once the tree is built, so timing is
# repaired after it, in the hook.
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SLICE_FLOW)/post_cts.tcl
export FLOW_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.1

# Global routing: layer adjustments for routing alone, and a diode at each input pin
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_FLOW)/global_route.tcl

# Fill cells without decap, which breaks Metal1 spacing (M1.b)
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
