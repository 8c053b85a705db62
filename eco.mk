# Metal-only ECO on the main flow's routed top
#
# Release 2.1 was made with these steps on release 2.0's routed top (commit 5f30808 builds it): the
# patches of eco/series held its RTL and bench changes, the top's spare cells took the new logic, and
# only wires and vias changed. The main line has taken those patches into its sources, so eco/series
# is empty; the steps stay for a later metal-only ECO on the main flow's routed top.
# Release 1.1's functional ECO, which copied cones of new cells into release 1.0's databases, was made with flow/eco/cone_patch.py, patch.tcl and repair.tcl
# (commit 9338eaa holds its make steps); they stay for an ECO that needs new cells.

.PHONY: eco-tree eco-synth eco-top-synth
# ---------------------------------------------------------------------------------------------
# Patched copy of the tree
# The frozen sources stay as they are; the copy holds them with every patch of eco/series applied,
# in order. It is rebuilt whenever a source or a patch changes.

ECO := $(BUILD)/eco
ECO_TREE := $(ECO)/tree
ECO_SERIES := $(addprefix eco/,$(shell cat eco/series 2>/dev/null))
ECO_TREE_SOURCES := $(sort $(wildcard rtl/* tb/*.sv model/*.py tests/cases/*/* designs/*.json))
ECO_TREE_INPUTS := $(call content,eco_tree,eco/series $(ECO_SERIES) $(ECO_TREE_SOURCES) flow/eco/design_json.py)

eco-tree: $(ECO_TREE)/applied

$(ECO_TREE)/applied: $(ECO_TREE_INPUTS)
	rm -rf $(ECO_TREE)
	@mkdir -p $(ECO_TREE)/tests
	cp -r rtl tb model designs $(ECO_TREE)/
	cp -r tests/cases $(ECO_TREE)/tests/
	for patch in $(ECO_SERIES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 -d $(ECO_TREE) --forward --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	for level in dmu_slice dmu_top; do \
	  python3 flow/eco/design_json.py $(ECO_TREE)/designs/$$level.json --tree $(ECO_TREE) --out $(ECO)/designs/$$level.json || exit 1; \
	done
	cp $(ECO_TREE_INPUTS) $@

# ---------------------------------------------------------------------------------------------
# Synthesis of the patched RTL, with the main flow's script and settings, for the equivalence checks

ECO_TOP_SYNTH := $(ECO)/dmu_top/synth
ECO_TOP_NETLIST := $(ECO_TOP_SYNTH)/dmu_top.v

eco-top-synth: $(ECO_TOP_NETLIST)
eco-synth: eco-top-synth

# The top is synthesized against the slice's views, as its own netlist was
ECO_TOP_SYNTH_INPUTS := $(call content,eco_top_synth,$(ECO_TREE)/applied $(TOP_SDC) tools/synth.tcl $(SLICE_VIEW_FILES))

$(ECO_TOP_SYNTH)/files.f: $(ECO_TOP_SYNTH_INPUTS)
	@mkdir -p $(ECO_TOP_SYNTH)
	for list in rtl/top.f rtl/slice.f; do grep -v -e '^[[:space:]]*$$' -e '^[[:space:]]*#' -e '^[[:space:]]*//' $(ECO_TREE)/$$list \
	  | sed "s|^[[:space:]]*|$(ECO_TREE)/$$(dirname $$list)/|"; done | awk '!seen[$$0]++' > $@

$(ECO_TOP_NETLIST): $(ECO_TOP_SYNTH)/files.f
	SYNTH_TOP=dmu_top SYNTH_RESETS='rst_n presetn' SYNTH_FILELIST=$(ECO_TOP_SYNTH)/files.f SYNTH_SDC=$(TOP_SDC) \
	  SYNTH_OUT=$(ECO_TOP_SYNTH) SYNTH_BLACKBOXES=dmu_slice SYNTH_EXTRA_LIBS=$(TOP_SLICE_VIEWS)/dmu_slice_slow.lib \
	  SYNTH_EXTRA_LEFS=$(TOP_SLICE_VIEWS)/dmu_slice.lef SYNTH_THREADS=$(THREADS) \
	  $(SYNTH_COMMAND) > $(ECO_TOP_SYNTH)/synth.log 2>&1 \
	  || (tail -20 $(ECO_TOP_SYNTH)/synth.log; exit 1)
	@grep -h "FLOW-040" $(ECO_TOP_SYNTH)/synth.log

# ---------------------------------------------------------------------------------------------
# The change on release 2.0's routed top
# spare_map.py finds the layout's nets that already decode the held address, writes the change on
# them and maps it onto the spare kinds; spare_pick.py chooses each gate's spare by distance; stage
# 7_1 joins the spares and routes the touched nets. The result goes through the main flow's final
# steps as its 6_1_fill database.

include tools/eco.mk
include flow/eco/settings.mk

ECO_TOP_WORK := $(abspath $(ECO)/dmu_top)
ECO_TOP_RESULTS := $(ECO_TOP_WORK)/results/ihp-sg13g2/dmu_top/base
ECO_TOP_REPORTS := $(ECO_TOP_WORK)/reports/ihp-sg13g2/dmu_top/base
ECO_TOP_LOGS := $(ECO_TOP_WORK)/logs/ihp-sg13g2/dmu_top/base
ECO_TOP_START := $(TOP_RESULTS)/6_final.odb
ECO_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

ECO_MAP_INPUTS := $(call content,eco_map,$(ECO_TREE)/applied $(TOP_FINAL)/dmu_top.v flow/eco/spare_map.py \
  flow/eco/settings.mk tools/spare_map.tcl tests/netlist.py)
ECO_PICK_INPUTS := $(call content,eco_pick,$(ECO_TOP_REPORTS)/spare_map.json $(TOP_FINAL)/dmu_top.def flow/eco/spare_pick.py)
ECO_SPARE_INPUTS := $(call content,eco_spare,$(ECO_TOP_REPORTS)/spare_commands.tcl flow/eco/spare_eco.tcl flow/top/fastroute.tcl)

$(ECO_TOP_REPORTS)/spare_map.json: $(ECO_MAP_INPUTS)
	@mkdir -p $(ECO_TOP_REPORTS)
	python3 flow/eco/spare_map.py --netlist $(TOP_FINAL)/dmu_top.v --liberty $(ECO_LIBERTY) --old-rtl rtl \
	  --new-rtl $(ECO_TREE)/rtl --address $(ECO_ADDRESS) --error-pin '$(ECO_ERROR_PIN)' --ready-pin '$(ECO_READY_PIN)' \
	  --id-pins $(ECO_ID_PINS) --map '$(SPARE_MAP_COMMAND)' --work $(ECO_TOP_REPORTS)/spare_map --out $@

$(ECO_TOP_REPORTS)/spare_commands.tcl: $(ECO_PICK_INPUTS)
	python3 flow/eco/spare_pick.py --map $(ECO_TOP_REPORTS)/spare_map.json --netlist $(TOP_FINAL)/dmu_top.v \
	  --def $(TOP_FINAL)/dmu_top.def --timed $(foreach pin,$(ECO_ID_PINS),$(lastword $(subst :, ,$(pin)))) \
	  --commands $@ --record $(ECO_TOP_REPORTS)/spares_used.tsv

$(ECO_TOP_RESULTS)/7_1_spares.odb: $(ECO_TOP_START) $(ECO_SPARE_INPUTS)
	@mkdir -p $(ECO_TOP_RESULTS) $(ECO_TOP_LOGS)
	ECO_START=$(ECO_TOP_START) ECO_COMMANDS=$(ECO_TOP_REPORTS)/spare_commands.tcl ECO_RESULT=$@ \
	  ECO_REPORTS=$(ECO_TOP_REPORTS) FASTROUTE_TCL=flow/top/fastroute.tcl MIN_ROUTING_LAYER=Metal2 \
	  MAX_ROUTING_LAYER=TopMetal1 $(PLACE_ROUTE_COMMAND) flow/eco/spare_eco.tcl \
	  > $(ECO_TOP_LOGS)/7_1_spares.log 2>&1 || (tail -20 $(ECO_TOP_LOGS)/7_1_spares.log; exit 1)
	@grep "^eco:" $(ECO_TOP_LOGS)/7_1_spares.log

# The main flow's final steps take the ECO'd database as their fill stage, with release 2.0's
# constraints of those steps
$(ECO_TOP_RESULTS)/6_1_fill.odb: $(ECO_TOP_RESULTS)/7_1_spares.odb
	cp $< $@
	cp $(TOP_RESULTS)/5_route.sdc $(ECO_TOP_RESULTS)/5_route.sdc
	cp $(TOP_RESULTS)/6_1_fill.sdc $(ECO_TOP_RESULTS)/6_1_fill.sdc

ORFS_ECO_TOP = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/top/config.mk) WORK_HOME=$(ECO_TOP_WORK) NUM_CORES=$(THREADS) \
  OPENROAD_EXE=$(PLACE_ROUTE) SYNTH_NETLIST_FILES=$(abspath $(ECO_TOP_NETLIST)) \
  SDC_FILE=$(abspath $(TOP_SDC)) SLICE_VIEWS=$(abspath $(TOP_SLICE_VIEWS)) CTS_EXTRA_ARGS='$(TOP_CTS_EXTRA_ARGS)'

$(ECO_TOP_RESULTS)/6_final.odb: $(ECO_TOP_RESULTS)/6_1_fill.odb $(ECO_TOP_NETLIST)
	$(ORFS_ECO_TOP) do-6_final.sdc do-6_report

$(ECO_TOP_RESULTS)/6_final.gds: $(ECO_TOP_RESULTS)/6_final.odb $(TOP_SLICE_GDS_INPUT)
	$(ORFS_ECO_TOP) do-gds

ECO_TOP_FINAL := $(ECO)/dmu_top/final

$(ECO_TOP_FINAL)/dmu_top.gds: $(ECO_TOP_RESULTS)/6_final.gds
	@mkdir -p $(ECO_TOP_FINAL)
	cp $(ECO_TOP_RESULTS)/6_final.def $(ECO_TOP_FINAL)/dmu_top.def
	cp $(ECO_TOP_RESULTS)/6_final.v $(ECO_TOP_FINAL)/dmu_top.v
	python3 flow/common/gds_rewrite.py $< --out $@

.PHONY: eco-top eco
eco-top: $(ECO_TOP_FINAL)/dmu_top.gds
eco: eco-top

# ---------------------------------------------------------------------------------------------
# Timing before and after the ECO, each mode and corner a session, with the slack into the error
# register and the ID bit's read-data register

ECO_TIMING_INPUTS := $(call content,eco_timing,flow/eco/timing.tcl flow/top/routed_timing.tcl flow/top/spef_scale.py)

$(ECO_TOP_RESULTS)/0_start.odb: $(ECO_TOP_START)
	@mkdir -p $(@D)
	cp $< $@

# $(call eco_timing,MODE,CORNER,LIBS,SDC), for a report named STAGE_MODE_CORNER.rpt
define eco_timing
	@mkdir -p $(ECO_TOP_RESULTS)/$*_parasitics
	ROUTED_CORNER=$(2) ROUTED_MODE=$(1) ROUTED_LIBS='$(3)' ROUTED_DB=$< ROUTED_SDC=$(4) \
	  ROUTED_CAP_FACTOR=$(TOP_CAP_FACTOR_$(2)) ROUTED_RULES=$(TOP_RULES) ROUTED_OUT=$(ECO_TOP_RESULTS)/$*_parasitics \
	  TIMING_FOCUS='$(ECO_FOCUS)' $(PLACE_ROUTE_COMMAND) flow/eco/timing.tcl > $@.log 2>&1 || (tail -20 $@.log; exit 1)
	mv $@.log $@
	@grep -h "^routed:\|^focus:" $@
endef

$(ECO_TOP_REPORTS)/%_func_slow.rpt: $(ECO_TOP_RESULTS)/%.odb $(ECO_TIMING_INPUTS)
	$(call eco_timing,func,slow,$(TOP_SLOW_LIBS),$(TOP_SDC))
$(ECO_TOP_REPORTS)/%_func_fast.rpt: $(ECO_TOP_RESULTS)/%.odb $(ECO_TOP_REPORTS)/%_func_slow.rpt
	$(call eco_timing,func,fast,$(TOP_FAST_LIBS),$(TOP_SDC))
$(ECO_TOP_REPORTS)/%_shift_slow.rpt: $(ECO_TOP_RESULTS)/%.odb $(ECO_TOP_REPORTS)/%_func_slow.rpt
	$(call eco_timing,shift,slow,$(TOP_SLOW_LIBS),$(TOP_SHIFT_SDC))
$(ECO_TOP_REPORTS)/%_shift_fast.rpt: $(ECO_TOP_RESULTS)/%.odb $(ECO_TOP_REPORTS)/%_func_slow.rpt
	$(call eco_timing,shift,fast,$(TOP_FAST_LIBS),$(TOP_SHIFT_SDC))

ECO_TOP_TIMING := $(foreach stage,0_start 6_final,$(foreach mode,func shift,\
  $(foreach corner,slow fast,$(ECO_TOP_REPORTS)/$(stage)_$(mode)_$(corner).rpt)))
.SECONDARY: $(ECO_TOP_TIMING)

.PHONY: eco-timing
eco-timing: $(ECO_TOP_TIMING)
	@for file in $^; do grep -H "^routed:\|^focus:" $$file | sed 's|.*/||'; done

# ---------------------------------------------------------------------------------------------
# Cross-check of the benches: the 2.0 bench on the 2.1 design must fail at ID reads and at the
# unlisted words that it reads in its APB reset run, and the 2.1 bench on the 2.0 design must fail.
# Each design is a file list, of the RTL by default; a list of netlists takes its place, with the
# kit's models added as for the RTL.

.PHONY: eco-crosscheck

ECO_VERIF := $(ECO)/verif
ECO_CROSS_OLD ?= $(ECO_VERIF)/design_old.f
ECO_CROSS_NEW ?= $(ECO_VERIF)/design_new.f
ECO_CROSS_TIMEOUT ?= 1800
ECO_CROSS_JOBS ?= 1
ECO_CROSS_OUT ?= $(ECO_VERIF)/crosscheck

$(ECO_VERIF)/design_old.f: rtl/slice.f rtl/top.f
	@mkdir -p $(@D)
	for list in rtl/slice.f rtl/top.f; do grep -v -e '^[[:space:]]*$$' -e '^[[:space:]]*#' -e '^[[:space:]]*//' $$list \
	  | sed "s|^[[:space:]]*|rtl/|"; done | awk '!seen[$$0]++' > $@

$(ECO_VERIF)/design_new.f: $(ECO_TREE)/applied
	@mkdir -p $(@D)
	for list in rtl/slice.f rtl/top.f; do grep -v -e '^[[:space:]]*$$' -e '^[[:space:]]*#' -e '^[[:space:]]*//' $(ECO_TREE)/$$list \
	  | sed "s|^[[:space:]]*|$(ECO_TREE)/rtl/|"; done | awk '!seen[$$0]++' > $@

eco-crosscheck: $(ECO_TREE)/applied $(ECO_VERIF)/design_old.f $(ECO_VERIF)/design_new.f
	python3 tests/eco_crosscheck.py --simulate '$(call SIMULATE,{files},dmu_tb,1) $(SIMULATE_THREADS)' --models $(NETLIST_MODELS) \
	  --old-design $(ECO_CROSS_OLD) --old-bench tb/dmu_tb.sv --old-cases tests/cases \
	  --new-design $(ECO_CROSS_NEW) --new-bench $(ECO_TREE)/tb/dmu_tb.sv --new-cases $(ECO_TREE)/tests/cases \
	  --old-runs designs/dmu_top.json --new-runs $(ECO_TREE)/designs/dmu_top.json \
	  --timeout $(ECO_CROSS_TIMEOUT) --jobs $(ECO_CROSS_JOBS) --out $(ECO_CROSS_OUT)

# ---------------------------------------------------------------------------------------------
# Sign-off of the ECO'd top, and the project's own checks on it

ECO_TOP_SIGNOFF ?= $(BUILD)/signoff/top_eco
ECO_TESTS := $(BUILD)/eco/checks

.PHONY: eco-top-signoff eco-own-checks eco-flat-timing eco-scan-top eco-reset-x-top eco-floorplan

eco-top-signoff: eco
	$(SIGNOFF) run signoff/dmu_top_eco.toml -j $(SIGNOFF_CORES) --out $(ECO_TOP_SIGNOFF)

# Routed netlist of the ECO'd top, for the scan and reset checks
$(ECO_TESTS)/dmu_top.v: $(ECO_TOP_RESULTS)/6_final.odb $(NETLIST_INPUTS)
	@mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$@ $(PLACE_ROUTE_COMMAND) tests/write_netlist.tcl > $@.log 2>&1 || (tail -5 $@.log; exit 1)

eco-scan-top: $(ECO_TESTS)/dmu_top.v $(SLICE_CHECK_NETLIST)
	$(call scan_check,$<,dmu_top,$(SCAN_TOP_CHAINS),--macro $(SLICE_CHECK_NETLIST),../eco/checks/scan_top)

eco-reset-x-top: $(ECO_TESTS)/dmu_top.v $(SLICE_CHECK_NETLIST)
	@mkdir -p $(TESTS_BUILD)/reset_x
	$(call reset_check,$^,reset_x_top_tb)

# Floorplan targets of the ECO'd top, on its routed DEF
eco-floorplan: eco
	python3 flow/check_top_floorplan.py --def $(ECO_TOP_FINAL)/dmu_top.def --lef $(TOP_SLICE_VIEWS)/dmu_slice.lef \
	  --report $(ECO_TOP_REPORTS)/top_floorplan_check.rpt

# Flat timing of the ECO'd top with release 2.0's four slices, from the sign-off runs
ECO_FLAT_DIR := $(BUILD)/eco/flat_timing

eco-flat-timing:
	@mkdir -p $(ECO_FLAT_DIR)
	FLAT_OUT=$(ECO_FLAT_DIR) FLAT_RUN="$(PLACE_ROUTE_COMMAND)" \
	  FLAT_NETLIST=$(ECO_TOP_SIGNOFF)/layout/final.v FLAT_BLOCK_NETLIST=$(TOP_SLICE_VIEWS)/dmu_slice.v \
	  FLAT_SPEF_SLOW=$(ECO_TOP_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	  FLAT_SPEF_FAST=$(ECO_TOP_SIGNOFF)/parasitics/fast_1p32V_m40C.spef \
	  FLAT_BLOCK_SPEF_SLOW=$(FLAT_SLICE_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	  FLAT_BLOCK_SPEF_FAST=$(FLAT_SLICE_SIGNOFF)/parasitics/fast_1p32V_m40C.spef \
	  $(PLACE_ROUTE_COMMAND) flow/flat_timing.tcl > $(ECO_FLAT_DIR)/flat_timing.log 2>&1 \
	  || (tail -30 $(ECO_FLAT_DIR)/flat_timing.log; exit 1)
	@cat $(ECO_FLAT_DIR)/flat_timing.rpt

# The spares used, each with its function, place and routed wire, for the run record (a generated
# file, committed)
.PHONY: eco-spares-table
eco-spares-table: eco
	python3 flow/eco/spares_table.py --used $(ECO_TOP_REPORTS)/spares_used.tsv --nets $(ECO_TOP_REPORTS)/spare_nets.tsv \
	  --commands $(ECO_TOP_REPORTS)/spare_commands.tcl --out runs/eco_spares_release_2_1.rst

eco-own-checks:
	$(MAKE) eco-flat-timing
	$(MAKE) eco-scan-top eco-reset-x-top eco-floorplan

# The ECO's region of the top, 1.1 mm of the spine over slices 0 and 1, with the spares that the ECO
# used marked (a generated file, committed under doc/images)
.PHONY: eco-picture
eco-picture: eco
	tail -n +2 $(ECO_TOP_REPORTS)/spares_used.tsv | cut -f1 > $(ECO_TOP_REPORTS)/marked.txt
	python3 flow/common/gds_picture.py $(ECO_TOP_FINAL)/dmu_top.gds --def $(ECO_TOP_FINAL)/dmu_top.def \
	  --def $(TOP_SLICE_VIEWS)/dmu_slice.def --mark $(ECO_TOP_REPORTS)/marked.txt --gates --sram $(SLICE_SRAM) \
	  --width 1600 --threads $(THREADS) --window 1950 560 3050 707 --out doc/images/dmu_top_eco_spares.png

# ---------------------------------------------------------------------------------------------
# The same cross-check on the routed netlists of both releases, each top with the slice's netlist

.PHONY: eco-crosscheck-netlists
$(ECO_VERIF)/netlists_old.f: $(TOP_FINAL)/dmu_top.gds $(SLICE_FINAL)/dmu_slice.lef
	@mkdir -p $(@D)
	printf '%s\n' $(TOP_FINAL)/dmu_top.v $(SLICE_FINAL)/dmu_slice.v > $@

$(ECO_VERIF)/netlists_new.f: $(ECO_TOP_FINAL)/dmu_top.gds $(SLICE_FINAL)/dmu_slice.lef
	@mkdir -p $(@D)
	printf '%s\n' $(ECO_TOP_FINAL)/dmu_top.v $(SLICE_FINAL)/dmu_slice.v > $@

eco-crosscheck-netlists: $(ECO_VERIF)/netlists_old.f $(ECO_VERIF)/netlists_new.f
	$(MAKE) eco-crosscheck ECO_CROSS_OLD=$(ECO_VERIF)/netlists_old.f ECO_CROSS_NEW=$(ECO_VERIF)/netlists_new.f \
	  ECO_CROSS_OUT=$(ECO_VERIF)/crosscheck_netlists

# The flat run's tables by slice and bank for the run record and the integration notes (generated
# files, committed)
.PHONY: eco-flat-tables
eco-flat-tables:
	python3 flow/flat_table.py $(ECO_FLAT_DIR)/flat_timing.rpt --run "$(FLAT_RUN_NAME) (release 2.1)" \
	  --out runs/flat_timing_release_2.1.rst --worst doc/flat_worst_release_2.1.rst
