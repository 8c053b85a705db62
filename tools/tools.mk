# Tools and their command lines

# Synthesis
SYNTHESIZER := gatesyn
SYNTH_COMMAND = $(SYNTHESIZER) tools/synth.tcl

# Placement and routing, in the ORFS flow and in the project's own steps
PLACE_ROUTE := /usr/local/bin/laypnr
PLACE_ROUTE_COMMAND = $(PLACE_ROUTE) -no_splash -threads $(THREADS) -exit

# The router's tree builder spends skew on data paths unless a bound is given
SLICE_CTS_ARGS = -sink_clustering_size 8 -max_skew 0.2
# The top's trees below its own trunk: the same bound, tighter since they drive the slices' pins
TOP_CTS_EXTRA_ARGS = -max_skew 0.08

# Simulation and equivalence: $(call SIMULATE,FILELIST,TOP,SEED) and $(call PROVE,JOB)
SIMULATOR := poppy
SIMULATE = $(SIMULATOR) sim -f $(1) --top $(2) --seed $(3)
EQUIVALENCE := eqcheck
PROVE = $(EQUIVALENCE) --config $(1)
# One mutated module against the original, for tests/prove_mutants.py
PROVE_MUTANT = sh tools/prove_mutant.sh

# Open tools for pictures and the floorplan check, which read DEF
OPEN_LAYOUT := openroad
OPEN_LAYOUT_COMMAND = QT_QPA_PLATFORM=offscreen $(OPEN_LAYOUT) -no_splash -threads $(THREADS) -exit
OPEN_LAYOUT_PYTHON = $(OPEN_LAYOUT) -no_splash -threads $(THREADS) -python -exit

# Mapping of a metal-only ECO's logic onto spare cell kinds: MAP_TOP, MAP_SOURCES, MAP_OUT, MAP_KINDS
SPARE_MAP_COMMAND = $(SYNTHESIZER) tools/spare_map.tcl
