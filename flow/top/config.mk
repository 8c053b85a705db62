# Top level dmu_top, ORFS settings by stage

export DESIGN_NAME = dmu_top
export DESIGN_NICKNAME = dmu_top
export PLATFORM = ihp-sg13g2

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TOP_FLOW = $(PROJECT_ROOT)/flow/top
export FLOW_COMMON = $(PROJECT_ROOT)/flow/common

# Netlist and constraints
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/dmu_top_func.sdc

# Slices as macros, with their views at both corners
SLICE_FINAL := $(PROJECT_ROOT)/build/dmu_slice/final
export SLICE_VIEWS ?= $(if $(wildcard $(SLICE_FINAL)/dmu_slice.lef),$(SLICE_FINAL),$(PROJECT_ROOT)/build/dmu_slice/abstract)
export SLICE_LEF ?= $(SLICE_VIEWS)/dmu_slice.lef
export ADDITIONAL_LEFS = $(SLICE_LEF)
export ADDITIONAL_SLOW_LIBS = $(SLICE_VIEWS)/dmu_slice_slow.lib
export ADDITIONAL_FAST_LIBS = $(SLICE_VIEWS)/dmu_slice_fast.lib
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Floorplan: outline from the slice size, tracks, slices, pins and scan replacement
export DIE_AREA := $(shell tclsh $(TOP_FLOW)/outline.tcl die $(SLICE_LEF))
export CORE_AREA := $(shell tclsh $(TOP_FLOW)/outline.tcl core $(SLICE_LEF))
export MAKE_TRACKS = $(FLOW_COMMON)/tracks.tcl
export FASTROUTE_TCL = $(TOP_FLOW)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export FOOTPRINT_TCL = $(TOP_FLOW)/floorplan.tcl
export LOAD_ADDITIONAL_FILES = 0
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/anchors.tcl
export TAPCELL_TCL = $(TOP_FLOW)/rows.tcl

# Ports with their first or last cells and their port buffers at the pins
export PIN_CELL_PORTS = apb_* pix_* coef_* code_* scan_* test_mode scan_en rst_n presetn
# Two delay cells' width beside each of their registers, for hold repair at the pins
export PIN_CELL_ROOM = 8.64

# Power grid
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/feeds.tcl

# Placement
export PLACE_DENSITY = 0.75
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW)/port_buffers.tcl

# The band under the slices opened again, then spares: 40 clusters of seven cells spread along the
# spine, after the chains
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/band_open.tcl
export SPARE_REGIONS = spine - 40
export SPARE_CLOCK = clk
export POST_DETAIL_PLACE_TCL = $(FLOW_COMMON)/write_def.tcl
export TNS_END_PERCENT = 100

# Timing repair at every stage: the constraints and the hold margin
export FLOW_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.1

# Later stages
include $(TOP_FLOW)/settings_clock.mk
include $(TOP_FLOW)/settings_route.mk
