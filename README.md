# Cookstown-DMU demura engine

The demura engine of an RGBG OLED display driver, in IHP SG13G2 at 137 MHz. It
takes four quarter-width pixel streams of a 1080 x 2400 panel, renders every
emitter from three neighbouring pixels of its colour, adds a per-emitter offset
interpolated between four gray-level anchors, and sends 12-bit codes to the
source-driver latches. It is built as one slice partition, `dmu_slice`, with
four 256 x 64 SRAM banks, hardened once and placed four times under the top
level `dmu_top`, which holds the APB registers, the pixel distributor with the
halo exchange, the coefficient loader and the line timing.

![Routed top, 10,010 x 707 um, drawn from its merged GDS: the four slices in a row, each with its SRAM banks (blue), read-capture registers (magenta), lane fences (green) and other cells (grey), under the spine's cells (orange)](doc/images/dmu_top_routed.png)

The picture is a generated file (`make pictures`, `flow/common/gds_picture.py`);
the slice's own picture is in the slice floorplan description, and the same slice
with the ECO's cells marked in the ECO's record (`runs/eco_release_1_1.rst`).

Release 1.1 sends a black emitter (rendered level 0) as code 0 whatever its
coefficient, and `ID` reads 0x444D5502. It is built as a functional ECO on
release 1.0's routed databases, so the floorplan, pins, power grid, clock trees
and all but the changed cones' wiring are those of release 1.0.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner with OCV | 7.30 ns | slice setup +0.288 ns, hold +0.059 ns (fast) | `slice_eco_4` |
| top timing, both modes and corners | met | setup +0.151 ns slow, hold +0.091 ns fast (shift) | `top_eco_2` |
| read latency, every bank (requirement 6) | 4 clocks | 4 clocks; least slack of the four cycles +0.294 ns setup, +0.059 ns hold | `flat_eco_2` |
| flat design, every path class, both modes and corners | met | least setup +0.063 ns (inputs), hold +0.059 ns (registers) | `flat_eco_2` |
| line throughput | at most 135 clocks | 135 (`FIGURE code_clocks`) | bench `workload` |
| coefficient line | at most 270 clocks | 270 (`FIGURE coef_clocks`) | bench `workload` |
| slice cells | 15,500 planned, 31,000 limit | 25,286 after synthesis | `slice_eco_4` |
| top cells outside the slices | 9,000 planned, 18,000 limit | 10,299 after synthesis | `top_eco_2` |
| slice die area | at most 1,456,000 um2 | 1,455,938 um2 (2,484.96 x 585.90 um) | `slice_eco_4` |
| top die area | at most 7,450,000 um2 | 7,075,612 um2 (10,009.92 x 706.86 um) | `top_eco_2` |
| slice utilization at RTL freeze | 52% | 52.6% routed (own definition) | `make eco-floorplan` |
| slice regions | at most about 60% | 52.8% centre, 51.0% and 53.7% channels | `make eco-floorplan` |
| slice aspect ratio | about 4:1 | 4.2:1 | `make eco-floorplan` |
| strip aspect ratio | about 16:1 | 14.2:1 (open, below) | `make eco-floorplan` |
| channels between slices | at most 30 um | 20.16 um | `make eco-floorplan` |
| static IR drop, slice | 1.5% per rail | 0.06% VDD, 0.05% VSS at 35.8 mW | `slice_eco_4` |
| static IR drop, top | 1.5% per rail | 0.39% VDD, 0.43% VSS at 180.9 mW, slices' current included | `top_eco_2` |
| DRC and LVS | clean, no waiver | clean at both levels (all rules in the slice; main rules at the top, with the signed-off slice as a black box; the kit's extra rules at the top: four of six parts clean, two unfinished after 170 minutes) | `slice_eco_4`, `top_eco_2` |
| mutants | 85% (70% in control) | top 28/30 and 19/20, slice 29/30 and 18/20 | same runs |
| coverage | 90% lines and branches | top 99.7% and 98.8%, slice 99.8% and 98.7% | same runs |
| ECO, slice | `[frozen]` and goals | pins, pin order, outline and placement unchanged; 890 cells added (at most 1,032), 552 removed (552), 0 moved, 1,697 nets rerouted (2,064); LEF byte for byte release 1.0's | `slice_eco_4` |
| ECO, top | `[frozen]` and goals | pins, pin order, outline, placement and clock tree unchanged; 381 cells added (at most 388), 16 removed (195), 0 moved, 676 nets rerouted (776); LEF byte for byte release 1.0's | `top_eco_2` |

The figures come from the whole sign-off runs `slice_eco_4` and `top_eco_2`
of the ECO'd levels on commit a2fb535, which the release build of commit
9338eaa repeated exactly, from the flat run of their netlists and
parasitics (`make eco-flat-timing`, `runs/flat_timing.rst`) and from the
project's floorplan checks of the same layouts. Excerpts of the sign-off
reports are in `runs/signoff_slice_eco.rst` and `runs/signoff_top_eco.rst`,
the ECO's record in `runs/eco_release_1_1.rst`, and every run that decided
something has a row in `runs/runs.csv`.

## Status

Release 1.1 is signed off at both levels. The sign-off command ends with
SIGNOFF PASS on the ECO'd slice (configuration `signoff/dmu_slice_eco.toml`,
run `slice_eco_4`, 31 checks) and on the ECO'd top with the four slices
(`signoff/dmu_top_eco.toml`, run `top_eco_2`, 32 checks), both with the lock
compared and their figures recorded in `runs/signoff.csv`. Each configuration
includes the same locked limits as release 1.0's, a `[frozen]` table against
release 1.0's final DEF and goals on the ECO's figures, and plants faults in
the new logic. The flat run of the same layouts shows no negative slack, and
the project's own checks pass on them: scan shift through all 20 chains,
four-state reset at both levels, the floorplan checks of the routed slice and
top, and the slice's LEF equal to release 1.0's. `make signoff` judges these
two configurations; release 1.0's (`signoff/dmu_slice.toml`,
`signoff/dmu_top.toml`) stay in the repository as it was signed off, and
`make slice-signoff top-signoff` still runs them.

The ECO is recorded in `runs/eco_release_1_1.rst`: the changed registers'
cones copied from the patched netlist (516 gates in the slice, 194 at the
top), 552 and 16 dead gates removed, and each mode repaired in a session of
its own.

Open, in `tb/pending`: the strip is 14.2:1 against about 16:1 after three
attempts (10.9:1 frozen, 13.0:1 with 4:1 slices, 14.2:1 with the words over
their slices), because a slice of 25,000 cells at the frozen area is 586 um
high at 4.2:1 and the spine needs 98 um. Two surviving mutants of the top
(8 and 108) are equivalent by reasoning only, since the equivalence checker
did not decide them; the third, 29, is release 1.0's mutant 6 in the
correction lane's position limit, which the checker proved equivalent on
release 1.0's module (`tb/README.rst`) and which the patch leaves alone.

## What was run and what was not

Run: the 1.1 testbench (12 runs) on the patched RTL in the simulator and in
Verilator, and on the ECO'd netlists; the cross-check of both releases'
benches on both releases' RTL and routed netlists; mutants, coverage and the
three faults planted in the new logic at both levels; equivalence and the RTL
check of both ECO'd netlists against the patched RTL; the whole sign-off of
both ECO'd levels with their `[frozen]` tables and goals; flat timing of the
ECO'd top with four ECO'd slices in both modes at the slow and fast corners;
the project's scan shift, four-state reset and floorplan checks on the ECO'd
netlists and layouts; the hand-off views of both releases and their check;
the kit's extra DRC rules once on the ECO'd top's merged GDS, slices and
SRAMs included, in a run of their own with a stated time-out of 170 minutes
(`signoff/dmu_top_eco_drc.toml`), which ended it: four of the six parts
(96 rules) finished with no marker, two did not finish (`runs/eco_release_1_1.rst`).

Not run to the end: the kit's extra DRC rules at the top (two of six parts
unfinished after 170 minutes). Not run: metal density fill (left to the chip). The top's static drop counts
each slice at the power of its own run, and the slices' own drop comes on top
of it. Release 1.0's own sign-off configurations (`signoff/dmu_slice.toml`,
`signoff/dmu_top.toml`) were not run again; `make signoff` rebuilds release
1.0's databases and judges the ECO'd levels.

Known weaknesses: the layouts repeat exactly only at the pinned thread count
(`THREADS = 4`); the ECO copies each changed register's whole cone from the
resynthesized netlist, so the slice's change of one gate per code bit costs
890 new cells in place of 552; the ECO moves the least setup slack of both
levels onto the changed paths (slice +0.25 ns in the router's timer where
release 1.0's cone had +0.51 ns, top read path +0.15 ns where it had
+0.74 ns); the edge repair after setup also buffers seven of release 1.0's
own nets in the slice and five at the top (one on the slice's reset chain,
which takes the flat run's least input slack from +0.109 to +0.063 ns), and
requirement 6's least setup fell from +0.581 to +0.294 ns, a cause not traced
further; release 1.0's top ECO reads the shift constraints on top of the
functional ones (release 1.1's own repairs time each mode alone); the timing
views model the functional mode only, and shift mode is timed on the netlist
with its parasitics; the 1.1 bench checks each lane's black emitters with the
slot and colour that its case gives it, not every combination, and level 1
only on green lanes.

## Building

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts, the
IHP SG13G2 PDK, Verilator, OpenROAD, KLayout with its Python module, `patch`
and Python 3. The team's own synthesis, place-and-route, simulation and
equivalence tools, their versions, and the step each runs are listed in
[tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `make ci` (or `.ci/run`) | the test command: lock, design, testbench, coverage and mutants at both levels, the slice flow through placement with its checks, equivalence, early sign-off of every level, the floorplan check, and release 1.1's patches with their bench and cross-check |
| `make slice-views`, `make top-final` | release 1.0's layouts: the slice with its views, then the top with the four slices |
| `make eco` | release 1.1: the patched tree and its synthesis, then the ECO on both levels' routed databases of release 1.0 |
| `make eco-timing` | each level's timing before and after the ECO, by mode and corner |
| `make signoff` | release 1.0's databases from a clean checkout, the ECO, sign-off of both ECO'd levels, and the project's own checks on them |
| `make handoff`, `make handoff-check` | the hand-off views of release 1.1 in `build/handoff` (`HANDOFF_RELEASE=1.0` for release 1.0's), and their check |
| `make eco-crosscheck`, `make eco-crosscheck-netlists` | both releases' benches on both releases' RTL or routed netlists |
| `make slice-signoff`, `make top-signoff`, `make own-checks` | release 1.0's own sign-off |
| `make prove-mutants` | the equivalence proofs of the surviving mutants |
| `make pictures` | the layout pictures |

`build/` is where everything is built; make it a link to a scratch disk. The
layouts repeat exactly at the pinned thread count, `THREADS = 4`.

## Hand-off

`make handoff` builds both levels and writes, into `build/handoff`, the top's
GDS with the four slices merged, LEF, Liberty at the slow, fast and typical
corners, netlist, parasitics at each corner and constraints for each mode and
corner in plain SDC; the slice's abstract, timing model, netlist, parasitics
and GDS; and the port budgets of both levels. A manifest lists every file with
its size and SHA-256. `make handoff-check` loads the views as a chip team
would and fails on a missing or unread view, an unconstrained port or a
mismatch between a view and its netlist. [doc/integration.rst](doc/integration.rst)
says what the chip must provide, and what changed in the views from release
1.0 to 1.1.

## Releases

Release 1.0 is commit 6f2f99d. A clean clone of it passed `make signoff` in
27.5 minutes at `THREADS=4`: SIGNOFF PASS at both levels with the lock and the
recorded figures compared, every own check passing, and the GDS, DEF, LEF,
netlists and Liberty of both levels byte for byte those of the runs that its
README quoted. `make handoff` and `make handoff-check` then passed on it, and
`signoff run --release` gave SIGNOFF PASS at both levels (`runs/release_1.rst`).
A clone of this repository holds no tag for it: name it by its commit.

Release 1.1 is commit 9338eaa. A clean clone of it passed `make signoff` in
33.7 minutes at `THREADS=4`: release 1.0's databases rebuilt from their frozen
sources, the ECO, SIGNOFF PASS on both ECO'd levels (32 and 33 checks) with
the lock, the `[frozen]` tables, the goals and the recorded figures compared,
and every own check passing, with the GDS, DEF, LEF, netlists and Liberty of
both releases' levels byte for byte those of the runs that this page quotes.
`make handoff` and `make handoff-check` then passed on it, with a manifest
byte for byte the working build's, and `signoff run --release` gave SIGNOFF
PASS at both levels (`runs/release_1_1.rst`). `.ci/run` passed in another
clean clone of it in 9 minutes 50 seconds.

## Documents

* [doc/specification.rst](doc/specification.rst): the function, ring, read pipeline, halo order, configuration, resets and test
* [doc/interface.rst](doc/interface.rst): ports, registers, and the outcome where requests meet
* [doc/floorplan.rst](doc/floorplan.rst), [doc/top_floorplan.rst](doc/top_floorplan.rst): the floorplans with their sizes derived
* [doc/design_review.rst](doc/design_review.rst): the review findings and the runs that cover them
* [doc/integration.rst](doc/integration.rst): what the chip must provide and what it gets
* [tb/README.rst](tb/README.rst), [tests/README.rst](tests/README.rst): the testbench and the project's own checks
* [runs/](runs/): the run table and a record of each run that decided something
