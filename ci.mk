# Continuous integration: checks on every landing, about 20 minutes

SIGNOFF ?= signoff
CI_OUT := $(BUILD)/signoff

.PHONY: ci ci-function ci-slice-flow ci-equivalence ci-early ci-floorplan ci-eco

ci: ci-function ci-slice-flow ci-equivalence ci-early ci-floorplan ci-eco
	@echo "ci: all checks passed"

# Lock, design, testbench, coverage and mutants at both levels
ci-function:
	$(SIGNOFF) run signoff/dmu_top.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/ci_top_function
	$(SIGNOFF) run signoff/dmu_slice.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/ci_slice_function

# Slice through placement, with the checks after global and detailed placement
ci-slice-flow: slice-place-global slice-place

# The placed slice's netlist against the RTL
ci-equivalence: equivalence-slice

# Constraints of every level on its placed or synthesized design
ci-early: slice-place slice-abstract top-synth
	$(SIGNOFF) run signoff/dmu_slice.toml --early $(SLICE_RESULTS)/3_5_place_dp.def -j $(THREADS) --out $(CI_OUT)/ci_slice_early
	$(SIGNOFF) run signoff/dmu_top.toml -D slice_views=$(SLICE_VIEWS) --early $(TOP_NETLIST) -j $(THREADS) --out $(CI_OUT)/ci_top_early

# The project's floorplan and scan check on the placed slice
ci-floorplan: slice-check

# Release 1.1: the ECO's patches apply, its bench passes on the patched RTL at both levels, and each
# release's bench fails on the other release's RTL
ci-eco: eco-tree
	$(SIGNOFF) run signoff/dmu_top_eco.toml --only lock,design,bench -j $(THREADS) --out $(CI_OUT)/ci_top_eco
	$(SIGNOFF) run signoff/dmu_slice_eco.toml --only lock,design,bench -j $(THREADS) --out $(CI_OUT)/ci_slice_eco
	$(MAKE) eco-crosscheck
