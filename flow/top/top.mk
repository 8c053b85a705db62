# Top level dmu_top

.PHONY: top-synth top-floorplan top-place-global top-place top-report top-picture top-cts \
        top-clock-report top-global-route top-route top-route-report top-final top-clean flat-timing \
        top-sources top-sources-check top-slice-sources-check top-wide-metal top-check top-port-check top-gds-check top-reset-order

# ---------------------------------------------------------------------------------------------
# Slice views
# The routed slice's LEF and timing views once its back end has written them, else the early
# abstract from its placement.

SLICE_FINAL := $(BUILD)/dmu_slice/final
TOP_SLICE_VIEWS ?= $(if $(wildcard $(SLICE_FINAL)/dmu_slice.lef),$(SLICE_FINAL),$(BUILD)/dmu_slice/abstract)
SLICE_VIEW_FILES := $(TOP_SLICE_VIEWS)/dmu_slice.lef $(TOP_SLICE_VIEWS)/dmu_slice_slow.lib $(TOP_SLICE_VIEWS)/dmu_slice_fast.lib
TOP_SLOW_LIBS = $(SLICE_SLOW_LIBS) $(TOP_SLICE_VIEWS)/dmu_slice_slow.lib
TOP_FAST_LIBS = $(SLICE_FAST_LIBS) $(TOP_SLICE_VIEWS)/dmu_slice_fast.lib

# Only the early abstract is made from here; the routed slice's views come from its own back end.
ifeq ($(TOP_SLICE_VIEWS),$(BUILD)/dmu_slice/abstract)
$(SLICE_VIEW_FILES):
	$(MAKE) --no-print-directory slice-abstract
endif

# ---------------------------------------------------------------------------------------------
# Top synthesis

# The top's file list, then the slice's for the wrappers that both levels share; the slice itself
# stays a black box.
TOP_FILES ?= rtl/top.f rtl/slice.f
TOP_SDC := constraints/dmu_top_func.sdc
TOP_SYNTH := $(BUILD)/dmu_top/synth
TOP_NETLIST := $(TOP_SYNTH)/dmu_top.v
TOP_SOURCES := $(sort $(foreach list,$(TOP_FILES),$(wildcard $(dir $(list))*.sv $(dir $(list))*.v)))

top-synth: $(TOP_NETLIST)

TOP_LIST_INPUTS := $(call content,top_lists,$(TOP_FILES))
TOP_SYNTH_INPUTS := $(call content,top_synth,$(TOP_SOURCES) $(TOP_SDC) tools/synth.tcl)
TOP_VIEW_INPUTS := $(call content,top_slice_views,$(SLICE_VIEW_FILES))

$(TOP_SYNTH)/files.f: $(TOP_LIST_INPUTS)
	@mkdir -p $(TOP_SYNTH)
	for list in $(TOP_FILES); do grep -v -e '^[[:space:]]*$$' -e '^[[:space:]]*#' -e '^[[:space:]]*//' $$list \
	  | sed "s|^[[:space:]]*|$$(dirname $$list)/|"; done | awk '!seen[$$0]++' > $@

$(TOP_NETLIST): $(TOP_SYNTH)/files.f $(TOP_SYNTH_INPUTS) $(TOP_VIEW_INPUTS)
	SYNTH_TOP=dmu_top SYNTH_RESETS='rst_n presetn' SYNTH_FILELIST=$(TOP_SYNTH)/files.f SYNTH_SDC=$(TOP_SDC) \
	  SYNTH_OUT=$(TOP_SYNTH) SYNTH_BLACKBOXES=dmu_slice SYNTH_EXTRA_LIBS=$(TOP_SLICE_VIEWS)/dmu_slice_slow.lib \
	  SYNTH_EXTRA_LEFS=$(TOP_SLICE_VIEWS)/dmu_slice.lef SYNTH_THREADS=$(THREADS) \
	  $(SYNTH_COMMAND) > $(TOP_SYNTH)/synth.log 2>&1 \
	  || (tail -20 $(TOP_SYNTH)/synth.log; exit 1)
	@grep -h "FLOW-040" $(TOP_SYNTH)/synth.log

# ---------------------------------------------------------------------------------------------
# Top layout, stage by stage; each stage leaves its database in TOP_RESULTS

TOP_WORK := $(abspath $(BUILD)/dmu_top)
TOP_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/dmu_top/base
TOP_LOGS := $(TOP_WORK)/logs/ihp-sg13g2/dmu_top/base
TOP_REPORTS := $(TOP_WORK)/reports/ihp-sg13g2/dmu_top/base
# Each stage depends on the scripts and settings that it runs; earlier ones reach it through its input
TOP_FLOW_FILES := $(wildcard flow/common/*.tcl) flow/top/config.mk flow/top/outline.tcl flow/top/floorplan.tcl \
  flow/top/scan_swap.tcl flow/top/anchors.tcl flow/top/rows.tcl flow/top/pdn.tcl flow/top/feeds.tcl \
  flow/top/fastroute.tcl flow/top/scan_stitch.tcl flow/top/port_buffers.tcl flow/top/band_open.tcl
TOP_CLOCK_FILES := flow/top/settings_clock.mk flow/top/clock_trunk.tcl flow/top/clock_balance.tcl flow/top/post_cts.tcl
TOP_ROUTE_FILES := flow/top/settings_route.mk flow/top/antenna_diodes.tcl
ORFS_TOP = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/top/config.mk) WORK_HOME=$(TOP_WORK) NUM_CORES=$(THREADS) \
  OPENROAD_EXE=$(PLACE_ROUTE) SYNTH_NETLIST_FILES=$(abspath $(TOP_NETLIST)) \
  SDC_FILE=$(abspath $(TOP_SDC)) SLICE_VIEWS=$(abspath $(TOP_SLICE_VIEWS)) CTS_EXTRA_ARGS='$(TOP_CTS_EXTRA_ARGS)'

TOP_NETLIST_INPUT := $(call content,top_netlist,$(TOP_NETLIST) $(TOP_SDC))
TOP_FLOW_INPUTS := $(call content,top_flow,$(TOP_FLOW_FILES))
TOP_CLOCK_INPUTS := $(call content,top_clock,$(TOP_CLOCK_FILES))
TOP_ROUTE_INPUTS := $(call content,top_route,$(TOP_ROUTE_FILES))
TOP_CHECK_INPUTS := $(call content,top_check,flow/common/check_placed.tcl $(TOP_SDC))
TOP_CLOCK_REPORT_INPUTS := $(call content,top_clock_report,flow/top/clock_report.tcl)

$(TOP_RESULTS)/1_synth.odb: $(TOP_NETLIST_INPUT) $(TOP_VIEW_INPUTS)
	@mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(ORFS_TOP) do-1_synth

define top_stage
$(TOP_RESULTS)/$(1).odb: $(TOP_RESULTS)/$(2).odb $(TOP_FLOW_INPUTS)
	$$(ORFS_TOP) do-$(1)
endef
$(eval $(call top_stage,2_1_floorplan,1_synth))
$(eval $(call top_stage,2_2_floorplan_macro,2_1_floorplan))
$(eval $(call top_stage,2_3_floorplan_tapcell,2_2_floorplan_macro))
$(eval $(call top_stage,2_4_floorplan_pdn,2_3_floorplan_tapcell))
$(eval $(call top_stage,3_1_place_gp_skip_io,2_floorplan))
$(eval $(call top_stage,3_2_place_iop,3_1_place_gp_skip_io))
$(eval $(call top_stage,3_3_place_gp,3_2_place_iop))
$(eval $(call top_stage,3_4_place_resized,3_3_place_gp))
$(eval $(call top_stage,3_5_place_dp,3_4_place_resized))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/2_4_floorplan_pdn.odb
	$(ORFS_TOP) do-2_floorplan do-2_floorplan.sdc

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_5_place_dp.odb
	$(ORFS_TOP) do-3_place do-3_place.sdc

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

# Checks after global placement and after legalization: constraints, macros and supplies
define top_checks
$(TOP_REPORTS)/$(1)_checks.rpt: $(TOP_RESULTS)/$(2).odb $(TOP_CHECK_INPUTS)
	@mkdir -p $(TOP_REPORTS)
	CHECK_DB=$$< CHECK_SDC=$(TOP_SDC) CHECK_LIBS='$$(TOP_SLOW_LIBS)' CHECK_REPORT=$$@.tmp CHECK_LEGALIZED=$(3) \
	  $$(PLACE_ROUTE_COMMAND) flow/common/check_placed.tcl > $(TOP_LOGS)/$(1)_checks.log 2>&1 \
	  || (grep "check:" $(TOP_LOGS)/$(1)_checks.log; exit 1)
	mv $$@.tmp $$@
endef
$(eval $(call top_checks,3_3,3_3_place_gp,0))
$(eval $(call top_checks,3_5,3_5_place_dp,1))

top-place-global: $(TOP_REPORTS)/3_3_checks.rpt

top-place: $(TOP_REPORTS)/3_3_checks.rpt $(TOP_REPORTS)/3_5_checks.rpt $(TOP_RESULTS)/3_place.odb top-report

# Timing of the placed top at both corners
top-report: $(TOP_RESULTS)/3_place.odb
	REPORT_DB=$(TOP_RESULTS)/3_5_place_dp.odb REPORT_SDC=$(TOP_SDC) REPORT_SLOW_LIBS='$(TOP_SLOW_LIBS)' \
	  REPORT_FAST_LIBS='$(TOP_FAST_LIBS)' $(PLACE_ROUTE_COMMAND) flow/common/report_placed.tcl \
	  > $(TOP_REPORTS)/3_5_timing.rpt 2>&1 || (tail -20 $(TOP_REPORTS)/3_5_timing.rpt; exit 1)
	@grep "^report:" $(TOP_REPORTS)/3_5_timing.rpt

# Pictures of the floorplan and the placement, drawn from DEF by the open tools
TOP_PICTURE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(abspath $(TOP_SLICE_VIEWS))/dmu_slice.lef

top-picture: $(TOP_RESULTS)/3_place.odb
	DEF_DB=$(TOP_RESULTS)/2_floorplan.odb DEF_OUT=$(TOP_RESULTS)/2_floorplan.def \
	  $(PLACE_ROUTE_COMMAND) flow/top/write_def.tcl > $(TOP_LOGS)/picture_def.log 2>&1
	PICTURE_LEFS="$(TOP_PICTURE_LEFS)" PICTURE_DEF=$(TOP_RESULTS)/2_floorplan.def \
	  PICTURE_STEM=$(TOP_REPORTS)/2_floorplan $(OPEN_LAYOUT_COMMAND) -gui flow/top/picture.tcl
	PICTURE_LEFS="$(TOP_PICTURE_LEFS)" PICTURE_DEF=$(TOP_RESULTS)/3_5_place_dp.def \
	  PICTURE_STEM=$(TOP_REPORTS)/3_place $(OPEN_LAYOUT_COMMAND) -gui flow/top/picture.tcl

# ---------------------------------------------------------------------------------------------
# Clock tree: the trunk, the trees below its taps, the balance and the repair (config.mk's hooks)

TOP_TYP_LIBS = $(SLICE_TYP_LIBS) $(TOP_SLICE_VIEWS)/dmu_slice_typ.lib

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_CLOCK_INPUTS)
	$(ORFS_TOP) do-cts

top-cts: $(TOP_RESULTS)/4_cts.odb top-clock-report

# Clock arrivals at the port registers, one corner a session
define top_clock_report
$(TOP_REPORTS)/$(1)_clock_$(2).rpt: $(TOP_RESULTS)/$(1).odb $(TOP_CLOCK_REPORT_INPUTS)
	CLOCK_CORNER=$(2) CLOCK_LIBS='$(3)' CLOCK_DB=$$< CLOCK_SDC=$(TOP_SDC) CLOCK_SPEF=$(4) \
	  CLOCK_SLICE_LIB=$(TOP_SLICE_VIEWS)/dmu_slice_$(2).lib $$(PLACE_ROUTE_COMMAND) flow/top/clock_report.tcl \
	  > $$@.log 2>&1 || (grep "^clock:" $$@.log; exit 1)
	grep "^clock:" $$@.log > $$@
endef
$(eval $(call top_clock_report,4_cts,slow,$(TOP_SLOW_LIBS),))
$(eval $(call top_clock_report,4_cts,fast,$(TOP_FAST_LIBS),))
$(eval $(call top_clock_report,4_cts,typ,$(TOP_TYP_LIBS),))

top-clock-report: $(foreach corner,slow fast typ,$(TOP_REPORTS)/4_cts_clock_$(corner).rpt)
	@cat $^

# ---------------------------------------------------------------------------------------------
# Routing: global route with the antenna diodes at the slice pins, detailed route, fill

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_ROUTE_INPUTS)
	$(ORFS_TOP) do-5_1_grt

$(TOP_RESULTS)/5_2_route.odb: $(TOP_RESULTS)/5_1_grt.odb $(TOP_ROUTE_INPUTS)
	$(ORFS_TOP) do-5_2_route

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_2_route.odb $(TOP_ROUTE_INPUTS)
	$(ORFS_TOP) do-5_3_fillcell do-5_route do-5_route.sdc

top-global-route: $(TOP_RESULTS)/5_1_grt.odb

# Timing of a routed stage with extracted wires, one mode and corner a session
TOP_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
TOP_CAP_FACTOR_slow := 1.12
TOP_CAP_FACTOR_fast := 0.88
TOP_SHIFT_SDC := constraints/dmu_top_shift.sdc

TOP_ROUTED_INPUTS_func := $(call content,top_routed_func,flow/top/routed_timing.tcl flow/top/spef_scale.py $(TOP_SDC))
TOP_ROUTED_INPUTS_shift := $(call content,top_routed_shift,flow/top/routed_timing.tcl flow/top/spef_scale.py $(TOP_SHIFT_SDC))

define top_routed_timing
$(TOP_REPORTS)/$(1)_$(2)_$(3).rpt: $(TOP_RESULTS)/$(1).odb $(TOP_ROUTED_INPUTS_$(2))
	@mkdir -p $(TOP_RESULTS)/$(1)_parasitics
	ROUTED_CORNER=$(3) ROUTED_MODE=$(2) ROUTED_LIBS='$(4)' ROUTED_DB=$$< ROUTED_SDC=$(5) \
	  ROUTED_CAP_FACTOR=$(TOP_CAP_FACTOR_$(3)) \
	  ROUTED_RULES=$(TOP_RULES) ROUTED_OUT=$(TOP_RESULTS)/$(1)_parasitics \
	  $$(PLACE_ROUTE_COMMAND) flow/top/routed_timing.tcl > $$@.log 2>&1 || (tail -20 $$@.log; exit 1)
	mv $$@.log $$@
endef
define top_routed_stage
$(eval $(call top_routed_timing,$(1),func,slow,$(TOP_SLOW_LIBS),$(TOP_SDC)))
$(eval $(call top_routed_timing,$(1),func,fast,$(TOP_FAST_LIBS),$(TOP_SDC)))
$(eval $(call top_routed_timing,$(1),shift,slow,$(TOP_SLOW_LIBS),$(TOP_SHIFT_SDC)))
$(eval $(call top_routed_timing,$(1),shift,fast,$(TOP_FAST_LIBS),$(TOP_SHIFT_SDC)))
$(eval $(call top_clock_report,$(1),slow,$(TOP_SLOW_LIBS),$(TOP_RESULTS)/$(1)_parasitics/slow.spef))
$(eval $(call top_clock_report,$(1),fast,$(TOP_FAST_LIBS),$(TOP_RESULTS)/$(1)_parasitics/fast.spef))
$(TOP_REPORTS)/$(1)_clock_slow.rpt: $(TOP_REPORTS)/$(1)_func_slow.rpt
$(TOP_REPORTS)/$(1)_clock_fast.rpt: $(TOP_REPORTS)/$(1)_func_fast.rpt
TOP_ROUTED_REPORTS_$(1) := $(foreach mode,func shift,$(foreach corner,slow fast,$(TOP_REPORTS)/$(1)_$(mode)_$(corner).rpt)) \
  $(TOP_REPORTS)/$(1)_clock_slow.rpt $(TOP_REPORTS)/$(1)_clock_fast.rpt
endef
$(eval $(call top_routed_stage,5_route))

top-route-report: $(TOP_ROUTED_REPORTS_5_route)
	@grep -h "^routed:" $(filter %_func_slow.rpt %_func_fast.rpt %_shift_slow.rpt %_shift_fast.rpt,$^)
	@grep -h "clock: ok\|clock: FAIL\|u_slice" $(filter %_clock_slow.rpt %_clock_fast.rpt,$^)

top-route: $(TOP_RESULTS)/5_route.odb

# ---------------------------------------------------------------------------------------------
# Timing ECO on the routed database, then the final database, netlist, DEF and merged GDS

include flow/top/settings_eco.mk

TOP_ECO_INPUTS := $(call content,top_eco,flow/top/settings_eco.mk flow/top/eco.tcl flow/top/reset_gates.tcl $(TOP_SDC) \
  $(TOP_SHIFT_SDC))

# One pass of the ECO: $(1) the routed database it starts from, $(2) the database it writes, $(3) its
# log's name
define top_eco_pass
$(TOP_RESULTS)/$(2).odb: $(TOP_RESULTS)/$(1).odb $(TOP_REPORTS)/$(1)_func_slow.rpt \
  $(TOP_REPORTS)/$(1)_func_fast.rpt $(TOP_ECO_INPUTS)
	ECO_SLOW_LIBS='$(TOP_SLOW_LIBS)' ECO_FAST_LIBS='$(TOP_FAST_LIBS)' ECO_DB=$$< \
	  ECO_SPEF_SLOW=$(TOP_RESULTS)/$(1)_parasitics/slow.spef ECO_SPEF_FAST=$(TOP_RESULTS)/$(1)_parasitics/fast.spef \
	  ECO_FUNC_SDC=$(TOP_SDC) ECO_SHIFT_SDC=$(TOP_SHIFT_SDC) \
	  ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	  ECO_OUTPUT_HOLD_MARGIN=$(TOP_ECO_OUTPUT_HOLD_MARGIN) ECO_MAX_TRANSITION=$(TOP_ECO_MAX_TRANSITION) \
	  ECO_RESET_MARGIN=$(TOP_ECO_RESET_MARGIN) ECO_GATE_REACH=$(TOP_ECO_GATE_REACH) \
	  ECO_OUT=$(TOP_REPORTS) ECO_RESULT=$$@ ECO_RESULT_SDC=$(TOP_RESULTS)/$(2).sdc \
	  FILL_CELLS='$(TOP_ECO_FILL_CELLS)' $$(PLACE_ROUTE_COMMAND) flow/top/eco.tcl \
	  > $(TOP_LOGS)/$(3).log 2>&1 || (tail -20 $(TOP_LOGS)/$(3).log; exit 1)
	@grep "^eco:" $(TOP_LOGS)/$(3).log
endef

# Run the ECO twice. Its repairs are judged on the wires routed before it, and routing the touched
# nets again moves their slack and that of their neighbours by up to a quarter of a nanosecond, so
# the second pass repairs the first pass's routed result with its own extraction.
$(eval $(call top_eco_pass,5_route,6_0_eco,6_0_eco))
$(eval $(call top_routed_stage,6_0_eco))
$(eval $(call top_eco_pass,6_0_eco,6_0_eco_second,6_0_eco_second))
$(eval $(call top_routed_stage,6_0_eco_second))

# Then drive each input that a mode holds constant at a gate whose output switches, where its edge is
# slower than the gate's live inputs, from a buffer beside the gate (flow/top/held_inputs.tcl), on the
# second pass's routed result. With an edge of up to 1.3 ns at its input and one pin beside it, this
# buffer's own edge stays below 0.1 ns at the slow corner. The step writes the database that the
# final stage reads.
TOP_HELD_BUFFER := sg13g2_buf_2
TOP_HELD_INPUTS := $(call content,top_held,flow/top/held_eco.tcl flow/top/held_inputs.tcl $(TOP_SDC) $(TOP_SHIFT_SDC))

$(TOP_RESULTS)/6_1_fill.odb: $(TOP_RESULTS)/6_0_eco_second.odb $(TOP_REPORTS)/6_0_eco_second_func_slow.rpt \
  $(TOP_REPORTS)/6_0_eco_second_func_fast.rpt $(TOP_HELD_INPUTS)
	HELD_SLOW_LIBS='$(TOP_SLOW_LIBS)' HELD_FAST_LIBS='$(TOP_FAST_LIBS)' HELD_DB=$< \
	  HELD_SPEF_SLOW=$(TOP_RESULTS)/6_0_eco_second_parasitics/slow.spef \
	  HELD_SPEF_FAST=$(TOP_RESULTS)/6_0_eco_second_parasitics/fast.spef \
	  HELD_FUNC_SDC=$(TOP_SDC) HELD_SHIFT_SDC=$(TOP_SHIFT_SDC) HELD_BUFFER=$(TOP_HELD_BUFFER) \
	  HELD_OUT=$(TOP_REPORTS) HELD_RESULT=$@ HELD_RESULT_SDC=$(TOP_RESULTS)/6_1_fill.sdc \
	  FILL_CELLS='$(TOP_ECO_FILL_CELLS)' $(PLACE_ROUTE_COMMAND) flow/top/held_eco.tcl \
	  > $(TOP_LOGS)/6_1_held.log 2>&1 || (tail -20 $(TOP_LOGS)/6_1_held.log; exit 1)
	@grep "^held:" $(TOP_LOGS)/6_1_held.log

$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/6_1_fill.odb
	$(ORFS_TOP) do-6_final.sdc do-6_report

# Slice GDS for the merge
# The merge reads the kit's standard cells as well, and KLayout adds the shapes of a cell that is
# read twice, so the slice goes in with its standard cells emptied and their names kept. The
# slice's own GDS keeps them, since it is a standalone layout. The path is exported, so that the
# ECO's run of the flow, which reads the same settings, merges the same copy.
TOP_KIT_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
export TOP_SLICE_MERGE_GDS := $(TOP_WORK)/objects/dmu_slice_merge.gds
TOP_SLICE_STRIP_INPUTS := $(call content,top_slice_strip,$(TOP_SLICE_VIEWS)/dmu_slice.gds flow/common/gds_strip_kit.py)

$(TOP_SLICE_MERGE_GDS): $(TOP_SLICE_STRIP_INPUTS)
	@mkdir -p $(@D)
	python3 flow/common/gds_strip_kit.py $(TOP_SLICE_VIEWS)/dmu_slice.gds --kit $(TOP_KIT_GDS) --out $@

# The merge takes in the slice's GDS, so a new slice GDS is merged again
TOP_SLICE_GDS_INPUT := $(call content,top_slice_gds,$(TOP_SLICE_MERGE_GDS) flow/common/gds_rewrite.py)

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb $(TOP_SLICE_GDS_INPUT)
	$(ORFS_TOP) do-gds

$(eval $(call top_routed_stage,6_final))

# The hand-off: routed DEF, netlist and merged GDS, as the sign-off configuration names them
TOP_FINAL := $(BUILD)/dmu_top/final

$(TOP_FINAL)/dmu_top.gds: $(TOP_RESULTS)/6_final.gds
	@mkdir -p $(TOP_FINAL)
	cp $(TOP_RESULTS)/6_final.def $(TOP_FINAL)/dmu_top.def
	cp $(TOP_RESULTS)/6_final.v $(TOP_FINAL)/dmu_top.v
	python3 flow/common/gds_rewrite.py $< --out $@

TOP_PICTURE_INPUTS := $(call content,top_picture,flow/top/final_picture.tcl)

$(TOP_FINAL)/dmu_top.png: $(TOP_FINAL)/dmu_top.gds $(TOP_PICTURE_INPUTS)
	PICTURE_LEFS="$(TOP_PICTURE_LEFS)" PICTURE_DEF=$(TOP_FINAL)/dmu_top.def PICTURE_PNG=$@ \
	  $(OPEN_LAYOUT_COMMAND) -gui flow/top/final_picture.tcl > $(TOP_LOGS)/picture_final.log 2>&1 \
	  || (tail -20 $(TOP_LOGS)/picture_final.log; exit 1)

# The sign-off configuration's power sources are the feed points that the grid step wrote: the
# check fails while they differ, and top-sources copies them in
TOP_FEEDS := $(TOP_REPORTS)/feed_points.toml

top-sources: $(TOP_RESULTS)/2_floorplan.odb
	python3 flow/top/power_sources.py write --feeds $(TOP_FEEDS) --config signoff/dmu_top.toml

top-sources-check: $(TOP_RESULTS)/2_floorplan.odb
	python3 flow/top/power_sources.py check --feeds $(TOP_FEEDS) --config signoff/dmu_top.toml

# The slice's sign-off power sources against the routed top: each on the centre line of a TopMetal2
# strap of its net, and one at every crossing with a slice strap, for all four slices
top-slice-sources-check: $(TOP_FINAL)/dmu_top.gds
	python3 flow/slice/power_sources.py check-top --def $(SLICE_FINAL)/dmu_slice.def \
	  --config signoff/dmu_slice.toml --top-def $(TOP_FINAL)/dmu_top.def

# Space beside wide TopMetal2 lines on the merged GDS, the project's own rule that the sign-off DRC
# also runs (signoff/rules/wide_metal.drc); rules-check shows the rule on small layouts
top-wide-metal: $(TOP_FINAL)/dmu_top.gds
	python3 tests/wide_metal_rule.py --gds $< --top dmu_top --work $(TOP_REPORTS)/wide_metal

# The merged GDS takes the routed slice, so the final top is never built on the early abstract:
# from a build without the slice's final views, make stops at once and names the step to run first.
top-final: top-views-final $(TOP_FINAL)/dmu_top.gds $(TOP_FINAL)/dmu_top.png $(TOP_ROUTED_REPORTS_6_final) top-sources-check \
  top-slice-sources-check
	@grep -h "^routed:" $(filter %_func_slow.rpt %_func_fast.rpt %_shift_slow.rpt %_shift_fast.rpt,$(TOP_ROUTED_REPORTS_6_final))
	@grep -h "clock: ok\|clock: FAIL\|u_slice" $(filter %_clock_slow.rpt %_clock_fast.rpt,$(TOP_ROUTED_REPORTS_6_final))
	@ls -l $(TOP_FINAL)

# Order of the raw reset and the synchronized release at each section's reset gate, on the routed
# top at both corners and the faster grade's clock
TOP_ORDER_INPUTS = ORDER_DB=$(TOP_RESULTS)/6_final.odb ORDER_SDC=$(TOP_SDC) CLK_PERIOD=6.25
.PHONY: top-reset-order
top-reset-order: $(TOP_FINAL)/dmu_top.gds
	$(TOP_ORDER_INPUTS) ORDER_CORNER=slow ORDER_LIBS='$(TOP_SLOW_LIBS)' \
	  ORDER_SPEF=$(TOP_RESULTS)/6_final_parasitics/slow.spef $(PLACE_ROUTE_COMMAND) flow/top/reset_order.tcl \
	  > $(TOP_REPORTS)/reset_order_slow.log 2>&1 || { tail -5 $(TOP_REPORTS)/reset_order_slow.log; exit 1; }
	@grep "^reset_order:" $(TOP_REPORTS)/reset_order_slow.log
	$(TOP_ORDER_INPUTS) ORDER_CORNER=fast ORDER_LIBS='$(TOP_FAST_LIBS)' \
	  ORDER_SPEF=$(TOP_RESULTS)/6_final_parasitics/fast.spef $(PLACE_ROUTE_COMMAND) flow/top/reset_order.tcl \
	  > $(TOP_REPORTS)/reset_order_fast.log 2>&1 || { tail -5 $(TOP_REPORTS)/reset_order_fast.log; exit 1; }
	@grep "^reset_order:" $(TOP_REPORTS)/reset_order_fast.log

# Kit cells of the merged GDS against the kit: shapes per layer, no repeated or renamed cells
top-gds-check: $(TOP_FINAL)/dmu_top.gds
	python3 flow/common/check_gds_cells.py $< --kit $(TOP_KIT_GDS) $(PLATFORM_DIR)/gds/$(SLICE_SRAM).gds

# The project's top floorplan check on the routed DEF: the slice row, the gaps and the aspect ratios
top-check: $(TOP_FINAL)/dmu_top.gds
	python3 flow/check_top_floorplan.py --def $(TOP_FINAL)/dmu_top.def --lef $(TOP_SLICE_VIEWS)/dmu_slice.lef \
	  --report $(TOP_REPORTS)/top_floorplan_check.rpt

# Wires from every port to its first or last cell, on the placed DEF unless TOP_PORT_DEF names another
TOP_PORT_DEF ?= $(TOP_RESULTS)/3_5_place_dp.def
top-port-check:
	@mkdir -p $(TOP_REPORTS)
	$(OPEN_LAYOUT_PYTHON) flow/check_port_wires.py --def $(TOP_PORT_DEF) --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --lef $(TOP_SLICE_VIEWS)/dmu_slice.lef \
	  --report $(TOP_REPORTS)/port_wires.rpt

top-clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects

# ---------------------------------------------------------------------------------------------
# Flat timing of the routed top with the four routed slices, from the sign-off runs' netlists
# and extracted parasitics

# One layout serves both grades, so both flat runs read the 160 MHz grade's sign-off runs (the 137
# MHz runs hold the same netlists and parasitics) and differ in CLK_PERIOD alone.
FLAT_DIR := $(BUILD)/flat_timing
FLAT_TOP_SIGNOFF ?= $(BUILD)/signoff/top_f160
FLAT_SLICE_SIGNOFF ?= $(BUILD)/signoff/slice_f160
FLAT_GRADES := f160=6.25 137=7.30

.PHONY: flat-timing
flat-timing:
	for grade in $(FLAT_GRADES); do \
	  name=$${grade%%=*}; period=$${grade#*=}; dir=$(FLAT_DIR)/$$name; mkdir -p $$dir; \
	  echo "flat-timing: grade $$name, clk at $$period ns"; \
	  CLK_PERIOD=$$period FLAT_OUT=$$dir FLAT_RUN="$(PLACE_ROUTE_COMMAND)" \
	    FLAT_NETLIST=$(FLAT_TOP_SIGNOFF)/layout/final.v FLAT_BLOCK_NETLIST=$(TOP_SLICE_VIEWS)/dmu_slice.v \
	    FLAT_SPEF_SLOW=$(FLAT_TOP_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	    FLAT_SPEF_FAST=$(FLAT_TOP_SIGNOFF)/parasitics/fast_1p32V_m40C.spef \
	    FLAT_BLOCK_SPEF_SLOW=$(FLAT_SLICE_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	    FLAT_BLOCK_SPEF_FAST=$(FLAT_SLICE_SIGNOFF)/parasitics/fast_1p32V_m40C.spef \
	    $(PLACE_ROUTE_COMMAND) flow/flat_timing.tcl > $$dir/flat_timing.log 2>&1 \
	    || { tail -30 $$dir/flat_timing.log; exit 1; }; \
	  cat $$dir/flat_timing.rpt; \
	done

# The flat runs' tables by slice and bank for the run record and the integration notes (generated
# files, committed)
FLAT_RUN_NAME ?= flat_timing
.PHONY: flat-tables
flat-tables:
	python3 flow/flat_table.py $(FLAT_DIR)/f160/flat_timing.rpt --run "$(FLAT_RUN_NAME) (release 3.4, 160 MHz)" \
	  --out runs/flat_timing_release_3.4_f160.rst --worst doc/flat_worst_release_3.4_f160.rst
	python3 flow/flat_table.py $(FLAT_DIR)/137/flat_timing.rpt --run "$(FLAT_RUN_NAME) (release 3.4, 137 MHz)" \
	  --out runs/flat_timing_release_3.4_137.rst --worst doc/flat_worst_release_3.4_137.rst
