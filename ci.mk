# Continuous integration: checks on every landing, about 20 minutes

SIGNOFF ?= signoff
CI_OUT := $(BUILD)/signoff

.PHONY: ci ci-grades ci-function ci-slice-flow ci-equivalence ci-early ci-floorplan ci-gating ci-rules

ci: ci-grades ci-function ci-slice-flow ci-equivalence ci-early ci-floorplan ci-gating ci-rules
	@echo "ci: all checks passed"

# The project's own DRC rule marks exactly the gaps that break it, on small layouts
ci-rules: rules-check

# The 160 MHz grade's files match the 137 MHz grade's
ci-grades: grade-files-check

# Lock, design, testbench, coverage and mutants at both levels at 160 MHz, and the testbench at 137 MHz
ci-function:
	$(SIGNOFF) run signoff/dmu_top_f160.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/ci_top_function
	$(SIGNOFF) run signoff/dmu_slice_f160.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/ci_slice_function
	$(SIGNOFF) run signoff/dmu_top.toml --only lock,design,bench -j $(THREADS) --out $(CI_OUT)/ci_top_bench_137

# Slice through placement, with the checks after global and detailed placement
ci-slice-flow: slice-place-global slice-place

# The placed slice's netlist against the RTL
ci-equivalence: equivalence-slice

# Constraints of every level on its placed or synthesized design
ci-early: slice-place slice-abstract top-synth
	$(SIGNOFF) run signoff/dmu_slice_f160.toml --early $(SLICE_RESULTS)/3_5_place_dp.def -j $(THREADS) --out $(CI_OUT)/ci_slice_early
	$(SIGNOFF) run signoff/dmu_top_f160.toml -D slice_views=$(SLICE_VIEWS) --early $(TOP_NETLIST) -j $(THREADS) --out $(CI_OUT)/ci_top_early

# The project's floorplan and scan check on the placed slice
ci-floorplan: slice-check

# The RTL against release 2.1's in lockstep, every gate's enable stuck at 0, and the codes of both
# releases' RTL on the workload run, cycle by cycle
ci-gating:
	$(MAKE) lockstep
	$(MAKE) gate-faults
	$(MAKE) release-crosscheck

