# Top level dmu_top

.PHONY: top-synth top-floorplan top-place-global top-place top-report top-picture top-cts \
        top-global-route top-route top-finish top-clean flat-timing

# ---------------------------------------------------------------------------------------------
# Slice views
# The slice's abstract (LEF) and its timing views at both corners, from the slice's own layout.

SLICE_VIEWS ?= $(BUILD)/dmu_slice/abstract
SLICE_VIEW_FILES := $(SLICE_VIEWS)/dmu_slice.lef $(SLICE_VIEWS)/dmu_slice_slow.lib $(SLICE_VIEWS)/dmu_slice_fast.lib
TOP_SLOW_LIBS = $(SLICE_SLOW_LIBS) $(SLICE_VIEWS)/dmu_slice_slow.lib
TOP_FAST_LIBS = $(SLICE_FAST_LIBS) $(SLICE_VIEWS)/dmu_slice_fast.lib

$(SLICE_VIEW_FILES):
	$(MAKE) --no-print-directory slice-abstract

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

$(TOP_SYNTH)/files.f: $(TOP_FILES)
	@mkdir -p $(TOP_SYNTH)
	for list in $(TOP_FILES); do grep -v -e '^[[:space:]]*$$' -e '^[[:space:]]*#' -e '^[[:space:]]*//' $$list \
	  | sed "s|^[[:space:]]*|$$(dirname $$list)/|"; done | awk '!seen[$$0]++' > $@

$(TOP_NETLIST): $(TOP_SYNTH)/files.f $(TOP_SOURCES) $(TOP_SDC) tools/synth.tcl $(SLICE_VIEW_FILES)
	SYNTH_TOP=dmu_top SYNTH_RESETS='rst_n presetn' SYNTH_FILELIST=$(TOP_SYNTH)/files.f SYNTH_SDC=$(TOP_SDC) \
	  SYNTH_OUT=$(TOP_SYNTH) SYNTH_BLACKBOXES=dmu_slice SYNTH_EXTRA_LIBS=$(SLICE_VIEWS)/dmu_slice_slow.lib \
	  SYNTH_EXTRA_LEFS=$(SLICE_VIEWS)/dmu_slice.lef SYNTH_THREADS=$(THREADS) \
	  $(SYNTH_COMMAND) > $(TOP_SYNTH)/synth.log 2>&1 \
	  || (tail -20 $(TOP_SYNTH)/synth.log; exit 1)
	@grep -h "FLOW-040" $(TOP_SYNTH)/synth.log

# ---------------------------------------------------------------------------------------------
# Top layout, stage by stage; each stage leaves its database in TOP_RESULTS

TOP_WORK := $(abspath $(BUILD)/dmu_top)
TOP_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/dmu_top/base
TOP_LOGS := $(TOP_WORK)/logs/ihp-sg13g2/dmu_top/base
TOP_REPORTS := $(TOP_WORK)/reports/ihp-sg13g2/dmu_top/base
TOP_FLOW_FILES := $(wildcard flow/common/*.tcl) $(wildcard flow/top/*.tcl) flow/top/config.mk
ORFS_TOP = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/top/config.mk) WORK_HOME=$(TOP_WORK) NUM_CORES=$(THREADS) \
  OPENROAD_EXE=$(PLACE_ROUTE) SYNTH_NETLIST_FILES=$(abspath $(TOP_NETLIST)) \
  SDC_FILE=$(abspath $(TOP_SDC)) SLICE_VIEWS=$(abspath $(SLICE_VIEWS))

$(TOP_RESULTS)/1_synth.odb: $(TOP_NETLIST) $(TOP_SDC) $(SLICE_VIEW_FILES)
	@mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(ORFS_TOP) do-1_synth

define top_stage
$(TOP_RESULTS)/$(1).odb: $(TOP_RESULTS)/$(2).odb $(TOP_FLOW_FILES)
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
$(TOP_REPORTS)/$(1)_checks.rpt: $(TOP_RESULTS)/$(2).odb flow/common/check_placed.tcl $(TOP_SDC)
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
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(abspath $(SLICE_VIEWS))/dmu_slice.lef

top-picture: $(TOP_RESULTS)/3_place.odb
	DEF_DB=$(TOP_RESULTS)/2_floorplan.odb DEF_OUT=$(TOP_RESULTS)/2_floorplan.def \
	  $(PLACE_ROUTE_COMMAND) flow/top/write_def.tcl > $(TOP_LOGS)/picture_def.log 2>&1
	PICTURE_LEFS="$(TOP_PICTURE_LEFS)" PICTURE_DEF=$(TOP_RESULTS)/2_floorplan.def \
	  PICTURE_STEM=$(TOP_REPORTS)/2_floorplan $(OPEN_LAYOUT_COMMAND) -gui flow/top/picture.tcl
	PICTURE_LEFS="$(TOP_PICTURE_LEFS)" PICTURE_DEF=$(TOP_RESULTS)/3_5_place_dp.def \
	  PICTURE_STEM=$(TOP_REPORTS)/3_place $(OPEN_LAYOUT_COMMAND) -gui flow/top/picture.tcl

# Later stages, through the stock steps and the hooks of config.mk
top-cts: $(TOP_RESULTS)/3_place.odb
	$(ORFS_TOP) do-cts

top-global-route: top-cts
	$(ORFS_TOP) do-5_1_grt

top-route: top-cts
	$(ORFS_TOP) do-route

top-finish: top-route
	$(ORFS_TOP) do-finish

top-clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects

# ---------------------------------------------------------------------------------------------
# Flat timing of the routed top with the four routed slices, from the sign-off runs' netlists
# and extracted parasitics

FLAT_DIR := $(BUILD)/flat_timing

flat-timing:
	@mkdir -p $(FLAT_DIR)
	FLAT_OUT=$(FLAT_DIR) FLAT_RUN="$(PLACE_ROUTE_COMMAND)" \
	  $(PLACE_ROUTE_COMMAND) flow/flat_timing.tcl > $(FLAT_DIR)/flat_timing.log 2>&1 \
	  || (tail -30 $(FLAT_DIR)/flat_timing.log; exit 1)
	@cat $(FLAT_DIR)/flat_timing.rpt
