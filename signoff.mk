# Full rebuild and sign-off of every level, the project's own checks, and the hand-off views

TOP_SIGNOFF ?= $(BUILD)/signoff/topbe_full
TOP_VIEWS := $(BUILD)/dmu_top/final/views
TOP_TYP_LIBS = $(SLICE_TYP_LIBS) $(TOP_SLICE_VIEWS)/dmu_slice_typ.lib

.PHONY: signoff top-signoff top-views-final own-checks handoff handoff-views pictures

# Sign-off of the top at each grade, the whole run, after the slice's; never on the slice's early
# abstract. Each top configuration takes the slice's run of its own grade.
TOP_SIGNOFF_F160 ?= $(BUILD)/signoff/top_f160
top-signoff: top-views-final top-final grade-files-check
	@mkdir -p $(dir $(TOP_SIGNOFF_F160))
	( $(SIGNOFF) run signoff/dmu_top_f160.toml -j $(SIGNOFF_CORES) --out $(TOP_SIGNOFF_F160) \
	    > $(TOP_SIGNOFF_F160).log 2>&1; echo $$? > $(TOP_SIGNOFF_F160).status ) & \
	$(SIGNOFF) run signoff/dmu_top.toml -j $(SIGNOFF_CORES) --out $(TOP_SIGNOFF); status=$$?; wait; \
	cat $(TOP_SIGNOFF_F160).log; test $$status -eq 0 && test "$$(cat $(TOP_SIGNOFF_F160).status)" = 0

top-views-final:
	@test "$(TOP_SLICE_VIEWS)" = "$(SLICE_FINAL)" || \
	  { echo "$(MAKECMDGOALS): the top would be built on $(TOP_SLICE_VIEWS); run make slice-views first"; exit 1; }

# Checks that the sign-off command does not make: flat timing across both levels, scan shift and
# reset state of the routed netlists, equivalence, floorplan and scan targets of both levels
own-checks:
	$(MAKE) flat-timing
	$(MAKE) checks CHECK_STAGE=6_final
	$(MAKE) slice-check slice-check-routed top-check top-gds-check top-port-check top-reset-order \
	  top-wide-metal rules-check

# Each level in a make of its own: the top picks the slice's views when make reads its files, so it
# must start after the slice's back end has written them
signoff:
	$(MAKE) slice-signoff
	$(MAKE) top-signoff
	$(MAKE) own-checks
	@echo "signoff: every level signed and every own check run"

# The hand-off views of both levels, their constraints and budgets: flow/handoff/handoff.mk

# The floorplan pictures of the README and the slice floorplan, drawn from each level's merged GDS
# with the classes of cells from its DEF, the clock gates and spare cells marked. They are generated
# files, committed under doc/images.
pictures: slice-views
	$(MAKE) top-final
	python3 flow/common/gds_picture.py $(SLICE_FINAL)/dmu_slice.gds --def $(SLICE_FINAL)/dmu_slice.def --gates \
	  --sram $(SLICE_SRAM) --width 1400 --threads $(THREADS) --out doc/images/dmu_slice_routed.png
	python3 flow/common/gds_picture.py $(TOP_FINAL)/dmu_top.gds --def $(TOP_SLICE_VIEWS)/dmu_slice.def \
	  --def $(TOP_FINAL)/dmu_top.def --gates --sram $(SLICE_SRAM) --width 1800 --threads $(THREADS) \
	  --out doc/images/dmu_top_routed.png

# The kit's extra DRC rules on the top's merged GDS, on their own and under a stated time-out, since
# two parts of them have not finished within 4.7 hours on the whole strip; not part of make signoff.
# Run it once the slice's own run has passed, so that the slices are taken as black boxes. 
# TOP_EXTRA_DRC_CONFIG=signoff/dmu_top_eco_drc.toml checks an ECO'd top.
TOP_EXTRA_DRC ?= $(BUILD)/signoff/top_extra_drc
TOP_EXTRA_DRC_MINUTES ?= 240
TOP_EXTRA_DRC_CONFIG ?= signoff/dmu_top_drc.toml
.PHONY: top-extra-drc
top-extra-drc:
	timeout $(TOP_EXTRA_DRC_MINUTES)m $(SIGNOFF) run $(TOP_EXTRA_DRC_CONFIG) --only drc -j $(SIGNOFF_CORES) \
	  --out $(TOP_EXTRA_DRC); status=$$?; \
	  if [ $$status -eq 124 ]; then echo "top-extra-drc: stopped by its time-out of $(TOP_EXTRA_DRC_MINUTES) minutes"; fi; \
	  exit $$status

# The spare cells of both levels with their places, area and power, for the integration notes
# (a generated file, committed), from the final DEFs and the sign-off runs' power tables
.PHONY: spares-list
spares-list:
	python3 flow/common/spares_list.py \
	  dmu_slice=$(SLICE_FINAL)/dmu_slice.def,$(SLICE_SIGNOFF_F160)/power/instances.tsv \
	  dmu_top=$(TOP_FINAL)/dmu_top.def,$(TOP_SIGNOFF_F160)/power/instances.tsv --out doc/spares.rst

# Power by cell kind and unit: release 2.1's sign-off runs beside this build's at both grades (a
# generated file, committed); release 2.1's runs come from a build of its commit
POWER_BEFORE_SLICE ?= $(BUILD)/signoff/release_2_1/slice_full
POWER_BEFORE_TOP ?= $(BUILD)/signoff/release_2_1/top_eco
.PHONY: power-table
power-table:
	python3 flow/power_table.py "2.1 slice=$(POWER_BEFORE_SLICE)" "3.0 slice 137=$(SLICE_SIGNOFF)" \
	  "3.0 slice 160=$(SLICE_SIGNOFF_F160)" "2.1 top=$(POWER_BEFORE_TOP)" "3.0 top 137=$(TOP_SIGNOFF)" \
	  "3.0 top 160=$(TOP_SIGNOFF_F160)" \
	  --title "Power of release 2.1 and of release 3.0 at both grades, by cell kind and unit" \
	  --out runs/power_release_3_0.rst

# The project's own power figures at 240 Hz, a line every 271 clocks, with the sign-off's power
# analysis on the 160 MHz grade's layouts: the slice first, since the top counts each slice at the
# slice run that its configuration names
POWER_240HZ_BENCH := $(BUILD)/power_240hz/dmu_tb.sv
.PHONY: power-240hz
$(POWER_240HZ_BENCH): tb/dmu_tb.sv tests/bench_variant.py
	@mkdir -p $(@D)
	python3 tests/bench_variant.py tb/dmu_tb.sv --line-clocks 271 --out $@

power-240hz: $(POWER_240HZ_BENCH) grade-files-check
	$(SIGNOFF) run signoff/dmu_slice_f160_240hz.toml --only bench,power -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/slice_f160_240hz
	$(SIGNOFF) run signoff/dmu_top_f160_240hz.toml --only bench,power -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/top_f160_240hz

# The clock tree's power of each level by cell, release 2.1's sign-off runs beside this build's
# (a generated file, committed); CLOCK_POWER_BEFORE names the earlier runs
CLOCK_POWER_BEFORE_SLICE ?= $(BUILD)/signoff/release_2_1/slice_full
CLOCK_POWER_BEFORE_TOP ?= $(BUILD)/signoff/release_2_1/top_eco
.PHONY: clock-power
clock-power:
	python3 flow/clock_power.py "2.1 slice=$(CLOCK_POWER_BEFORE_SLICE)" "3.0 slice 137=$(SLICE_SIGNOFF)" \
	  "3.0 slice 160=$(SLICE_SIGNOFF_F160)" "2.1 top=$(CLOCK_POWER_BEFORE_TOP)" "3.0 top 137=$(TOP_SIGNOFF)" \
	  "3.0 top 160=$(TOP_SIGNOFF_F160)" \
	  --title "Clock tree power by level, releases 2.1 and 3.0" --out runs/clock_power_release_3_0.rst

# The worst setup and hold path of each mode and corner of the four sign-off runs (a generated
# file, committed)
.PHONY: worst-paths
worst-paths:
	python3 flow/worst_paths.py "slice 160=$(SLICE_SIGNOFF_F160)" "slice 137=$(SLICE_SIGNOFF)" \
	  "top 160=$(TOP_SIGNOFF_F160)" "top 137=$(TOP_SIGNOFF)" --out runs/worst_paths_release_3_4.rst

# The clock arrivals behind the held APB fields' bound, on the routed top at the slow corner with the
# 160 MHz sign-off run's parasitics (design review, V5); a report for the release record
.PHONY: top-held-skew
top-held-skew:
	SKEW_LIBS='$(TOP_SLOW_LIBS)' SKEW_DB=$(TOP_RESULTS)/6_final.odb \
	  SKEW_SPEF=$(TOP_SIGNOFF_F160)/parasitics/slow_1p08V_125C.spef SKEW_SDC=$(TOP_SDC) CLK_PERIOD=6.25 \
	  $(PLACE_ROUTE_COMMAND) flow/top/held_skew.tcl 2>&1 | grep "^held_skew:"
