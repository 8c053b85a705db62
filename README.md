# Cookstown-DMU demura engine

The demura engine of an RGBG OLED display driver, in IHP SG13G2 at 137 MHz. It
takes four quarter-width pixel streams of a 1080 x 2400 panel, renders every
emitter from three neighbouring pixels of its colour, adds a per-emitter offset
interpolated between four gray-level anchors, and sends 12-bit codes to the
source-driver latches. It is built as one slice partition, `dmu_slice`, with
four 256 x 64 SRAM banks, hardened once and placed four times under the top
level `dmu_top`, which holds the APB registers, the pixel distributor with the
halo exchange, the coefficient loader and the line timing.

![Routed slice, 2,200 x 620 um: banks at both ends, lanes in the mid-height channels](doc/images/dmu_slice_routed.png)

The picture is the routed slice of `make slice-views` (build/dmu_slice/final),
drawn at 800 pixels by `flow/common/picture.tcl`.

## Status

The slice passed its whole sign-off with SIGNOFF PASS on every check (run
`slice_full`, RTL of commit e3d3c6f, layout flow of commit 0596fb2), but its
GDS was written again after that run, so no slice run has judged the GDS that
the top now holds. The top is routed, its GDS holds the four slices, and its
last whole sign-off run (`topbe_full3`, on commit fa9b7c8 with the top flow of
the commit that follows it) ends SIGNOFF OPEN: 27 checks pass, setup +0.592 ns
and hold +0.105 ns at the worst corners, IR drop 1.01% of the 1.5% limit
(without the slices' own current), and four checks stand in `signoff/pending`:
drc (off-grid pin shapes inside the kit's SRAM cells nested in the slices, a
'tool:' row that `make drc-macros-top` stands in for), lvs and levels (the
slice GDS named above), and record. The design as a whole is therefore not
signed off. Excerpts are in `runs/signoff_slice.rst`, `runs/signoff_top.rst`
and `runs/top_signoff_3.rst`.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner with OCV | 7.30 ns | slice setup +0.560 ns, hold +0.056 ns (fast) | `slice_full` |
| top timing, both modes and corners | met | setup +0.592 ns slow, hold +0.075 ns fast (shift) | `topbe_full3` |
| read latency, every bank (requirement 6) | 4 clocks | 4 clocks; least slack of the four cycles +0.786 ns setup, +0.042 ns hold | `runs/flat_timing.rst` |
| line throughput | at most 135 clocks | 135 (`FIGURE code_clocks`) | bench `workload` |
| coefficient line | at most 270 clocks | 270 (`FIGURE coef_clocks`) | bench `workload` |
| slice cells | 15,500 planned, 31,000 limit | 25,240 after synthesis, 24,256 logic | `slice_full` |
| top cells outside the slices | 9,000 planned, 18,000 limit | 9,583 after synthesis | top synthesis |
| slice utilization at RTL freeze | 52% | 57.1% routed, 53.8% placed (own definition) | `make slice-check` |
| slice regions | at most about 60% | 59.2% centre, 55.5% and 55.8% channels | `make slice-check` |
| static IR drop, slice | 1.5% per rail | 0.047% VDD and VSS at 36.2 mW | `slice_full` |
| static IR drop, top | 1.5% per rail | 1.01% (estimate: slices' current left out) | `topbe_full3` |
| strip aspect ratio | about 16:1 | 11.5:1 (8,871 x 771 um) | top floorplan |
| slice aspect ratio | about 4:1 | 3.5:1 (2,200 x 620 um) | slice floorplan |
| channels between slices | at most 30 um | 20.16 um | top floorplan |
| DRC and LVS | clean, no waiver | slice clean; top LVS clean, main DRC clean outside the kit's SRAM cells | `slice_full`, `topbe_full`, `lead_top_drc` |
| mutants | 26 of 30, 14 of 20 in control | top 26 and 19, slice 26 and 17 | `verif_top`, `halo_slice` |
| coverage | 90% lines and branches | top 99.7% and 98.7%, slice 99.8% and 98.7% | same runs |

The strip and the slices are squatter than the requirement asks because the
slice came out at 25,000 cells instead of 15,500 (the configuration is held
three times for an exact commit, and the kit has no flip-flop with an
enable), and the spine needs 128.5 um for the wires that cross the strip
centre. The open items are listed in `signoff/pending`.

## RTL freeze

The RTL is frozen at the skew-flag change. The die-area goals are the outlines
that give 52% slice utilization at freeze: slice 2,200.32 x 661.50 um (175
rows), top 8,871.36 x 812.70 um. The layouts above still use 164 rows.

## What was run and what was not

Run: the testbench (12 runs) on the RTL in the simulator and in Verilator;
gate-level simulation of both levels; mutants and coverage at both levels;
equivalence and the RTL check of both levels' final netlists; the slice's
whole sign-off; the top's whole sign-off up to its DRC; flat timing of the
routed top with four routed slices in both modes at the slow and fast corners;
the project's scan shift, reset, floorplan and equivalence checks.

Not run: the kit's extra DRC rules at the top to completion; a sign-off of the
top on the RTL after the skew-flag change; `make signoff` end to end from a
clean checkout (its parts were run one by one); metal density fill (left to
the chip). `make ci` was run in a clean clone and passed in 9 minutes.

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
| `make signoff` | every level from a clean checkout to GDS, sign-off of both, and the project's own checks |
| `make handoff` | the top's GDS, LEF, Liberty, netlist and parasitics |

`build/` is where everything is built; make it a link to a scratch disk.

## Documents

* [doc/specification.rst](doc/specification.rst): the function, ring, read pipeline, halo order, configuration, resets and test
* [doc/interface.rst](doc/interface.rst): ports, registers, and the outcome where requests meet
* [doc/floorplan.rst](doc/floorplan.rst), [doc/top_floorplan.rst](doc/top_floorplan.rst): the floorplans with their sizes derived
* [doc/design_review.rst](doc/design_review.rst): the review findings and the runs that cover them
* [doc/integration.rst](doc/integration.rst): what the chip must provide
* [runs/](runs/): the run table and a record of each run that decided something
