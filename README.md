# Cookstown-DMU demura engine

The demura engine of an RGBG OLED display driver, in IHP SG13G2 at 137 MHz. It
takes four quarter-width pixel streams of a 1080 x 2400 panel, renders every
emitter from three neighbouring pixels of its colour, adds a per-emitter offset
interpolated between four gray-level anchors, and sends 12-bit codes to the
source-driver latches. It is built as one slice partition, `dmu_slice`, with
four 256 x 64 SRAM banks, hardened once and placed four times under the top
level `dmu_top`, which holds the APB registers, the pixel distributor with the
halo exchange, the coefficient loader and the line timing.

![Routed slice, 2,200 x 662 um: banks at both ends, lanes in the mid-height channels](doc/images/dmu_slice_routed.png)

![Routed top, 8,871 x 813 um: the four slices in a row under the spine](doc/images/dmu_top_routed.png)

The pictures are the routed slice and top, drawn from their final DEFs by
`make pictures` (`flow/common/picture.tcl`, `flow/top/final_picture.tcl`).

## Status

Both levels are signed off: the sign-off command ends with SIGNOFF PASS on
the slice (run `slice_full`, 29 checks pass, the rest not applicable) and on
the top with the four slices (run `topbe_full`, 31 checks pass), on commit
ed0ac54: the frozen RTL, the layouts that the flow builds (routed as since
commit 2a9a151, the GDS written without dates), and the testbench of
287a8a1. Both runs compared their figures with `runs/signoff.csv`. `make signoff` from a clean
checkout (commit 6e21874) rebuilt both levels' GDS, DEF, LEF and Liberty byte
for byte and passed at both levels with every own check in 34 minutes
(`runs/make_signoff_1.rst`). The figures below come from those
runs and from the flat timing of the same layouts (`runs/flat_timing.rst`);
excerpts of the reports are in `runs/signoff_slice.rst` and
`runs/signoff_top.rst`, and every run that decided something has a row in
`runs/runs.csv`.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner with OCV | 7.30 ns | slice setup +0.545 ns, hold +0.064 ns (fast) | `slice_full` |
| top timing, both modes and corners | met | setup +0.310 ns slow, hold +0.045 ns fast (shift) | `topbe_full` |
| read latency, every bank (requirement 6) | 4 clocks | 4 clocks; least slack of the four cycles +0.955 ns setup, +0.038 ns hold | `flat_timing` |
| flat design, register paths | met | setup +0.225 ns, hold +0.038 ns | `flat_timing` |
| line throughput | at most 135 clocks | 135 (`FIGURE code_clocks`) | bench `workload` |
| coefficient line | at most 270 clocks | 270 (`FIGURE coef_clocks`) | bench `workload` |
| slice cells | 15,500 planned, 31,000 limit | 25,240 after synthesis, 24,256 logic | `slice_full` |
| top cells outside the slices | 9,000 planned, 18,000 limit | 10,293 after synthesis | `topbe_full` |
| slice utilization at RTL freeze | 52% | 52.0% routed (own definition) | `make slice-check-routed` |
| slice regions | at most about 60% | 56.0% centre, 48.8% and 50.1% channels | `make slice-check-routed` |
| static IR drop, slice | 1.5% per rail | 0.051% VDD, 0.046% VSS at 35.7 mW | `slice_full` |
| static IR drop, top | 1.5% per rail | 0.885% VDD, 0.874% VSS at 184 mW, slices' current included | `topbe_full` |
| die | slice at 52%, top from it | slice 2,200.32 x 661.50 um, top 8,871.36 x 812.70 um (7.210 mm2) | both |
| strip aspect ratio | about 16:1 | 10.9:1 | `make top-check` |
| slice aspect ratio | about 4:1 | 3.3:1 | `make top-check` |
| channels between slices | at most 30 um | 20.16 um | `make top-check` |
| DRC and LVS | clean, no waiver | clean at both levels (the top takes the signed-off slice as a black box; main rules at the top, all rules in the slice) | `slice_full`, `topbe_full` |
| mutants | 85% (70% in control) | top 27/30 and 19/20, slice 29/30 and 18/20 | same runs |
| coverage | 90% lines and branches | top 99.7% and 98.8%, slice 99.8% and 98.7% | same runs |

Open, in `signoff/pending`: the strip (10.9:1) and the slices (3.3:1) are
squatter than the requirement asks, because the slice came out at 25,000
cells instead of 15,500 (the configuration is held three times for an exact
commit, and the kit has no flip-flop with an enable) and the spine needs
128.5 um for the wires that cross the strip centre.

## RTL freeze

The RTL is frozen at the skew-flag change (commit 05e87b2). The die-area
goals are the outlines that give 52% slice utilization at freeze, and the
layouts are built to them: slice 2,200.32 x 661.50 um (175 rows, 1.456 mm2),
top 8,871.36 x 812.70 um (7.210 mm2).

## What was run and what was not

Run: the testbench (12 runs) on the RTL in the simulator and in Verilator;
gate-level simulation of both levels; mutants and coverage at both levels;
equivalence and the RTL check of both levels' final netlists; the whole
sign-off of both levels; flat timing of the routed top with four routed
slices in both modes at the slow and fast corners; the project's scan shift
(all 24 chains through the routed netlists), four-state reset, floorplan
(slice placed and routed, top routed) and equivalence checks; `make signoff` and `make ci` in clean clones (both
passed).

Not run: the kit's extra DRC rules at the top (they ran over two hours
without finishing on the strip; the slice's run applies them to every slice
cell and wire, and the top's own logic has only the main rules); metal
density fill (left to the chip). The top's static drop counts each slice at
the power of its own run, and the slices' own drop (0.05%) comes on top of
it.

Known weaknesses: the layouts repeat exactly only at the pinned thread count
(`THREADS = 4`); seven mutants survive the testbench (slice 1 of 30 and 2 of
20 in control logic, top 3 of 30 and 1 of 20), and `tb/README.rst` gives for
each why no test within the bench's limits catches it (six are equivalent by
reasoning, not by proof); in the flat design the output ports' hold reads
-0.006 ns at the fast corner because the reference register of the port
budgets moves into a slice (see `doc/integration.rst`).

## Using it

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts, the
IHP SG13G2 PDK, Verilator, OpenROAD, KLayout and Python 3. The team's own
synthesis, place-and-route, simulation and equivalence tools, their versions,
and the step each runs are listed in [tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `make ci` (or `.ci/run`) | the test command: lock, design, testbench and mutants at both levels, the slice flow through placement with its checks, equivalence, early sign-off of every level, and the floorplan check |
| `make slice-place`, `make top-place` | synthesis and placement of each level |
| `make slice-signoff` | the slice to GDS, its views for the top, and its sign-off |
| `make top-final`, `make top-signoff` | the top to GDS with the four slices, and its sign-off |
| `make signoff` | every level from a clean checkout to GDS, sign-off of both, and the project's own checks (`THREADS=4 SIGNOFF_CORES=10` as run) |
| `make pictures` | the layout pictures of this page |
| `make handoff` | the top's GDS, LEF, Liberty, netlist and parasitics |

`build/` is where everything is built; make it a link to a scratch disk.

## Documents

* [doc/specification.rst](doc/specification.rst): the function, ring, read pipeline, halo order, configuration, resets and test
* [doc/interface.rst](doc/interface.rst): ports, registers, and the outcome where requests meet
* [doc/floorplan.rst](doc/floorplan.rst), [doc/top_floorplan.rst](doc/top_floorplan.rst): the floorplans with their sizes derived
* [doc/design_review.rst](doc/design_review.rst): the review findings and the runs that cover them
* [doc/integration.rst](doc/integration.rst): what the chip must provide
* [runs/](runs/): the run table and a record of each run that decided something
