# Project checks: scan shift, reset, equivalence, and the bench's open runs

.PHONY: checks scan-slice scan-top reset-x-slice reset-x-top equivalence-slice bench-pending drc-macros-top \
        prove-mutants rules-check

TESTS_BUILD := $(BUILD)/verif
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
NETLIST_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v

checks: scan-slice scan-top reset-x-slice reset-x-top equivalence-slice gated-clocks

# ---------------------------------------------------------------------------------------------
# Netlists of the layout stages

# The scan and reset checks read the placed netlist, the equivalence check the last one of global
# placement. Set CHECK_STAGE to 6_final once a level is routed.
CHECK_STAGE ?= 3_5_place_dp
EQUIV_STAGE ?= 3_3_place_gp
SLICE_CHECK_NETLIST := $(TESTS_BUILD)/netlists/dmu_slice_$(CHECK_STAGE).v
TOP_CHECK_NETLIST := $(TESTS_BUILD)/netlists/dmu_top_$(CHECK_STAGE).v

NETLIST_INPUTS := $(call content,netlists,tests/write_netlist.tcl)

$(TESTS_BUILD)/netlists/dmu_slice_%.v: $(SLICE_RESULTS)/%.odb $(NETLIST_INPUTS)
	@mkdir -p $(dir $@)
	NETLIST_DB=$< NETLIST_OUT=$@ $(PLACE_ROUTE_COMMAND) tests/write_netlist.tcl > $@.log 2>&1 \
	  || (tail -5 $@.log; exit 1)

$(TESTS_BUILD)/netlists/dmu_top_%.v: $(TOP_RESULTS)/%.odb $(NETLIST_INPUTS)
	@mkdir -p $(dir $@)
	NETLIST_DB=$< NETLIST_OUT=$@ $(PLACE_ROUTE_COMMAND) tests/write_netlist.tcl > $@.log 2>&1 \
	  || (tail -5 $@.log; exit 1)

# ---------------------------------------------------------------------------------------------
# Scan shift through every chain, test_mode and scan_en held at 1

# Each run traces the chains back from scan_out, simulates the shift from unknown state and reads
# the log; the simulator's own failure is reported after the log.
define scan_check
	python3 tests/scan_chains.py prepare --netlist $(1) --top $(2) --chains $(3) --all-flops $(4) \
	  --models $(NETLIST_MODELS) --out $(TESTS_BUILD)/$(5)
	$(call SIMULATE,$(TESTS_BUILD)/$(5)/files.f,scan_tb,1) > $(TESTS_BUILD)/$(5)/sim.log 2>&1; status=$$?; \
	  python3 tests/scan_chains.py check --log $(TESTS_BUILD)/$(5)/sim.log --out $(TESTS_BUILD)/$(5) && exit $$status
endef

SCAN_SLICE_CHAINS := 0,1,2,3
SCAN_TOP_CHAINS := 0,1,2,3,4,5,6,7,8,9,10,11,12,13,14,15,16,17,18,19

scan-slice: $(SLICE_CHECK_NETLIST)
	$(call scan_check,$<,dmu_slice,$(SCAN_SLICE_CHAINS),,scan_slice)

# The top's chains 16 to 19, and the slices' chains through the top's wiring
scan-top: $(TOP_CHECK_NETLIST) $(SLICE_CHECK_NETLIST)
	$(call scan_check,$<,dmu_top,$(SCAN_TOP_CHAINS),--macro $(SLICE_CHECK_NETLIST),scan_top)

# ---------------------------------------------------------------------------------------------
# Control outputs known after reset, in four states from unknown flops

define reset_check
	python3 tests/reset_x.py files --models $(NETLIST_MODELS) --netlists $(1) --bench tests/$(2).sv \
	  --out $(TESTS_BUILD)/reset_x/$(2).f
	$(call SIMULATE,$(TESTS_BUILD)/reset_x/$(2).f,$(2),1) > $(TESTS_BUILD)/reset_x/$(2).log 2>&1; status=$$?; \
	  python3 tests/reset_x.py check --log $(TESTS_BUILD)/reset_x/$(2).log && exit $$status
endef

reset-x-slice: $(SLICE_CHECK_NETLIST)
	$(call reset_check,$<,reset_x_slice_tb)

reset-x-top: $(TOP_CHECK_NETLIST) $(SLICE_CHECK_NETLIST)
	$(call reset_check,$^,reset_x_top_tb)

# ---------------------------------------------------------------------------------------------
# Equivalence of the slice's netlist after global placement with the RTL

# The chains are stitched by then, so scan_en is held at 0 and scan_out left out on both sides.
equivalence-slice: $(TESTS_BUILD)/netlists/dmu_slice_$(EQUIV_STAGE).v $(SLICE_NETLIST)
	EQUIV_TOP=dmu_slice EQUIV_SOURCES="$(addprefix rtl/,$(shell cat $(SLICE_FILES)))" \
	  EQUIV_LIBS="$(SLICE_SLOW_LIBS)" EQUIV_NETLIST=$< EQUIV_STAGES=$(SLICE_SYNTH)/stages \
	  EQUIV_CLOCKS=clk EQUIV_CONSTANTS=scan_en=0 EQUIV_REMOVE=scan_out EQUIV_THREADS=$(THREADS) \
	  EQUIV_DIR=$(TESTS_BUILD)/equiv_slice sh tools/equiv.sh

# ---------------------------------------------------------------------------------------------
# Proofs of the mutants that survive the bench, each mutated module against the original

# By default every mutant that is not open: the equivalent ones, and those whose proof must refute
# them (top16, which the bench catches, and the narrower tops of top15, top24 and slice29).
# MUTANT_PROOFS names others, such as top7, and MUTANT_BUDGET is each proof's wall time in seconds.
MUTANT_PROOFS ?=
MUTANT_OUT ?= $(TESTS_BUILD)/mutants
MUTANT_BUDGET ?= 900

prove-mutants:
	python3 tests/prove_mutants.py --prover "$(PROVE_MUTANT)" --out $(MUTANT_OUT) --threads $(THREADS) \
	  --budget $(MUTANT_BUDGET) $(MUTANT_PROOFS)

# ---------------------------------------------------------------------------------------------
# Runs of the bench that fail on the RTL, listed in tb/pending

BENCH_PENDING ?=

bench-pending:
	@mkdir -p $(TESTS_BUILD)/pending
	(echo "-nospecify"; echo "+define+FUNCTIONAL"; echo $(NETLIST_MODELS) | tr ' ' '\n'; \
	  cat $(SLICE_FILES) rtl/top.f | sed 's|^|rtl/|'; echo tb/dmu_tb.sv) > $(TESTS_BUILD)/pending/files.f
	status=0; for run in $(BENCH_PENDING); do \
	  $(call SIMULATE,$(TESTS_BUILD)/pending/files.f,dmu_tb,1) +test=$$run > $(TESTS_BUILD)/pending/$$run.log 2>&1; \
	  if tail -1 $(TESTS_BUILD)/pending/$$run.log | grep -q "^BENCH PASS"; then echo "$$run: BENCH PASS"; \
	  else grep -m 6 "ERROR\|BENCH FAIL" $(TESTS_BUILD)/pending/$$run.log; status=1; fi; \
	done; exit $$status

# ---------------------------------------------------------------------------------------------
# DRC markers of the top that lie inside the kit's SRAMs, which the slice's own run checks as
# black boxes; fails on any marker outside them or any marker it cannot read. Only for a top DRC run
# that draws the slices' contents: the sign-off run takes a signed-off slice as a black box, and
# this check then fails, since no SRAM is in its GDS.

TOP_DRC_RUN ?= $(BUILD)/signoff/lead_top_drc
PYTHON_EXE ?= python3

drc-macros-top:
	$(PYTHON_EXE) tests/drc_in_macros.py --gds $(TOP_DRC_RUN)/drc/checked.gds --lyrdb $(TOP_DRC_RUN)/drc/back.lyrdb

# ---------------------------------------------------------------------------------------------
# Insertion delay and skew by gated group, on each level's final database at both corners; fails
# on a level without gates or a gate that reaches nothing

.PHONY: gated-clocks gated-clocks-slice gated-clocks-top
GATED_CLOCKS_INPUTS := $(call content,gated_clocks,flow/common/gated_clocks.tcl $(SLICE_SDC) $(TOP_SDC))

define gated_clocks_level
$(TESTS_BUILD)/gated_clocks/$(1)_%.rpt: $(2) $(GATED_CLOCKS_INPUTS)
	@mkdir -p $$(@D)
	CLOCK_CORNER=$$* CLOCK_LIBS='$$(if $$(filter fast,$$*),$(4),$(3))' CLOCK_DB=$(2) CLOCK_SDC=$(5) \
	  CLOCK_RULES=$(PLATFORM_DIR)/rcx_patterns.rules CLOCK_WORK=$$(@D) \
	  $$(PLACE_ROUTE_COMMAND) flow/common/gated_clocks.tcl > $$@.log 2>&1 || (grep "gated:" $$@.log; exit 1)
	grep "gated:" $$@.log > $$@
endef
$(eval $(call gated_clocks_level,dmu_slice,$(SLICE_FINAL_DB),$(SLICE_SLOW_LIBS),$(SLICE_FAST_LIBS),$(SLICE_SDC)))
$(eval $(call gated_clocks_level,dmu_top,$(TOP_RESULTS)/6_final.odb,$(TOP_SLOW_LIBS),$(TOP_FAST_LIBS),$(TOP_SDC)))

gated-clocks-slice: $(TESTS_BUILD)/gated_clocks/dmu_slice_slow.rpt $(TESTS_BUILD)/gated_clocks/dmu_slice_fast.rpt
	@cat $^
gated-clocks-top: $(TESTS_BUILD)/gated_clocks/dmu_top_slow.rpt $(TESTS_BUILD)/gated_clocks/dmu_top_fast.rpt
	@cat $^
gated-clocks: gated-clocks-slice gated-clocks-top

# ---------------------------------------------------------------------------------------------
# Each level's hand-off LEF against release 1.1's: equal line for line apart from the pins' antenna
# figures, which follow each layout's own wires. tests/lef_release_1_1.sha256 holds the sums of
# release 1.1's LEFs without their ANTENNA lines (from that release's hand-off drop). Then every pin,
# name, direction, use and shape, against release 2.1's pin tables, which name any pin that moved.
# Release 3.3 moved the top's supply straps (VDD up 0.07 um, VSS up 3.07 um): the top's LEF is
# compared with its supply shapes moved back by exactly that (tests/lef_supply_back.py), so a strap
# anywhere else, or any other change, fails.
LEF_SUPPLY_BACK_dmu_top := --back VDD=0.07 --back VSS=3.07

.PHONY: lef-check
lef-check:
	@mkdir -p $(TESTS_BUILD)/lef
	for level in dmu_slice dmu_top; do \
	  test -s $(BUILD)/handoff/$$level/$$level.lef || { echo "lef-check: FAIL no $$level.lef in the hand-off"; exit 1; }; \
	  cp $(BUILD)/handoff/$$level/$$level.lef $(TESTS_BUILD)/lef/$$level.full.lef; \
	done
	python3 tests/lef_supply_back.py $(BUILD)/handoff/dmu_top/dmu_top.lef $(TESTS_BUILD)/lef/dmu_top.full.lef \
	  $(LEF_SUPPLY_BACK_dmu_top)
	for level in dmu_slice dmu_top; do \
	  grep -v '^ *ANTENNA' $(TESTS_BUILD)/lef/$$level.full.lef > $(TESTS_BUILD)/lef/$$level.lef; \
	  echo "lef-check: $$level.lef has $$(grep -c '^ *ANTENNA' $(TESTS_BUILD)/lef/$$level.full.lef) antenna lines"; \
	done
	cd $(TESTS_BUILD)/lef && sha256sum -c $(CURDIR)/tests/lef_release_1_1.sha256
	for level in dmu_slice dmu_top; do \
	  python3 tests/lef_pins.py $(TESTS_BUILD)/lef/$$level.full.lef tests/fixtures/pins_release_2_1/$$level.pins || exit 1; \
	done

# ---------------------------------------------------------------------------------------------
# Clock gates: release 2.1 and the current RTL in lockstep, and each gate's enable stuck at 0

.PHONY: lockstep gate-faults
RELEASE_2_1 := 2a219ed
RELEASE_2_1_RTL := tests/fixtures/release_2_1
GATE_STANDIN := tests/gate_faults/dmu_clock_gate.sv
GATE_SIMULATE := $(call SIMULATE,{files},{top},{seed})
LOCKSTEP_SEEDS ?= 1 2 3
LOCKSTEP_SLICE_CYCLES ?= 300000
LOCKSTEP_TOP_CYCLES ?= 100000
LOCKSTEP_LEVELS ?= slice top
LOCKSTEP_STUCK ?=
GATE_JOBS ?= 6
GATE_ONLY ?=

# Write release 2.1's RTL with its modules renamed, from the commit that took release 2.1's function
# as the main line's own; committed under tests/fixtures, since a checkout may lack the history
.PHONY: release-rtl
release-rtl:
	rm -rf $(RELEASE_2_1_RTL)
	python3 tests/release_rtl.py --commit $(RELEASE_2_1) --prefix r21_ --out $(RELEASE_2_1_RTL)

# List the gated RTL with the stand-in gate, for the bench and for the lockstep benches
.PHONY: $(TESTS_BUILD)/gate_faults/bench.f $(TESTS_BUILD)/lockstep/files.f
$(TESTS_BUILD)/gate_faults/bench.f:
	@mkdir -p $(@D)
	(echo "-nospecify"; echo "+define+FUNCTIONAL"; echo $(NETLIST_MODELS) | tr ' ' '\n'; \
	  cat $(SLICE_FILES) rtl/top.f | sed 's|^|rtl/|; s|^rtl/dmu_clock_gate.sv$$|$(GATE_STANDIN)|'; \
	  echo tb/dmu_tb.sv) > $@

# Release 2.1's copy with the two mends of the pixel input and the APB bridge applied, in the build
RELEASE_2_1_MENDED := $(TESTS_BUILD)/lockstep/release_2_1
RELEASE_2_1_MENDS := tests/lockstep/release_2_1_mends.patch

$(TESTS_BUILD)/lockstep/files.f: $(RELEASE_2_1_RTL)/files.f $(RELEASE_2_1_MENDS)
	@mkdir -p $(@D)
	rm -rf $(RELEASE_2_1_MENDED)
	cp -r $(RELEASE_2_1_RTL) $(RELEASE_2_1_MENDED)
	patch -s -p1 -d $(RELEASE_2_1_MENDED) < $(RELEASE_2_1_MENDS)
	(echo "-nospecify"; echo "+define+FUNCTIONAL"; echo $(NETLIST_MODELS) | tr ' ' '\n'; \
	  cat $(SLICE_FILES) rtl/top.f | sed 's|^|rtl/|; s|^rtl/dmu_clock_gate.sv$$|$(GATE_STANDIN)|'; \
	  sed 's|^$(RELEASE_2_1_RTL)/|$(RELEASE_2_1_MENDED)/|' $<; ls tests/lockstep/lockstep_*_tb.sv) > $@

lockstep: $(TESTS_BUILD)/lockstep/files.f
	python3 tests/lockstep.py --simulate "$(GATE_SIMULATE)" \
	  $(foreach level,$(LOCKSTEP_LEVELS),--bench $(level)=$<) --seeds $(LOCKSTEP_SEEDS) \
	  --cycles slice=$(LOCKSTEP_SLICE_CYCLES) --cycles top=$(LOCKSTEP_TOP_CYCLES) --jobs $(GATE_JOBS) \
	  $(if $(LOCKSTEP_STUCK),--stuck '$(LOCKSTEP_STUCK)') \
	  --out $(TESTS_BUILD)/lockstep

gate-faults: $(TESTS_BUILD)/gate_faults/bench.f $(TESTS_BUILD)/lockstep/files.f
	python3 tests/gate_faults.py --simulate "$(GATE_SIMULATE)" --bench-files $< \
	  $(foreach level,$(LOCKSTEP_LEVELS),--lockstep-bench $(level)=$(TESTS_BUILD)/lockstep/files.f) \
	  --seeds $(LOCKSTEP_SEEDS) --cycles slice=$(LOCKSTEP_SLICE_CYCLES) --cycles top=$(LOCKSTEP_TOP_CYCLES) \
	  --slice-gates 49 --top-gates 57 \
	  --jobs $(GATE_JOBS) $(if $(GATE_ONLY),--only '$(GATE_ONLY)') --out $(TESTS_BUILD)/gate_faults

# ---------------------------------------------------------------------------------------------
# Release 2.0's surviving mutants, written into a copy of the gated RTL and run in the lockstep benches

# By default the mutants that a bench catches; MUTANT_REPLAY names others, such as top104.
.PHONY: mutant-replay
MUTANT_REPLAY ?=
REPLAY_JOBS ?= 4
# The top's runs are three times the lockstep check's: slice 29 shows in seed 2 only after 100,000
# clocks since release 3.2's halo pairing moved the traffic's events
REPLAY_TOP_CYCLES ?= 300000

mutant-replay: $(TESTS_BUILD)/lockstep/files.f
	python3 tests/mutant_replay.py --simulate "$(GATE_SIMULATE)" --files $< --seeds $(LOCKSTEP_SEEDS) \
	  --cycles slice=$(LOCKSTEP_SLICE_CYCLES) --cycles top=$(REPLAY_TOP_CYCLES) --jobs $(REPLAY_JOBS) \
	  --out $(TESTS_BUILD)/mutant_replay $(MUTANT_REPLAY)

# ---------------------------------------------------------------------------------------------
# Mutants of release 2.1's register map decode, each written into a copy of the patched RTL: every
# listed address dropped, the first and last word of every gap added, the error held low and high,
# and ID back to release 2.0's. Fails when a mutant survives or a run cannot run.

.PHONY: decode-mutants
DECODE_TREE := $(BUILD)/eco/tree
DECODE_RUNS ?= unlisted
DECODE_ID_RUNS ?= edges presetn apb_reset
DECODE_JOBS ?= 1

decode-mutants: $(DECODE_TREE)/applied
	python3 tests/decode_mutants.py --simulate "$(GATE_SIMULATE) $(SIMULATE_THREADS)" --models $(NETLIST_MODELS) \
	  --tree $(DECODE_TREE) --runs $(DECODE_RUNS) --id-runs $(DECODE_ID_RUNS) --jobs $(DECODE_JOBS) \
	  --out $(TESTS_BUILD)/decode_mutants

# ---------------------------------------------------------------------------------------------
# Codes of release 2.1 and of the current design on the bench's workload run, compared clock by
# clock; design A is release 2.1 and design B the current one, as RTL or as netlists

.PHONY: release-crosscheck release-crosscheck-netlists
CROSS_DIR := $(TESTS_BUILD)/release_crosscheck
CROSS_TEST ?= workload
CROSS_JOBS ?= 1
CROSS_TIMEOUT ?= 900
# Release 2.1's routed netlists come from a build of its commit, 5f30808 (build/eco/dmu_top/final/dmu_top.v
# and build/dmu_slice/final/dmu_slice.v there); give their paths as CROSS_NETLISTS_A
CROSS_NETLISTS_A ?= ../rel21/build/eco/dmu_top/final/dmu_top.v ../rel21/build/dmu_slice/final/dmu_slice.v
CROSS_NETLISTS_B ?= $(TOP_FINAL)/dmu_top.v $(SLICE_FINAL)/dmu_slice.v
CROSS_CHECK = python3 tests/release_crosscheck.py --simulate '$(call SIMULATE,{files},dmu_tb,1) $(SIMULATE_THREADS)' \
  --models $(NETLIST_MODELS) --bench tb/dmu_tb.sv --monitor tests/code_monitor.sv --test $(CROSS_TEST) \
  --jobs $(CROSS_JOBS) --timeout $(CROSS_TIMEOUT)

# Release 2.1's RTL under its own module names, for the bench
$(CROSS_DIR)/rtl_a/files.f: FORCE
	rm -rf $(@D)
	python3 tests/release_rtl.py --commit $(RELEASE_2_1) --prefix '' --out $(@D)

$(CROSS_DIR)/rtl_b.f: FORCE
	@mkdir -p $(@D)
	cat $(SLICE_FILES) rtl/top.f | sed 's|^|rtl/|' | awk '!seen[$$0]++' > $@

$(CROSS_DIR)/netlists_a.f: FORCE
	@mkdir -p $(@D)
	printf '%s\n' $(CROSS_NETLISTS_A) > $@

$(CROSS_DIR)/netlists_b.f: FORCE
	@mkdir -p $(@D)
	printf '%s\n' $(CROSS_NETLISTS_B) > $@

release-crosscheck: $(CROSS_DIR)/rtl_a/files.f $(CROSS_DIR)/rtl_b.f
	$(CROSS_CHECK) --design-a $< --design-b $(CROSS_DIR)/rtl_b.f --out $(CROSS_DIR)/rtl

release-crosscheck-netlists: $(CROSS_DIR)/netlists_a.f $(CROSS_DIR)/netlists_b.f
	$(CROSS_CHECK) --design-a $< --design-b $(CROSS_DIR)/netlists_b.f --out $(CROSS_DIR)/netlists

# ---------------------------------------------------------------------------------------------
# The project's own DRC rule (signoff/rules/wide_metal.drc) on small layouts: it must mark exactly
# the gaps that break the kit's rule TM2.bR

rules-check:
	python3 tests/wide_metal_rule.py --work $(TESTS_BUILD)/wide_metal
