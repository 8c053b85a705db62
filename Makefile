# Demura engine build

include tools/tools.mk

THREADS ?= 4
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
BUILD := build
FLOW_FILES := $(wildcard flow/common/*.tcl) $(wildcard flow/slice/*.tcl) flow/slice/config.mk

.PHONY: all slice-synth slice-floorplan slice-place-global slice-place slice-check slice-report slice-abstract \
        slice-picture \
        slice-cts slice-route slice-finish slice-clean

all: slice-place

# ---------------------------------------------------------------------------------------------
# Slice synthesis

SLICE_FILES ?= rtl/slice.f
SLICE_SDC := constraints/dmu_slice_func.sdc
SLICE_SYNTH := $(BUILD)/dmu_slice/synth
SLICE_NETLIST := $(SLICE_SYNTH)/dmu_slice.v
SLICE_SOURCES := $(wildcard $(dir $(SLICE_FILES))*.sv $(dir $(SLICE_FILES))*.v)

slice-synth: $(SLICE_NETLIST)

$(SLICE_NETLIST): $(SLICE_FILES) $(SLICE_SOURCES) $(SLICE_SDC) tools/synth.tcl
	@mkdir -p $(SLICE_SYNTH)
	SYNTH_TOP=dmu_slice SYNTH_RESETS=rst_n SYNTH_KEEP_MODULES='dmu_*lane*' SYNTH_FILELIST=$(SLICE_FILES) \
	  SYNTH_SDC=$(SLICE_SDC) SYNTH_OUT=$(SLICE_SYNTH) SYNTH_THREADS=$(THREADS) $(SYNTH_COMMAND) > $(SLICE_SYNTH)/synth.log 2>&1 \
	  || (tail -20 $(SLICE_SYNTH)/synth.log; exit 1)
	@grep -h "FLOW-040" $(SLICE_SYNTH)/synth.log

# ---------------------------------------------------------------------------------------------
# Slice layout, stage by stage

SLICE_WORK := $(abspath $(BUILD)/dmu_slice)
SLICE_SRAM := RM_IHPSG13_1P_256x64_c2_bm_bist
SLICE_SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_DIR)/lib/$(SLICE_SRAM)_slow_1p08V_125C.lib
SLICE_FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(PLATFORM_DIR)/lib/$(SLICE_SRAM)_fast_1p32V_m55C.lib
SLICE_TYP_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(PLATFORM_DIR)/lib/$(SLICE_SRAM)_typ_1p20V_25C.lib
SLICE_RESULTS := $(SLICE_WORK)/results/ihp-sg13g2/dmu_slice/base
SLICE_LOGS := $(SLICE_WORK)/logs/ihp-sg13g2/dmu_slice/base
SLICE_REPORTS := $(SLICE_WORK)/reports/ihp-sg13g2/dmu_slice/base
ORFS_SLICE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/slice/config.mk) WORK_HOME=$(SLICE_WORK) NUM_CORES=$(THREADS) \
  OPENROAD_EXE=$(PLACE_ROUTE) SYNTH_NETLIST_FILES=$(abspath $(SLICE_NETLIST))

$(SLICE_RESULTS)/1_synth.odb: $(SLICE_NETLIST) $(SLICE_SDC)
	@mkdir -p $(SLICE_RESULTS)
	cp $(SLICE_NETLIST) $(SLICE_RESULTS)/1_2_yosys.v
	cp $(SLICE_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc
	$(ORFS_SLICE) do-1_synth

define slice_stage
$(SLICE_RESULTS)/$(1).odb: $(SLICE_RESULTS)/$(2).odb $(FLOW_FILES)
	$$(ORFS_SLICE) do-$(1)
endef
$(eval $(call slice_stage,2_1_floorplan,1_synth))
$(eval $(call slice_stage,2_2_floorplan_macro,2_1_floorplan))
$(eval $(call slice_stage,2_3_floorplan_tapcell,2_2_floorplan_macro))
$(eval $(call slice_stage,2_4_floorplan_pdn,2_3_floorplan_tapcell))
$(eval $(call slice_stage,3_1_place_gp_skip_io,2_floorplan))
$(eval $(call slice_stage,3_2_place_iop,3_1_place_gp_skip_io))
$(eval $(call slice_stage,3_3_place_gp,3_2_place_iop))
$(eval $(call slice_stage,3_4_place_resized,3_3_place_gp))
$(eval $(call slice_stage,3_5_place_dp,3_4_place_resized))

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_RESULTS)/2_4_floorplan_pdn.odb
	$(ORFS_SLICE) do-2_floorplan do-2_floorplan.sdc

$(SLICE_RESULTS)/3_place.odb: $(SLICE_RESULTS)/3_5_place_dp.odb
	$(ORFS_SLICE) do-3_place do-3_place.sdc

slice-floorplan: $(SLICE_RESULTS)/2_floorplan.odb

# Checks after global placement: constraints, macros and supplies
$(SLICE_REPORTS)/3_3_checks.rpt: $(SLICE_RESULTS)/3_3_place_gp.odb flow/common/check_placed.tcl $(SLICE_SDC)
	@mkdir -p $(SLICE_REPORTS)
	CHECK_DB=$< CHECK_SDC=$(SLICE_SDC) CHECK_LIBS='$(SLICE_SLOW_LIBS)' CHECK_REPORT=$@.tmp CHECK_LEGALIZED=0 \
	  $(PLACE_ROUTE_COMMAND) flow/common/check_placed.tcl > $(SLICE_LOGS)/3_3_checks.log 2>&1 \
	  || (grep "check:" $(SLICE_LOGS)/3_3_checks.log; exit 1)
	mv $@.tmp $@

# The same checks on the legalized placement
$(SLICE_REPORTS)/3_5_checks.rpt: $(SLICE_RESULTS)/3_5_place_dp.odb flow/common/check_placed.tcl $(SLICE_SDC)
	@mkdir -p $(SLICE_REPORTS)
	CHECK_DB=$< CHECK_SDC=$(SLICE_SDC) CHECK_LIBS='$(SLICE_SLOW_LIBS)' CHECK_REPORT=$@.tmp CHECK_LEGALIZED=1 \
	  $(PLACE_ROUTE_COMMAND) flow/common/check_placed.tcl > $(SLICE_LOGS)/3_5_checks.log 2>&1 \
	  || (grep "check:" $(SLICE_LOGS)/3_5_checks.log; exit 1)
	mv $@.tmp $@

slice-place-global: $(SLICE_REPORTS)/3_3_checks.rpt

slice-place: $(SLICE_REPORTS)/3_3_checks.rpt $(SLICE_REPORTS)/3_5_checks.rpt $(SLICE_RESULTS)/3_place.odb slice-check slice-report

# The project's floorplan and scan check, on the DEF of detailed placement
slice-check: $(SLICE_RESULTS)/3_place.odb
	$(OPEN_LAYOUT_PYTHON) flow/check_floorplan.py --config flow/slice/config.mk \
	  --def $(SLICE_RESULTS)/3_5_place_dp.def --report $(SLICE_REPORTS)/floorplan_check.rpt

# Timing of the placed slice at both corners
slice-report: $(SLICE_RESULTS)/3_place.odb
	REPORT_DB=$(SLICE_RESULTS)/3_5_place_dp.odb REPORT_SDC=$(SLICE_SDC) REPORT_SLOW_LIBS='$(SLICE_SLOW_LIBS)' \
	  REPORT_FAST_LIBS='$(SLICE_FAST_LIBS)' $(PLACE_ROUTE_COMMAND) flow/common/report_placed.tcl \
	  > $(SLICE_REPORTS)/3_5_timing.rpt 2>&1 || (tail -20 $(SLICE_REPORTS)/3_5_timing.rpt; exit 1)
	@grep "^report:" $(SLICE_REPORTS)/3_5_timing.rpt

# Early abstract for the top: LEF and a timing view at each corner, ideal clocks
SLICE_VIEWS ?= $(BUILD)/dmu_slice/abstract
slice-abstract: $(SLICE_RESULTS)/3_place.odb
	for corner in slow fast typ; do \
	  libs='$(SLICE_SLOW_LIBS)'; [ $$corner = fast ] && libs='$(SLICE_FAST_LIBS)'; [ $$corner = typ ] && libs='$(SLICE_TYP_LIBS)'; \
	  ABSTRACT_DB=$(SLICE_RESULTS)/3_5_place_dp.odb ABSTRACT_SDC=$(SLICE_SDC) ABSTRACT_LIBS="$$libs" \
	    ABSTRACT_CORNER=$$corner ABSTRACT_OUT=$(SLICE_VIEWS) $(PLACE_ROUTE_COMMAND) flow/common/abstract.tcl \
	    > $(SLICE_LOGS)/abstract_$$corner.log 2>&1 || { tail -20 $(SLICE_LOGS)/abstract_$$corner.log; exit 1; }; \
	done
	@ls $(SLICE_VIEWS)

slice-picture: $(SLICE_RESULTS)/3_place.odb
	PICTURE_DEF=$(SLICE_RESULTS)/3_5_place_dp.def PICTURE_PNG=$(SLICE_REPORTS)/3_place.png \
	  $(OPEN_LAYOUT_COMMAND) flow/common/picture.tcl

# Later stages, through the stock steps and the hooks of config.mk
slice-cts: $(SLICE_RESULTS)/3_place.odb
	$(ORFS_SLICE) do-cts

slice-route: slice-cts
	$(ORFS_SLICE) do-route

slice-finish: slice-route
	$(ORFS_SLICE) do-finish

slice-clean:
	rm -rf $(SLICE_WORK)/results $(SLICE_WORK)/logs $(SLICE_WORK)/reports $(SLICE_WORK)/objects

# ---------------------------------------------------------------------------------------------
# Top level

-include flow/top/top.mk
