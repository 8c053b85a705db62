# Functional ECO on the main flow's routed databases
#
# Release 1.1 was made with these steps on release 1.0's databases (commit 9338eaa holds its patches
# and its sign-off configurations). Its patches are now part of the sources, so eco/series is empty;
# a later ECO on this release's routed databases lists its own patches there. The targets below that
# compare two releases' benches and the ECO's sign-off configurations are release 1.1's and are
# rewritten for such an ECO. Nothing here is part of make signoff or CI.

.PHONY: eco-tree eco-synth eco-slice-synth eco-top-synth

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
	  python3 flow/eco/design_json.py designs/$$level.json --tree $(ECO_TREE) --out $(ECO)/designs/$$level.json || exit 1; \
	done
	cp $(ECO_TREE_INPUTS) $@

# ---------------------------------------------------------------------------------------------
# Synthesis of the patched RTL, with the script and settings of release 1.0

ECO_SLICE_SYNTH := $(ECO)/dmu_slice/synth
ECO_SLICE_NETLIST := $(ECO_SLICE_SYNTH)/dmu_slice.v
ECO_TOP_SYNTH := $(ECO)/dmu_top/synth
ECO_TOP_NETLIST := $(ECO_TOP_SYNTH)/dmu_top.v

eco-slice-synth: $(ECO_SLICE_NETLIST)
eco-top-synth: $(ECO_TOP_NETLIST)
eco-synth: eco-slice-synth eco-top-synth

ECO_SLICE_SYNTH_INPUTS := $(call content,eco_slice_synth,$(ECO_TREE)/applied $(SLICE_SDC) tools/synth.tcl)

$(ECO_SLICE_NETLIST): $(ECO_SLICE_SYNTH_INPUTS)
	@mkdir -p $(ECO_SLICE_SYNTH)
	SYNTH_TOP=dmu_slice SYNTH_RESETS=rst_n SYNTH_KEEP_MODULES='dmu_*lane*' SYNTH_FILELIST=$(ECO_TREE)/rtl/slice.f \
	  SYNTH_SDC=$(SLICE_SDC) SYNTH_OUT=$(ECO_SLICE_SYNTH) SYNTH_THREADS=$(THREADS) $(SYNTH_COMMAND) \
	  > $(ECO_SLICE_SYNTH)/synth.log 2>&1 || (tail -20 $(ECO_SLICE_SYNTH)/synth.log; exit 1)
	@grep -h "FLOW-040" $(ECO_SLICE_SYNTH)/synth.log

# The top is synthesized against the views of release 1.0's slice, as its own 1.0 netlist was: its
# ports and pins are those of the ECO'd slice too.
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
# The ECO on each level's routed database
# Stage 7_1 copies the changed registers' cones from the patched netlist into release 1.0's final
# database, sweeps the dead gates, places and routes the change; 7_2 repairs the functional mode and
# 7_3 the shift mode, each in a session of its own, on wires extracted in yet another session. The
# result goes through the final steps of the 1.0 flow as its 6_1_fill database.

include tools/eco.mk
include flow/eco/settings.mk

ECO_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/$(SLICE_SRAM).lef
ECO_PATCH_INPUTS := $(call content,eco_patch,flow/eco/patch.tcl flow/eco/settings.mk)
ECO_REPAIR_INPUTS := $(call content,eco_repair,flow/eco/repair.tcl flow/eco/settings.mk tools/eco.mk)
ECO_TIMING_INPUTS := $(call content,eco_timing,flow/eco/timing.tcl flow/top/routed_timing.tcl flow/top/spef_scale.py)

# $(call eco_level,LEVEL,START_DB,NETLIST,REGISTERS,EXTRA_LEFS,SLOW_LIBS,FAST_LIBS,FUNC_SDC,SHIFT_SDC,
#   FILL_CELLS,MAX_LAYER,FOCUS)
define eco_level
ECO_$(1)_WORK := $(abspath $(ECO)/$(1))
ECO_$(1)_RESULTS := $$(ECO_$(1)_WORK)/results/ihp-sg13g2/$(1)/base
ECO_$(1)_REPORTS := $$(ECO_$(1)_WORK)/reports/ihp-sg13g2/$(1)/base
ECO_$(1)_LOGS := $$(ECO_$(1)_WORK)/logs/ihp-sg13g2/$(1)/base

$(ECO)/$(1)/cone_patch.tcl: $$(call content,eco_$(1)_netlist,$(3) flow/eco/cone_patch.py tests/netlist.py)
	python3 flow/eco/cone_patch.py --netlist $(3) --lef $(ECO_LEFS) $(5) --registers $(4) --out $$@

$$(ECO_$(1)_RESULTS)/7_1_patch.odb: $(2) $(ECO)/$(1)/cone_patch.tcl $(ECO_PATCH_INPUTS)
	@mkdir -p $$(ECO_$(1)_RESULTS) $$(ECO_$(1)_LOGS)
	ECO_LIBS='$(6)' ECO_START=$(2) ECO_PATCH=$(ECO)/$(1)/cone_patch.tcl ECO_RESULT=$$@ \
	  ECO_REPORTS=$$(ECO_$(1)_REPORTS) ECO_REACH=$(ECO_REACH) MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=$(11) \
	  FILL_CELLS='$(10)' $$(PLACE_ROUTE_COMMAND) flow/eco/patch.tcl > $$(ECO_$(1)_LOGS)/7_1_patch.log 2>&1 \
	  || (tail -20 $$(ECO_$(1)_LOGS)/7_1_patch.log; exit 1)
	@grep "^eco:" $$(ECO_$(1)_LOGS)/7_1_patch.log

# Timing of a stage, one mode and corner a session; the first one also extracts the wires
$$(ECO_$(1)_REPORTS)/%_func_slow.rpt: $$(ECO_$(1)_RESULTS)/%.odb $(ECO_TIMING_INPUTS)
	$$(call eco_timing,$(1),func,slow,$(6),$(8),$(12))
$$(ECO_$(1)_REPORTS)/%_func_fast.rpt: $$(ECO_$(1)_RESULTS)/%.odb $$(ECO_$(1)_REPORTS)/%_func_slow.rpt
	$$(call eco_timing,$(1),func,fast,$(7),$(8),$(12))
$$(ECO_$(1)_REPORTS)/%_shift_slow.rpt: $$(ECO_$(1)_RESULTS)/%.odb $$(ECO_$(1)_REPORTS)/%_func_slow.rpt
	$$(call eco_timing,$(1),shift,slow,$(6),$(9),$(12))
$$(ECO_$(1)_REPORTS)/%_shift_fast.rpt: $$(ECO_$(1)_RESULTS)/%.odb $$(ECO_$(1)_REPORTS)/%_func_slow.rpt
	$$(call eco_timing,$(1),shift,fast,$(7),$(9),$(12))

# Release 1.0's database under this level's results, for the timing before the ECO
$$(ECO_$(1)_RESULTS)/0_start.odb: $(2)
	@mkdir -p $$(@D)
	cp $$< $$@

# Repair each mode in a session of its own
$$(ECO_$(1)_RESULTS)/7_2_func.odb: $$(ECO_$(1)_RESULTS)/7_1_patch.odb $$(ECO_$(1)_REPORTS)/7_1_patch_func_fast.rpt \
  $(ECO_REPAIR_INPUTS)
	cat $$(ECO_$(1)_REPORTS)/added.txt > $$(ECO_$(1)_REPORTS)/free_func.txt
	$$(call eco_repair,$(1),func,7_1_patch,$(6),$(7),$(8),$(10),$(11))

$$(ECO_$(1)_RESULTS)/7_3_shift.odb: $$(ECO_$(1)_RESULTS)/7_2_func.odb $$(ECO_$(1)_REPORTS)/7_2_func_func_fast.rpt \
  $(ECO_REPAIR_INPUTS)
	cat $$(ECO_$(1)_REPORTS)/added.txt > $$(ECO_$(1)_REPORTS)/free_shift.txt
	test ! -f $$(ECO_$(1)_REPORTS)/repair_func.txt || \
	  awk '$$$$3 == "new" { print $$$$1 }' $$(ECO_$(1)_REPORTS)/repair_func.txt >> $$(ECO_$(1)_REPORTS)/free_shift.txt
	$$(call eco_repair,$(1),shift,7_2_func,$(6),$(7),$(9),$(10),$(11))

# The 1.0 flow's final steps take the repaired database as their fill stage
# with release 1.0's constraints of those steps
$$(ECO_$(1)_RESULTS)/6_1_fill.odb: $$(ECO_$(1)_RESULTS)/7_3_shift.odb
	cp $$< $$@
	cp $(dir $(2))5_route.sdc $$(ECO_$(1)_RESULTS)/5_route.sdc
	cp $(dir $(2))5_route.sdc $$(ECO_$(1)_RESULTS)/6_1_fill.sdc

ECO_$(1)_TIMING := $$(foreach stage,0_start 6_final,$$(foreach mode,func shift,\
  $$(foreach corner,slow fast,$$(ECO_$(1)_REPORTS)/$$(stage)_$$(mode)_$$(corner).rpt)))
.SECONDARY: $$(foreach stage,0_start 7_1_patch 7_2_func 7_3_shift 6_final,$$(foreach mode,func shift,\
  $$(foreach corner,slow fast,$$(ECO_$(1)_REPORTS)/$$(stage)_$$(mode)_$$(corner).rpt)))
endef

# $(call eco_timing,LEVEL,MODE,CORNER,LIBS,SDC,FOCUS), for a report named STAGE_MODE_CORNER.rpt
define eco_timing
	@mkdir -p $(ECO_$(1)_RESULTS)/$*_parasitics
	ROUTED_CORNER=$(3) ROUTED_MODE=$(2) ROUTED_LIBS='$(4)' ROUTED_DB=$< ROUTED_SDC=$(5) \
	  ROUTED_CAP_FACTOR=$(TOP_CAP_FACTOR_$(3)) ROUTED_RULES=$(TOP_RULES) ROUTED_OUT=$(ECO_$(1)_RESULTS)/$*_parasitics \
	  TIMING_FOCUS='$(6)' $(PLACE_ROUTE_COMMAND) flow/eco/timing.tcl > $@.log 2>&1 || (tail -20 $@.log; exit 1)
	mv $@.log $@
	@grep -h "^routed:\|^focus:" $@
endef

# $(call eco_repair,LEVEL,MODE,IN_STAGE,SLOW_LIBS,FAST_LIBS,SDC,FILL_CELLS,MAX_LAYER)
define eco_repair
	ECO_MODE=$(2) ECO_SLOW_LIBS='$(4)' ECO_FAST_LIBS='$(5)' ECO_IN=$(ECO_$(1)_RESULTS)/$(3).odb \
	  ECO_SPEF_SLOW=$(ECO_$(1)_RESULTS)/$(3)_parasitics/slow.spef ECO_SPEF_FAST=$(ECO_$(1)_RESULTS)/$(3)_parasitics/fast.spef \
	  ECO_SDC=$(6) ECO_SETUP_MARGIN=$(ECO_$(1)_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  ECO_SETUP_MOVES='$(ECO_SETUP_MOVES)' ECO_ADDED=$(ECO_$(1)_REPORTS)/free_$(2).txt \
	  ECO_OPT_CONFIG='$(ECO_$(1)_OPT_CONFIG)' ECO_MAX_TRANSITION=$(ECO_$(1)_MAX_TRANSITION) \
	  ECO_SETUP_ARGS='$(ECO_SETUP_ARGS)' ECO_HOLD_ARGS='$(ECO_HOLD_ARGS)' ECO_DESIGN_MARGIN=$(ECO_$(1)_DESIGN_MARGIN) \
	  ECO_RESULT=$@ ECO_REPORTS=$(ECO_$(1)_REPORTS) MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=$(8) FILL_CELLS='$(7)' \
	  $(PLACE_ROUTE_COMMAND) flow/eco/repair.tcl > $(ECO_$(1)_LOGS)/$(notdir $(basename $@)).log 2>&1 \
	  || (tail -20 $(ECO_$(1)_LOGS)/$(notdir $(basename $@)).log; exit 1)
	@grep "^repair:" $(ECO_$(1)_LOGS)/$(notdir $(basename $@)).log
endef

ECO_SLICE_FOCUS := u_code_out.code_data*/D
$(eval $(call eco_level,dmu_slice,$(SLICE_FINAL_DB),$(ECO_SLICE_NETLIST),$(ECO_SLICE_REGISTERS),,$(SLICE_SLOW_LIBS),$(SLICE_FAST_LIBS),$(SLICE_SDC),constraints/dmu_slice_shift.sdc,$(SLICE_FILL_CELLS),Metal5,$(ECO_SLICE_FOCUS)))

# Final database, netlist, DEF and parasitics of the ECO'd slice, then its merged GDS and its views
# for the top, made as the 1.0 flow makes them
ORFS_ECO_SLICE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/slice/config.mk) WORK_HOME=$(ECO_dmu_slice_WORK) NUM_CORES=$(THREADS) \
  OPENROAD_EXE=$(PLACE_ROUTE) SYNTH_NETLIST_FILES=$(abspath $(ECO_SLICE_NETLIST)) CTS_ARGS='$(SLICE_CTS_ARGS)'

$(ECO_dmu_slice_RESULTS)/6_final.odb: $(ECO_dmu_slice_RESULTS)/6_1_fill.odb
	$(ORFS_ECO_SLICE) do-6_final.sdc do-6_report

$(ECO_dmu_slice_RESULTS)/6_final.gds: $(ECO_dmu_slice_RESULTS)/6_final.odb
	$(ORFS_ECO_SLICE) do-gds

ECO_SLICE_FINAL := $(ECO)/dmu_slice/final
ECO_SLICE_FINAL_DB := $(ECO_dmu_slice_RESULTS)/6_final.odb

$(ECO_SLICE_FINAL)/dmu_slice.lef: $(ECO_SLICE_FINAL_DB) $(SLICE_VIEWS_INPUTS)
	@mkdir -p $(ECO_SLICE_FINAL)
	grep -v set_driving_cell $(SLICE_SDC) > $(ECO_SLICE_FINAL)/views.sdc
	for corner in slow fast typ; do \
	  libs='$(SLICE_SLOW_LIBS)'; [ $$corner = fast ] && libs='$(SLICE_FAST_LIBS)'; [ $$corner = typ ] && libs='$(SLICE_TYP_LIBS)'; \
	  scale=1.0; [ $$corner = slow ] && scale=1.12; [ $$corner = fast ] && scale=0.88; \
	  ABSTRACT_DB=$(ECO_SLICE_FINAL_DB) ABSTRACT_SDC=$(ECO_SLICE_FINAL)/views.sdc ABSTRACT_LIBS="$$libs" \
	    ABSTRACT_CORNER=$$corner ABSTRACT_OUT=$(ECO_SLICE_FINAL) ABSTRACT_RULES=$(SLICE_RULES) \
	    ABSTRACT_CAP_SCALE=$$scale ABSTRACT_SCALE_SCRIPT=flow/top/spef_scale.py \
	    $(PLACE_ROUTE_COMMAND) flow/common/abstract.tcl \
	    > $(ECO_dmu_slice_LOGS)/views_$$corner.log 2>&1 || { tail -20 $(ECO_dmu_slice_LOGS)/views_$$corner.log; exit 1; }; \
	done

$(ECO_SLICE_FINAL)/dmu_slice.gds: $(ECO_dmu_slice_RESULTS)/6_final.gds $(SLICE_GDS_INPUTS)
	@mkdir -p $(ECO_SLICE_FINAL)
	python3 flow/common/gds_pins.py $< --out $@

.PHONY: eco-slice eco-slice-views eco-slice-lef-check
eco-slice: $(ECO_SLICE_FINAL)/dmu_slice.lef $(ECO_SLICE_FINAL)/dmu_slice.gds

# The slice keeps its outline, pins and pin order, so its abstract must equal release 1.0's
eco-slice-lef-check: $(ECO_SLICE_FINAL)/dmu_slice.lef $(SLICE_FINAL)/dmu_slice.lef
	cmp $(SLICE_FINAL)/dmu_slice.lef $(ECO_SLICE_FINAL)/dmu_slice.lef
	@echo "eco: the ECO'd slice's LEF equals release 1.0's"

# ---------------------------------------------------------------------------------------------
# Cross-check of the benches: the 1.0 bench on the 1.1 design must fail at black emitters and the
# ID read alone, and the 1.1 bench on the 1.0 design must fail. Each design is a file list, of the
# RTL by default; a list of netlists takes its place, with the kit's models added as for the RTL.

.PHONY: eco-crosscheck

ECO_VERIF := $(ECO)/verif
ECO_CROSS_OLD ?= $(ECO_VERIF)/design_1.0.f
ECO_CROSS_NEW ?= $(ECO_VERIF)/design_1.1.f
ECO_CROSS_TIMEOUT ?= 1800
ECO_CROSS_JOBS ?= 1
ECO_CROSS_OUT ?= $(ECO_VERIF)/crosscheck

$(ECO_VERIF)/design_1.0.f: rtl/slice.f rtl/top.f
	@mkdir -p $(@D)
	for list in rtl/slice.f rtl/top.f; do grep -v -e '^[[:space:]]*$$' -e '^[[:space:]]*#' -e '^[[:space:]]*//' $$list \
	  | sed "s|^[[:space:]]*|rtl/|"; done | awk '!seen[$$0]++' > $@

$(ECO_VERIF)/design_1.1.f: $(ECO_TREE)/applied
	@mkdir -p $(@D)
	for list in rtl/slice.f rtl/top.f; do grep -v -e '^[[:space:]]*$$' -e '^[[:space:]]*#' -e '^[[:space:]]*//' $(ECO_TREE)/$$list \
	  | sed "s|^[[:space:]]*|$(ECO_TREE)/rtl/|"; done | awk '!seen[$$0]++' > $@

eco-crosscheck: $(ECO_TREE)/applied $(ECO_VERIF)/design_1.0.f $(ECO_VERIF)/design_1.1.f
	python3 tests/eco_crosscheck.py --simulate '$(call SIMULATE,{files},dmu_tb,1) $(SIMULATE_THREADS)' --models $(NETLIST_MODELS) \
	  --old-design $(ECO_CROSS_OLD) --old-bench tb/dmu_tb.sv --old-cases tests/cases \
	  --new-design $(ECO_CROSS_NEW) --new-bench $(ECO_TREE)/tb/dmu_tb.sv --new-cases $(ECO_TREE)/tests/cases \
	  --design designs/dmu_top.json --timeout $(ECO_CROSS_TIMEOUT) --jobs $(ECO_CROSS_JOBS) --out $(ECO_CROSS_OUT)

# ---------------------------------------------------------------------------------------------
# The top's ECO, on its release 1.0 database with the ECO'd slice's views

ECO_TOP_SLOW_LIBS := $(SLICE_SLOW_LIBS) $(ECO_SLICE_FINAL)/dmu_slice_slow.lib
ECO_TOP_FAST_LIBS := $(SLICE_FAST_LIBS) $(ECO_SLICE_FINAL)/dmu_slice_fast.lib
ECO_TOP_FOCUS := u_apb_bridge.read_data*/D
$(eval $(call eco_level,dmu_top,$(TOP_RESULTS)/6_final.odb,$(ECO_TOP_NETLIST),$(ECO_TOP_REGISTERS),$(ECO_SLICE_FINAL)/dmu_slice.lef,$(ECO_TOP_SLOW_LIBS),$(ECO_TOP_FAST_LIBS),$(TOP_SDC),$(TOP_SHIFT_SDC),$(TOP_ECO_FILL_CELLS),TopMetal1,$(ECO_TOP_FOCUS)))

# The top's stages time it with the ECO'd slice's views
$(ECO_dmu_top_RESULTS)/7_1_patch.odb: $(ECO_SLICE_FINAL)/dmu_slice.lef

ORFS_ECO_TOP = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/top/config.mk) WORK_HOME=$(ECO_dmu_top_WORK) NUM_CORES=$(THREADS) \
  OPENROAD_EXE=$(PLACE_ROUTE) SYNTH_NETLIST_FILES=$(abspath $(ECO_TOP_NETLIST)) \
  SDC_FILE=$(abspath $(TOP_SDC)) SLICE_VIEWS=$(abspath $(ECO_SLICE_FINAL)) CTS_EXTRA_ARGS='$(TOP_CTS_EXTRA_ARGS)'

$(ECO_dmu_top_RESULTS)/6_final.odb: $(ECO_dmu_top_RESULTS)/6_1_fill.odb
	$(ORFS_ECO_TOP) do-6_final.sdc do-6_report

$(ECO_dmu_top_RESULTS)/6_final.gds: $(ECO_dmu_top_RESULTS)/6_final.odb $(ECO_SLICE_FINAL)/dmu_slice.gds
	$(ORFS_ECO_TOP) do-gds

ECO_TOP_FINAL := $(ECO)/dmu_top/final

$(ECO_TOP_FINAL)/dmu_top.gds: $(ECO_dmu_top_RESULTS)/6_final.gds
	@mkdir -p $(ECO_TOP_FINAL)
	cp $(ECO_dmu_top_RESULTS)/6_final.def $(ECO_TOP_FINAL)/dmu_top.def
	cp $(ECO_dmu_top_RESULTS)/6_final.v $(ECO_TOP_FINAL)/dmu_top.v
	python3 flow/common/gds_rewrite.py $< --out $@

.PHONY: eco-top eco
eco-top: $(ECO_TOP_FINAL)/dmu_top.gds
eco: eco-slice eco-slice-lef-check eco-top

# ---------------------------------------------------------------------------------------------
# Timing before and after the ECO, each mode and corner, with the slack into the changed registers

.PHONY: eco-timing
eco-timing: $(ECO_dmu_slice_TIMING) $(ECO_dmu_top_TIMING)
	@for file in $^; do grep -H "^routed:\|^focus:" $$file | sed 's|.*/||'; done

# ---------------------------------------------------------------------------------------------
# Sign-off of the ECO'd levels, and the project's own checks on them

ECO_SLICE_SIGNOFF ?= $(BUILD)/signoff/slice_eco
ECO_TOP_SIGNOFF ?= $(BUILD)/signoff/top_eco
ECO_TESTS := $(BUILD)/eco/checks

.PHONY: eco-slice-signoff eco-top-signoff eco-frozen eco-frozen-check eco-own-checks eco-flat-timing \
        eco-scan-slice eco-scan-top eco-reset-x-slice eco-reset-x-top eco-floorplan

# The except lists of the [frozen] tables are the gates that each level's ECO removed
eco-frozen: eco
	python3 flow/eco/frozen_except.py write --removed $(ECO_dmu_slice_REPORTS)/removed.txt --config signoff/dmu_slice_eco.toml
	python3 flow/eco/frozen_except.py write --removed $(ECO_dmu_top_REPORTS)/removed.txt --config signoff/dmu_top_eco.toml

eco-frozen-check: eco
	python3 flow/eco/frozen_except.py check --removed $(ECO_dmu_slice_REPORTS)/removed.txt --config signoff/dmu_slice_eco.toml
	python3 flow/eco/frozen_except.py check --removed $(ECO_dmu_top_REPORTS)/removed.txt --config signoff/dmu_top_eco.toml

eco-slice-signoff: eco-slice eco-slice-lef-check eco-frozen-check
	$(SIGNOFF) run signoff/dmu_slice_eco.toml -j $(SIGNOFF_CORES) --out $(ECO_SLICE_SIGNOFF)

eco-top-signoff: eco eco-frozen-check
	$(SIGNOFF) run signoff/dmu_top_eco.toml -j $(SIGNOFF_CORES) --out $(ECO_TOP_SIGNOFF)

# Routed netlists of the ECO'd levels, for the scan and reset checks
$(ECO_TESTS)/dmu_slice.v: $(ECO_dmu_slice_RESULTS)/6_final.odb $(NETLIST_INPUTS)
	@mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$@ $(PLACE_ROUTE_COMMAND) tests/write_netlist.tcl > $@.log 2>&1 || (tail -5 $@.log; exit 1)

$(ECO_TESTS)/dmu_top.v: $(ECO_dmu_top_RESULTS)/6_final.odb $(NETLIST_INPUTS)
	@mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$@ $(PLACE_ROUTE_COMMAND) tests/write_netlist.tcl > $@.log 2>&1 || (tail -5 $@.log; exit 1)

eco-scan-slice: $(ECO_TESTS)/dmu_slice.v
	$(call scan_check,$<,dmu_slice,$(SCAN_SLICE_CHAINS),,../eco/checks/scan_slice)

eco-scan-top: $(ECO_TESTS)/dmu_top.v $(ECO_TESTS)/dmu_slice.v
	$(call scan_check,$<,dmu_top,$(SCAN_TOP_CHAINS),--macro $(ECO_TESTS)/dmu_slice.v,../eco/checks/scan_top)

eco-reset-x-slice: $(ECO_TESTS)/dmu_slice.v
	@mkdir -p $(TESTS_BUILD)/reset_x
	$(call reset_check,$<,reset_x_slice_tb)

eco-reset-x-top: $(ECO_TESTS)/dmu_top.v $(ECO_TESTS)/dmu_slice.v
	@mkdir -p $(TESTS_BUILD)/reset_x
	$(call reset_check,$^,reset_x_top_tb)

# Floorplan and scan targets of both ECO'd levels, on their routed DEFs
eco-floorplan: eco
	$(OPEN_LAYOUT_PYTHON) flow/check_floorplan.py --config flow/slice/config.mk \
	  --def $(ECO_SLICE_FINAL)/dmu_slice.def --report $(ECO_dmu_slice_REPORTS)/floorplan_check_routed.rpt --frozen
	python3 flow/check_top_floorplan.py --def $(ECO_TOP_FINAL)/dmu_top.def --lef $(ECO_SLICE_FINAL)/dmu_slice.lef \
	  --report $(ECO_dmu_top_REPORTS)/top_floorplan_check.rpt

# Flat timing of the ECO'd top with its four ECO'd slices, from their sign-off runs
ECO_FLAT_DIR := $(BUILD)/eco/flat_timing

eco-flat-timing:
	@mkdir -p $(ECO_FLAT_DIR)
	FLAT_OUT=$(ECO_FLAT_DIR) FLAT_RUN="$(PLACE_ROUTE_COMMAND)" \
	  FLAT_NETLIST=$(ECO_TOP_SIGNOFF)/layout/final.v FLAT_BLOCK_NETLIST=$(ECO_SLICE_FINAL)/dmu_slice.v \
	  FLAT_SPEF_SLOW=$(ECO_TOP_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	  FLAT_SPEF_FAST=$(ECO_TOP_SIGNOFF)/parasitics/fast_1p32V_m40C.spef \
	  FLAT_BLOCK_SPEF_SLOW=$(ECO_SLICE_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	  FLAT_BLOCK_SPEF_FAST=$(ECO_SLICE_SIGNOFF)/parasitics/fast_1p32V_m40C.spef \
	  $(PLACE_ROUTE_COMMAND) flow/flat_timing.tcl > $(ECO_FLAT_DIR)/flat_timing.log 2>&1 \
	  || (tail -30 $(ECO_FLAT_DIR)/flat_timing.log; exit 1)
	@cat $(ECO_FLAT_DIR)/flat_timing.rpt

eco-own-checks:
	$(MAKE) eco-flat-timing
	$(MAKE) eco-scan-slice eco-scan-top eco-reset-x-slice eco-reset-x-top eco-floorplan eco-slice-lef-check

# The ECO'd slice's picture with the ECO's cells marked: the copied cones and their repair cells
# (a generated file, committed under doc/images)
.PHONY: eco-picture
eco-picture: eco-slice
	(cat $(ECO_dmu_slice_REPORTS)/added.txt; \
	  for mode in func shift; do test ! -f $(ECO_dmu_slice_REPORTS)/repair_$$mode.txt || \
	    awk '$$3 == "new"' $(ECO_dmu_slice_REPORTS)/repair_$$mode.txt; done) > $(ECO_dmu_slice_REPORTS)/marked.txt
	python3 flow/common/gds_picture.py $(ECO_SLICE_FINAL)/dmu_slice.gds --def $(ECO_SLICE_FINAL)/dmu_slice.def \
	  --mark $(ECO_dmu_slice_REPORTS)/marked.txt --sram $(SLICE_SRAM) --width 1400 --threads $(THREADS) \
	  --out doc/images/dmu_slice_eco.png

# The same cross-check on the routed netlists of both releases, each top with its slice's netlist
.PHONY: eco-crosscheck-netlists
$(ECO_VERIF)/netlists_1.0.f: $(TOP_FINAL)/dmu_top.gds $(SLICE_FINAL)/dmu_slice.lef
	@mkdir -p $(@D)
	printf '%s\n' $(TOP_FINAL)/dmu_top.v $(SLICE_FINAL)/dmu_slice.v > $@

$(ECO_VERIF)/netlists_1.1.f: $(ECO_TOP_FINAL)/dmu_top.gds $(ECO_SLICE_FINAL)/dmu_slice.lef
	@mkdir -p $(@D)
	printf '%s\n' $(ECO_TOP_FINAL)/dmu_top.v $(ECO_SLICE_FINAL)/dmu_slice.v > $@

eco-crosscheck-netlists: $(ECO_VERIF)/netlists_1.0.f $(ECO_VERIF)/netlists_1.1.f
	$(MAKE) eco-crosscheck ECO_CROSS_OLD=$(ECO_VERIF)/netlists_1.0.f ECO_CROSS_NEW=$(ECO_VERIF)/netlists_1.1.f \
	  ECO_CROSS_OUT=$(ECO_VERIF)/crosscheck_netlists

# The flat run's tables by slice and bank for the run record and the integration notes (generated
# files, committed)
.PHONY: eco-flat-tables
eco-flat-tables:
	python3 flow/flat_table.py $(ECO_FLAT_DIR)/flat_timing.rpt --run "flat_eco_2 (release 1.1)" \
	  --out runs/flat_timing_release_1.1.rst --worst doc/flat_worst_release_1.1.rst
