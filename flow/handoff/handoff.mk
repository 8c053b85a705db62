# Hand-off views, constraints and budgets of both levels

.PHONY: handoff handoff-views handoff-check handoff-check-bad

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CHECK_BAD := $(BUILD)/handoff_check
HANDOFF_LEVELS := dmu_slice dmu_top
HANDOFF_CORNERS := slow fast typ
HANDOFF_MODES := func shift

# Speed grades, each named in its files by its clk frequency in MHz
# The constraints and budgets are written for each grade. The timing views are written once, from the
# 160 MHz grade's constraints, and serve both grades. Written from the 137 MHz grade's constraints,
# every view came out byte for byte the same but the top's fast functional view, whose minimum period
# and pulse width on clk moved by 0.01 ps.
HANDOFF_GRADES := 160 137
HANDOFF_PERIOD_160 := 6.25
HANDOFF_PERIOD_137 := 7.30
HANDOFF_VIEW_GRADE := 160
HANDOFF_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# Capacitance of the nominal extraction at each corner, as sign-off and the routed timing take it
HANDOFF_CAP_FACTOR_slow := $(TOP_CAP_FACTOR_slow)
HANDOFF_CAP_FACTOR_fast := $(TOP_CAP_FACTOR_fast)
HANDOFF_CAP_FACTOR_typ := 1.0

# What each level is built from: the routed databases of the main flow
HANDOFF_DB_dmu_slice := $(SLICE_FINAL_DB)
HANDOFF_GDS_dmu_slice := $(SLICE_FINAL)/dmu_slice.gds
HANDOFF_DB_dmu_top := $(TOP_RESULTS)/6_final.odb
HANDOFF_GDS_dmu_top := $(TOP_FINAL)/dmu_top.gds
HANDOFF_BUILD := slice-views top-final
HANDOFF_LIBS_dmu_slice_slow := $(SLICE_SLOW_LIBS)
HANDOFF_LIBS_dmu_slice_fast := $(SLICE_FAST_LIBS)
HANDOFF_LIBS_dmu_slice_typ := $(SLICE_TYP_LIBS)
HANDOFF_BLOCK_LIB = $(HANDOFF)/dmu_slice/dmu_slice_$(1).lib
HANDOFF_LIBS_dmu_top_slow := $(SLICE_SLOW_LIBS) $(call HANDOFF_BLOCK_LIB,slow)
HANDOFF_LIBS_dmu_top_fast := $(SLICE_FAST_LIBS) $(call HANDOFF_BLOCK_LIB,fast)
HANDOFF_LIBS_dmu_top_typ := $(SLICE_TYP_LIBS) $(call HANDOFF_BLOCK_LIB,typ)
HANDOFF_BLOCK_dmu_top := dmu_slice

# Libraries that the views of the other modes are written on, by mode and corner; the top's take the
# slice's view of the same mode
HANDOFF_VIEW_MODES := $(filter-out func,$(HANDOFF_MODES))
HANDOFF_MODE_LIBS_dmu_slice = $(HANDOFF_LIBS_dmu_slice_$(2))
HANDOFF_MODE_LIBS_dmu_top = $(HANDOFF_LIBS_dmu_slice_$(2)) $(HANDOFF)/dmu_slice/dmu_slice_$(1)_$(2).lib

HANDOFF_RESOLVE := flow/handoff/resolve.tcl flow/handoff/constraints.tcl

# The kit's views that the open timer reads beside the hand-off, and the block's abstract for the top
HANDOFF_KIT_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(PLATFORM_DIR)/lef/$(SLICE_SRAM).lef
HANDOFF_BLOCK_LEF_dmu_top := $(HANDOFF)/dmu_slice/dmu_slice.lef

# ---------------------------------------------------------------------------------------------
# Layout views and parasitics of a level

define handoff_level
$(HANDOFF_WORK)/$(1)/nominal.spef: $(HANDOFF_DB_$(1)) flow/handoff/extract.tcl
	@mkdir -p $(HANDOFF)/$(1) $(HANDOFF_WORK)/$(1)
	HANDOFF_DB=$(HANDOFF_DB_$(1)) HANDOFF_OUT=$(HANDOFF)/$(1) HANDOFF_SPEF=$$@.tmp HANDOFF_RULES=$(HANDOFF_RULES) \
	  $$(PLACE_ROUTE_COMMAND) flow/handoff/extract.tcl > $(HANDOFF_WORK)/$(1)/extract.log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/$(1)/extract.log; exit 1)
	mv $$@.tmp $$@

$(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).v: $(HANDOFF_WORK)/$(1)/nominal.spef

$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF_GDS_$(1))
	@mkdir -p $$(@D)
	cp $$< $$@

HANDOFF_FILES += $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).gds
endef

# Parasitics of a level at one corner
define handoff_corner
$(HANDOFF)/$(1)/$(1)_$(2).spef: $(HANDOFF_WORK)/$(1)/nominal.spef flow/top/spef_scale.py
	python3 flow/top/spef_scale.py $$< --factor $(HANDOFF_CAP_FACTOR_$(2)) --out $$@.tmp
	mv $$@.tmp $$@

HANDOFF_FILES += $(HANDOFF)/$(1)/$(1)_$(2).spef
endef

# Constraints of a level in one mode at one corner and grade, and the slack of its ports against them
define handoff_mode
$(HANDOFF)/$(1)/$(1)_$(4)_$(2)_$(3).sdc: constraints/$(1)_$(2).sdc $(HANDOFF)/$(1)/$(1)_$(3).spef \
  $(HANDOFF_LIBS_$(1)_$(3)) $(HANDOFF_RESOLVE)
	CLK_PERIOD=$(HANDOFF_PERIOD_$(4)) HANDOFF_GRADE=$(4) HANDOFF_CORNER=$(3) HANDOFF_MODE=$(2) \
	  HANDOFF_LIBS='$(HANDOFF_LIBS_$(1)_$(3))' HANDOFF_DB=$(HANDOFF_DB_$(1)) HANDOFF_SDC=$$< \
	  HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1)_$(3).spef HANDOFF_CAP_FACTOR=$(HANDOFF_CAP_FACTOR_$(3)) \
	  HANDOFF_OUT=$$@ HANDOFF_WORK=$(HANDOFF_WORK)/$(1) $$(PLACE_ROUTE_COMMAND) flow/handoff/constraints.tcl \
	  > $(HANDOFF_WORK)/$(1)/constraints_$(4)_$(2)_$(3).log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/$(1)/constraints_$(4)_$(2)_$(3).log; exit 1)
	@grep "^handoff:.*mean" $(HANDOFF_WORK)/$(1)/constraints_$(4)_$(2)_$(3).log

$(HANDOFF_WORK)/$(1)/$(1)_$(4)_$(2)_$(3).slack: $(HANDOFF)/$(1)/$(1)_$(4)_$(2)_$(3).sdc flow/handoff/budgets.tcl \
  $(if $(HANDOFF_BLOCK_$(1)),$(HANDOFF)/$(HANDOFF_BLOCK_$(1))/$(HANDOFF_BLOCK_$(1))_$(4)_$(2)_$(3).sdc)
	HANDOFF_CORNER=$(3) HANDOFF_MODE=$(2) HANDOFF_LIBS='$(HANDOFF_LIBS_$(1)_$(3))' HANDOFF_DB=$(HANDOFF_DB_$(1)) \
	  HANDOFF_SDC=$$< HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1)_$(3).spef \
	  HANDOFF_DELAYS=$(HANDOFF_WORK)/$(1)/$(1)_$(4)_$(2)_$(3).delays HANDOFF_BLOCK=$(HANDOFF_BLOCK_$(1)) \
	  HANDOFF_BLOCK_DELAYS=$(HANDOFF_WORK)/$(HANDOFF_BLOCK_$(1))/$(HANDOFF_BLOCK_$(1))_$(4)_$(2)_$(3).delays \
	  HANDOFF_OUT=$$@.tmp $$(PLACE_ROUTE_COMMAND) flow/handoff/budgets.tcl \
	  > $(HANDOFF_WORK)/$(1)/budgets_$(4)_$(2)_$(3).log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/$(1)/budgets_$(4)_$(2)_$(3).log; exit 1)
	mv $$@.tmp $$@

HANDOFF_FILES += $(HANDOFF)/$(1)/$(1)_$(4)_$(2)_$(3).sdc
HANDOFF_SLACK_$(1)_$(4) += $(HANDOFF_WORK)/$(1)/$(1)_$(4)_$(2)_$(3).slack
endef

# Timing view of a level in one mode at one corner: view name, libraries, level, mode and corner
# Each view is written in a session of its own, from the mode's hand-off constraints, because with
# several modes or corners loaded the fast view takes slow delays. The view is the router's model as
# written, with each port's wire lumped into its pin, and the check times it against the netlist.
define handoff_view
$(HANDOFF)/$(3)/$(1).lib: $(HANDOFF)/$(3)/$(3)_$(HANDOFF_VIEW_GRADE)_$(4)_$(5).sdc $(HANDOFF)/$(3)/$(3)_$(5).spef \
  $(2) flow/handoff/views.tcl
	HANDOFF_CORNER=$(5) HANDOFF_VIEW=$(1) HANDOFF_LIBS='$(2)' HANDOFF_DB=$(HANDOFF_DB_$(3)) HANDOFF_SDC=$$< \
	  HANDOFF_SPEF=$(HANDOFF)/$(3)/$(3)_$(5).spef HANDOFF_MODEL=$$@.tmp HANDOFF_WORK=$(HANDOFF_WORK)/$(3) \
	  $$(PLACE_ROUTE_COMMAND) flow/handoff/views.tcl > $(HANDOFF_WORK)/$(3)/views_$(4)_$(5).log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/$(3)/views_$(4)_$(5).log; exit 1)
	@grep "^handoff:" $(HANDOFF_WORK)/$(3)/views_$(4)_$(5).log
	mv $$@.tmp $$@

HANDOFF_FILES += $(HANDOFF)/$(3)/$(1).lib
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))) \
  $(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(level),$(corner))) \
    $(eval $(call handoff_view,$(level)_$(corner),$(HANDOFF_LIBS_$(level)_$(corner)),$(level),func,$(corner))) \
    $(foreach mode,$(HANDOFF_MODES),$(foreach grade,$(HANDOFF_GRADES), \
      $(eval $(call handoff_mode,$(level),$(mode),$(corner),$(grade))))) \
    $(foreach mode,$(HANDOFF_VIEW_MODES),$(eval $(call handoff_view,$(level)_$(mode)_$(corner), \
      $(call HANDOFF_MODE_LIBS_$(level),$(mode),$(corner)),$(level),$(mode),$(corner))))))

# ---------------------------------------------------------------------------------------------
# Budget tables: the top's ports, and the slice's as it was closed and in each placement

HANDOFF_TABLES = python3 flow/handoff/budget_tables.py --work $(HANDOFF_WORK) --handoff $(HANDOFF) \
  --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS)

define handoff_budgets
$(HANDOFF)/budgets/dmu_top_$(1).rst: $(HANDOFF_SLACK_dmu_top_$(1)) flow/handoff/budget_tables.py
	$(HANDOFF_TABLES) --grade $(1) --level dmu_top \
	  --sources $(foreach mode,$(HANDOFF_MODES),constraints/dmu_top_$(mode).sdc) --out $$@

$(HANDOFF)/budgets/dmu_slice_$(1).rst: $(HANDOFF_SLACK_dmu_slice_$(1)) $(HANDOFF_SLACK_dmu_top_$(1)) \
  flow/handoff/budget_tables.py
	$(HANDOFF_TABLES) --grade $(1) --level dmu_slice \
	  --sources $(foreach mode,$(HANDOFF_MODES),constraints/dmu_slice_$(mode).sdc) --parent dmu_top --out $$@

HANDOFF_FILES += $(HANDOFF)/budgets/dmu_top_$(1).rst $(HANDOFF)/budgets/dmu_slice_$(1).rst
endef

$(foreach grade,$(HANDOFF_GRADES),$(eval $(call handoff_budgets,$(grade))))

# ---------------------------------------------------------------------------------------------
# The hand-off: each level's back end first, so that the top is built on the routed slice

handoff:
	for target in $(HANDOFF_BUILD) handoff-views; do $(MAKE) $$target || exit 1; done

handoff-views: $(HANDOFF_FILES)
	@python3 flow/handoff/manifest.py $(HANDOFF) --skip work check \
	  --expect $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES))

# ---------------------------------------------------------------------------------------------
# The check of the views, as a chip team loads them, in the open timer

# Ports listed beyond the optimistic bound, each as "level mode side port" with its reason here and
# held to 0.060 ns instead: none, so every port of both levels is held to the optimistic bound.
HANDOFF_LISTED :=

HANDOFF_CHECK = CHECK_DIR=$(1) CHECK_OUT=$(2) CHECK_LEVELS='$(HANDOFF_LEVELS)' CHECK_TOP=dmu_top CHECK_BLOCK=dmu_slice \
  CHECK_LISTED='$(if $(HANDOFF_LISTED),{$(HANDOFF_LISTED)})' \
  CHECK_GRADES='$(HANDOFF_GRADES)' CHECK_CORNERS='$(HANDOFF_CORNERS)' CHECK_MODES='$(HANDOFF_MODES)' \
  CHECK_KIT_LEFS='$(HANDOFF_KIT_LEFS)' CHECK_KIT_LIBS_SLOW='$(SLICE_SLOW_LIBS)' CHECK_KIT_LIBS_FAST='$(SLICE_FAST_LIBS)' \
  CHECK_KIT_LIBS_TYP='$(SLICE_TYP_LIBS)' CHECK_RUN='$(OPEN_LAYOUT) -no_splash -threads $(THREADS) -exit' $(3) \
  $(OPEN_LAYOUT_COMMAND) flow/handoff/check_views.tcl

handoff-check:
	$(call HANDOFF_CHECK,$(HANDOFF),$(HANDOFF)/check)

# The same check on copies of the hand-off with one fault each, at the slow corner: an arc of the
# slice's functional and of its shift timing view moved by 0.1 ns, an arc of the top's functional
# view made 0.03 ns faster, the output delays of one port group removed from the 137 MHz constraints,
# and a file left out. Each copy is checked in the mode and grade of its faulty file, the views at
# the grade that they were written from.
# An arc fault counts as caught only where the check names the altered pin with the constraints' own
# driver, because the weaker driver can read other ports beyond the bounds by itself.
HANDOFF_FAULTS := arc:dmu_slice/dmu_slice_slow.lib arc:dmu_slice/dmu_slice_shift_slow.lib \
  fast:dmu_top/dmu_top_slow.lib port:dmu_top/dmu_top_137_func_slow.sdc file:dmu_top/dmu_top.lef

handoff-check-bad:
	@for fault in $(HANDOFF_FAULTS); do \
	  kind=$${fault%%:*}; file=$${fault#*:}; level=$${file%%/*}; copy=$(HANDOFF_CHECK_BAD)/$$kind; \
	  mode=func; grade=$(HANDOFF_VIEW_GRADE); \
	  case $$file in *_shift_*) mode=shift; copy=$${copy}_shift;; esac; \
	  for each in $(HANDOFF_GRADES); do case $$file in *_$${each}_*) grade=$$each;; esac; done; \
	  rm -f $$copy.pin; \
	  python3 flow/handoff/bad_inputs.py $(HANDOFF) $$copy $$kind $$file --pin-out $$copy.pin || exit 1; \
	  python3 flow/handoff/manifest.py $$copy > $$copy.manifest.log || exit 1; \
	  driver=$$(sed -n 's/^set_driving_cell .*-lib_cell \([^ ]*\).*/\1/p' $$copy/$$level/$${level}_$${grade}_$${mode}_slow.sdc); \
	  pin=$$(test -f $$copy.pin && sed 's/[][]/\\&/g' $$copy.pin); \
	  case $$kind in \
	    arc) expected="$$level $$grade $$mode slow $$driver: setup slack of $$pin is .* pessimistic";; \
	    fast) expected="$$level $$grade $$mode slow $$driver: setup slack of $$pin is .* optimistic";; \
	    port) expected='port .* has no -(min|max) delay';; \
	    file) expected='missing or empty';; \
	  esac; \
	  echo "handoff-check-bad: $$kind fault in $$file, checked at $$grade MHz in mode $$mode"; \
	  started=$$(date +%s); \
	  if $(call HANDOFF_CHECK,$$copy,$$copy/check,CHECK_CORNERS=slow CHECK_MODES=$$mode CHECK_GRADES=$$grade) \
	    > $$copy.log 2>&1; then \
	    echo "handoff-check-bad: FAIL, the check passed the $$kind fault; see $$copy.log"; exit 1; \
	  fi; \
	  grep "check: FAIL" $$copy.log; \
	  grep -Eq "check: FAIL .*($$expected)" $$copy.log \
	    || { echo "handoff-check-bad: FAIL, the check failed on the $$kind fault for another reason"; exit 1; }; \
	  echo "handoff-check-bad: $$kind fault caught in $$(( $$(date +%s) - started )) s"; \
	done
	@echo "handoff-check-bad: the check failed on every fault as expected"

# The manifests of release 3.3 and this build side by side, for the integration notes (a generated
# file, committed); release_3_3.MANIFEST is that release's drop's manifest, the 3.3 columns of
# doc/handoff_manifests_3_3.rst, as its release build's make handoff wrote it, and
# release_1_1.MANIFEST to release_3_2.MANIFEST are those of the earlier drops
.PHONY: handoff-manifests
handoff-manifests:
	python3 flow/handoff/compare_manifests.py flow/handoff/release_3_3.MANIFEST $(HANDOFF)/MANIFEST \
	  --names 3.3 3.4 --out doc/handoff_manifests_3_4.rst
