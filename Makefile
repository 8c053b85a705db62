# Demura engine build

include tools/tools.mk

THREADS ?= 4
# Layouts repeat exactly at a fixed thread count, so THREADS stays pinned for the flow; the sign-off
# command's cores may differ without changing what it judges
SIGNOFF ?= signoff
SIGNOFF_CORES ?= $(THREADS)
# The layout is built for the 160 MHz grade and signed off at both grades; every step that reads
# the functional constraints takes the period from CLK_PERIOD
export CLK_PERIOD ?= 6.25
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
BUILD := build

# Content stamps: $(call content,NAME,FILES) defines and names a stamp that holds the files' SHA-256
# sums and is rewritten only when they change. A stage that lists stamps instead of the files is
# redone when its inputs' content changes, not when their dates move (a checkout, a copy or a
# rebuild that wrote the same bytes). The files' own rules run first.
STAMPS = $(BUILD)/stamps
define content_rule
$(STAMPS)/$(1).sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "content: $(1) changed"; fi
endef
content = $(eval $(call content_rule,$(1),$(2)))$(STAMPS)/$(1).sha256
.PHONY: FORCE
FORCE:
SLICE_OWN_STEPS := flow/common/abstract.tcl flow/common/check_placed.tcl flow/common/report_placed.tcl \
  flow/common/picture.tcl flow/slice/eco.tcl flow/slice/check_routed.tcl
FLOW_FILES := $(filter-out $(SLICE_OWN_STEPS),$(wildcard flow/common/*.tcl) $(wildcard flow/slice/*.tcl)) \
  flow/slice/config.mk tools/tools.mk

.PHONY: grade-files grade-files-check
# The 160 MHz grade's sign-off configurations and design files, generated from the 137 MHz grade's
grade-files:
	python3 flow/grade_files.py

grade-files-check:
	python3 flow/grade_files.py --check

.PHONY: all slice-synth slice-floorplan slice-place-global slice-place slice-check slice-report slice-abstract \
        slice-picture slice-check-routed slice-port-check \
        slice-cts slice-global-route slice-route slice-finish slice-views slice-routed-check slice-placed-check \
        slice-signoff slice-sources slice-sources-check slice-clean

all: slice-place

# ---------------------------------------------------------------------------------------------
# Slice synthesis

SLICE_FILES ?= rtl/slice.f
SLICE_SDC := constraints/dmu_slice_func.sdc
SLICE_SYNTH := $(BUILD)/dmu_slice/synth
SLICE_NETLIST := $(SLICE_SYNTH)/dmu_slice.v
SLICE_SOURCES := $(addprefix $(dir $(SLICE_FILES)),$(shell cat $(SLICE_FILES)))
SLICE_SYNTH_INPUTS := $(call content,slice_synth,$(SLICE_FILES) $(SLICE_SOURCES) $(SLICE_SDC) tools/synth.tcl)

slice-synth: $(SLICE_NETLIST)

$(SLICE_NETLIST): $(SLICE_SYNTH_INPUTS)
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
SLICE_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
SLICE_LOGS := $(SLICE_WORK)/logs/ihp-sg13g2/dmu_slice/base
SLICE_REPORTS := $(SLICE_WORK)/reports/ihp-sg13g2/dmu_slice/base
ORFS_SLICE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/slice/config.mk) WORK_HOME=$(SLICE_WORK) NUM_CORES=$(THREADS) \
  OPENROAD_EXE=$(PLACE_ROUTE) SYNTH_NETLIST_FILES=$(abspath $(SLICE_NETLIST)) CTS_ARGS='$(SLICE_CTS_ARGS)'

SLICE_FLOW_INPUTS := $(call content,slice_flow,$(FLOW_FILES))
SLICE_NETLIST_INPUT := $(call content,slice_netlist,$(SLICE_NETLIST) $(SLICE_SDC))

$(SLICE_RESULTS)/1_synth.odb: $(SLICE_NETLIST_INPUT)
	@mkdir -p $(SLICE_RESULTS)
	cp $(SLICE_NETLIST) $(SLICE_RESULTS)/1_2_yosys.v
	cp $(SLICE_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc
	$(ORFS_SLICE) do-1_synth

define slice_stage
$(SLICE_RESULTS)/$(1).odb: $(SLICE_RESULTS)/$(2).odb $(SLICE_FLOW_INPUTS)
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
SLICE_CHECK_INPUTS := $(call content,slice_check,flow/common/check_placed.tcl $(SLICE_SDC))
$(SLICE_REPORTS)/3_3_checks.rpt: $(SLICE_RESULTS)/3_3_place_gp.odb $(SLICE_CHECK_INPUTS)
	@mkdir -p $(SLICE_REPORTS)
	CHECK_DB=$< CHECK_SDC=$(SLICE_SDC) CHECK_LIBS='$(SLICE_SLOW_LIBS)' CHECK_REPORT=$@.tmp CHECK_LEGALIZED=0 \
	  $(PLACE_ROUTE_COMMAND) flow/common/check_placed.tcl > $(SLICE_LOGS)/3_3_checks.log 2>&1 \
	  || (grep "check:" $(SLICE_LOGS)/3_3_checks.log; exit 1)
	mv $@.tmp $@

# The same checks on the legalized placement
$(SLICE_REPORTS)/3_5_checks.rpt: $(SLICE_RESULTS)/3_5_place_dp.odb $(SLICE_CHECK_INPUTS)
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

# Wires from every port to its first or last cell, on the DEF of detailed placement
SLICE_PORT_DEF ?= $(SLICE_RESULTS)/3_5_place_dp.def
slice-port-check:
	$(OPEN_LAYOUT_PYTHON) flow/check_port_wires.py --def $(SLICE_PORT_DEF) --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --lef $(PLATFORM_DIR)/lef/$(SLICE_SRAM).lef \
	  --report $(SLICE_REPORTS)/port_wires.rpt

# The same check on the routed slice's DEF, for the utilization at sign-off
slice-check-routed: $(BUILD)/dmu_slice/final/dmu_slice.lef
	$(OPEN_LAYOUT_PYTHON) flow/check_floorplan.py --config flow/slice/config.mk \
	  --def $(SLICE_FINAL)/dmu_slice.def --report $(SLICE_REPORTS)/floorplan_check_routed.rpt --frozen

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
	  $(OPEN_LAYOUT_COMMAND) -gui flow/common/picture.tcl

# Clock tree, routing and fill, each stage from the database of the one before
$(eval $(call slice_stage,4_1_cts,3_place))
$(eval $(call slice_stage,5_1_grt,4_cts))
$(eval $(call slice_stage,5_2_route,5_1_grt))
$(eval $(call slice_stage,5_3_fillcell,5_2_route))

$(SLICE_RESULTS)/4_cts.odb: $(SLICE_RESULTS)/4_1_cts.odb
	$(ORFS_SLICE) do-4_cts

# Routed ECO: repair what the extracted wires show, route the touched nets again and refill
SLICE_FILL_CELLS := $(shell sed -n 's/^export FILL_CELLS = //p' flow/slice/config.mk)

include flow/slice/settings_eco.mk
SLICE_ECO_INPUTS := $(call content,slice_eco,flow/slice/eco.tcl flow/slice/settings_eco.mk flow/top/spef_scale.py)

$(SLICE_RESULTS)/5_4_eco.odb: $(SLICE_RESULTS)/5_3_fillcell.odb $(SLICE_ECO_INPUTS)
	ECO_IN=$< ECO_OUT=$@ ECO_SDC=$(SLICE_RESULTS)/5_1_grt.sdc ECO_SLOW_LIBS='$(SLICE_SLOW_LIBS)' \
	  ECO_FAST_LIBS='$(SLICE_FAST_LIBS)' ECO_RULES=$(SLICE_RULES) ECO_HOLD_MARGIN=$(SLICE_ECO_HOLD_MARGIN) \
	  ECO_SETUP_MARGIN=$(SLICE_ECO_SETUP_MARGIN) ECO_SPEF_SCALE=flow/top/spef_scale.py \
	  ECO_CAP_FACTOR_SLOW=$(SLICE_CAP_FACTOR_SLOW) ECO_CAP_FACTOR_FAST=$(SLICE_CAP_FACTOR_FAST) \
	  FILL_CELLS='$(SLICE_FILL_CELLS)' $(PLACE_ROUTE_COMMAND) flow/slice/eco.tcl > $(SLICE_LOGS)/5_4_eco.log 2>&1 \
	  || (tail -20 $(SLICE_LOGS)/5_4_eco.log; exit 1)
	@grep "^eco:" $(SLICE_LOGS)/5_4_eco.log

$(SLICE_RESULTS)/5_route.odb: $(SLICE_RESULTS)/5_4_eco.odb
	cp $< $@
	cp $(SLICE_RESULTS)/5_1_grt.sdc $(SLICE_RESULTS)/5_route.sdc

slice-cts: $(SLICE_RESULTS)/4_cts.odb
slice-global-route: $(SLICE_RESULTS)/5_1_grt.odb
slice-route: $(SLICE_RESULTS)/5_route.odb

# Final database, netlist, DEF and parasitics, then the merged GDS
$(SLICE_RESULTS)/6_1_fill.odb: $(SLICE_RESULTS)/5_route.odb
	$(ORFS_SLICE) do-6_1_fill do-6_1_fill.sdc

$(SLICE_RESULTS)/6_final.odb: $(SLICE_RESULTS)/6_1_fill.odb
	$(ORFS_SLICE) do-6_final.sdc do-6_report

$(SLICE_RESULTS)/6_final.gds: $(SLICE_RESULTS)/6_final.odb
	$(ORFS_SLICE) do-gds

slice-finish: $(SLICE_RESULTS)/6_final.gds

# Views for the top: routed DEF, merged GDS, abstract, timing views at each corner, netlist
# Each timing view is written in a session of its own, since with several corners loaded the fast
# view takes the slow delays, and from wires at the corner's capacitance. Their constraints leave
# out the driving cell, which names the slow library and would count into every arc.
SLICE_FINAL := $(BUILD)/dmu_slice/final
SLICE_FINAL_DB := $(SLICE_RESULTS)/6_final.odb

SLICE_VIEWS_INPUTS := $(call content,slice_views,$(SLICE_SDC) flow/common/abstract.tcl flow/top/spef_scale.py)
SLICE_GDS_INPUTS := $(call content,slice_gds,flow/common/gds_pins.py)

$(SLICE_FINAL)/dmu_slice.lef: $(SLICE_FINAL_DB) $(SLICE_VIEWS_INPUTS)
	@mkdir -p $(SLICE_FINAL)
	grep -v set_driving_cell $(SLICE_SDC) > $(SLICE_FINAL)/views.sdc
	for corner in slow fast typ; do \
	  libs='$(SLICE_SLOW_LIBS)'; [ $$corner = fast ] && libs='$(SLICE_FAST_LIBS)'; [ $$corner = typ ] && libs='$(SLICE_TYP_LIBS)'; \
	  scale=1.0; [ $$corner = slow ] && scale=1.12; [ $$corner = fast ] && scale=0.88; \
	  ABSTRACT_DB=$(SLICE_FINAL_DB) ABSTRACT_SDC=$(SLICE_FINAL)/views.sdc ABSTRACT_LIBS="$$libs" \
	    ABSTRACT_CORNER=$$corner ABSTRACT_OUT=$(SLICE_FINAL) ABSTRACT_RULES=$(SLICE_RULES) \
	    ABSTRACT_CAP_SCALE=$$scale ABSTRACT_SCALE_SCRIPT=flow/top/spef_scale.py \
	    $(PLACE_ROUTE_COMMAND) flow/common/abstract.tcl \
	    > $(SLICE_LOGS)/views_$$corner.log 2>&1 || { tail -20 $(SLICE_LOGS)/views_$$corner.log; exit 1; }; \
	done

$(SLICE_FINAL)/dmu_slice.gds: $(SLICE_RESULTS)/6_final.gds $(SLICE_GDS_INPUTS)
	@mkdir -p $(SLICE_FINAL)
	python3 flow/common/gds_pins.py $< --out $@

$(SLICE_FINAL)/dmu_slice.png: $(SLICE_FINAL)/dmu_slice.lef
	PICTURE_DEF=$(SLICE_FINAL)/dmu_slice.def PICTURE_PNG=$@ PICTURE_WIRES=1 PICTURE_PIXELS=1200 \
	  $(OPEN_LAYOUT_COMMAND) -gui flow/common/picture.tcl > $(SLICE_LOGS)/picture_final.log 2>&1 \
	  || (tail -20 $(SLICE_LOGS)/picture_final.log; exit 1)

slice-views: $(SLICE_FINAL)/dmu_slice.lef $(SLICE_FINAL)/dmu_slice.gds $(SLICE_FINAL)/dmu_slice.png
	@ls $(SLICE_FINAL)

# Checks of the routed slice at each corner: each SRAM clocked no later than its read-capture
# registers, and the four cycles of the read met by bank
SLICE_ROUTED_INPUTS := $(call content,slice_routed,flow/slice/check_routed.tcl $(SLICE_SDC))

$(SLICE_REPORTS)/routed_%.rpt: $(SLICE_FINAL_DB) $(SLICE_ROUTED_INPUTS)
	CHECK_LIBS='$(if $(filter fast,$*),$(SLICE_FAST_LIBS),$(SLICE_SLOW_LIBS))' CHECK_DB=$(SLICE_FINAL_DB) \
	  CHECK_CORNER=$* CHECK_SDC=$(SLICE_SDC) CHECK_RULES=$(SLICE_RULES) CHECK_SRAM=$(SLICE_SRAM) \
	  CHECK_REPORT=$@.tmp $(PLACE_ROUTE_COMMAND) flow/slice/check_routed.tcl > $(SLICE_LOGS)/routed_$*.log 2>&1 \
	  || (grep "routed:" $(SLICE_LOGS)/routed_$*.log; exit 1)
	mv $@.tmp $@

slice-routed-check: $(SLICE_REPORTS)/routed_slow.rpt $(SLICE_REPORTS)/routed_fast.rpt
	@cat $^

# The same read pipeline on the placed slice with its tree, before routing
$(SLICE_REPORTS)/placed_%.rpt: $(SLICE_RESULTS)/4_cts.odb $(SLICE_ROUTED_INPUTS)
	CHECK_LIBS='$(if $(filter fast,$*),$(SLICE_FAST_LIBS),$(SLICE_SLOW_LIBS))' CHECK_DB=$< CHECK_PLACED=1 \
	  CHECK_CORNER=$* CHECK_SDC=$(SLICE_SDC) CHECK_RC=$(PLATFORM_DIR)/setRC.tcl CHECK_SRAM=$(SLICE_SRAM) \
	  CHECK_REPORT=$@.tmp $(PLACE_ROUTE_COMMAND) flow/slice/check_routed.tcl > $(SLICE_LOGS)/placed_$*.log 2>&1 \
	  || (grep "routed:" $(SLICE_LOGS)/placed_$*.log; exit 1)
	mv $@.tmp $@

slice-placed-check: $(SLICE_REPORTS)/placed_slow.rpt $(SLICE_REPORTS)/placed_fast.rpt
	@cat $^

# Sign-off power sources: the crossings of the top's TopMetal2 straps with the slice's own straps
slice-sources: $(SLICE_FINAL)/dmu_slice.lef
	python3 flow/slice/power_sources.py write --def $(SLICE_FINAL)/dmu_slice.def --config signoff/dmu_slice.toml

slice-sources-check: $(SLICE_FINAL)/dmu_slice.lef
	python3 flow/slice/power_sources.py check --def $(SLICE_FINAL)/dmu_slice.def --config signoff/dmu_slice.toml

# Sign-off of the slice at each grade, the whole run; the top's configurations name these folders
SLICE_SIGNOFF ?= $(BUILD)/signoff/slice_full
SLICE_SIGNOFF_F160 ?= $(BUILD)/signoff/slice_f160
# The two grades' runs go side by side, the 160 MHz one's output printed when both have ended.
slice-signoff: slice-views slice-routed-check slice-sources-check grade-files-check
	@mkdir -p $(dir $(SLICE_SIGNOFF_F160))
	( $(SIGNOFF) run signoff/dmu_slice_f160.toml -j $(SIGNOFF_CORES) --out $(SLICE_SIGNOFF_F160) \
	    > $(SLICE_SIGNOFF_F160).log 2>&1; echo $$? > $(SLICE_SIGNOFF_F160).status ) & \
	$(SIGNOFF) run signoff/dmu_slice.toml -j $(SIGNOFF_CORES) --out $(SLICE_SIGNOFF); status=$$?; wait; \
	cat $(SLICE_SIGNOFF_F160).log; test $$status -eq 0 && test "$$(cat $(SLICE_SIGNOFF_F160).status)" = 0

slice-clean:
	rm -rf $(SLICE_WORK)/results $(SLICE_WORK)/logs $(SLICE_WORK)/reports $(SLICE_WORK)/objects

# ---------------------------------------------------------------------------------------------
# Top level

-include flow/top/top.mk

# Project checks and continuous integration
-include tests/tests.mk
-include ci.mk
-include eco.mk
-include signoff.mk
-include flow/handoff/handoff.mk
