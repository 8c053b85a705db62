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
the slice's own picture is in the slice floorplan description.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner with OCV | 7.30 ns | slice setup +0.487 ns, hold +0.063 ns (fast) | `slice_full_6` |
| top timing, both modes and corners | met | setup +0.187 ns slow, hold +0.095 ns fast (shift) | `top_signoff_9` |
| read latency, every bank (requirement 6) | 4 clocks | 4 clocks; least slack of the four cycles +0.581 ns setup, +0.063 ns hold | `flat_timing_9` |
| flat design, every path class, both modes and corners | met | least setup +0.109 ns (inputs), hold +0.063 ns (registers) | `flat_timing_9` |
| line throughput | at most 135 clocks | 135 (`FIGURE code_clocks`) | bench `workload` |
| coefficient line | at most 270 clocks | 270 (`FIGURE coef_clocks`) | bench `workload` |
| slice cells | 15,500 planned, 31,000 limit | 25,240 after synthesis | `slice_full_6` |
| top cells outside the slices | 9,000 planned, 18,000 limit | 10,317 after synthesis | `top_signoff_9` |
| slice die area | at most 1,456,000 um2 | 1,455,938 um2 (2,484.96 x 585.90 um) | `slice_full_6` |
| top die area | at most 7,450,000 um2 | 7,075,612 um2 (10,009.92 x 706.86 um) | `top_signoff_9` |
| slice utilization at RTL freeze | 52% | 52.2% routed (own definition) | `make slice-check-routed` |
| slice regions | at most about 60% | 52.7% centre, 50.6% and 53.0% channels | `make slice-check-routed` |
| slice aspect ratio | about 4:1 | 4.2:1 | `make top-check` |
| strip aspect ratio | about 16:1 | 14.2:1 (open, below) | `make top-check` |
| channels between slices | at most 30 um | 20.16 um | `make top-check` |
| static IR drop, slice | 1.5% per rail | 0.06% VDD, 0.05% VSS at 35.7 mW | `slice_full_6` |
| static IR drop, top | 1.5% per rail | 0.39% VDD, 0.43% VSS at 180.3 mW, slices' current included | `top_signoff_9` |
| DRC and LVS | clean, no waiver | clean at both levels (all rules in the slice; main rules at the top, with the signed-off slice as a black box) | `slice_full_6`, `top_signoff_9` |
| mutants | 85% (70% in control) | top 28/30 and 19/20, slice 29/30 and 18/20 | same runs |
| coverage | 90% lines and branches | top 99.7% and 98.8%, slice 99.8% and 98.7% | same runs |

The figures come from the whole sign-off runs `slice_full_6` and
`top_signoff_9` on commit 478b1fd, which the release build of commit 6f2f99d
repeated exactly, from the flat run of their netlists and parasitics
(`make flat-timing`, `runs/flat_timing.rst`) and from the project's floorplan
checks of the same layouts. Excerpts of the two sign-off reports are in
`runs/signoff_slice.rst` and `runs/signoff_top.rst`, and every run that decided
something has a row in `runs/runs.csv`.

## Status

Both levels are signed off on the frozen RTL: the sign-off command ends with
SIGNOFF PASS on the slice (run `slice_full_6`, 29 checks pass) and on the top
with the four slices (run `top_signoff_9`, 30 checks pass), both with the lock
compared and their figures recorded in `runs/signoff.csv`, and the flat run of
the same layouts shows no negative slack. The project's own checks pass on
these layouts: scan shift through all 20 chains of the routed netlists,
four-state reset at both levels, the slice's equivalence after global
placement, and the floorplan checks of the placed and routed slice and the
routed top.

The layout is the reshaped outline (`runs/slice_shape.rst`,
`runs/top_strip.rst`). The slice keeps its frozen area at 155 rows by 5,177
sites, 4.2:1. Each slice's coefficient word now enters over that slice, which
took 128 wires off the strip centre, and the spine holds 26 rows.

Open, in `signoff/pending`: the strip is 14.2:1 against about 16:1 after three
attempts (10.9:1 frozen, 13.0:1 with 4:1 slices, 14.2:1 with the words over
their slices), because a slice of 25,000 cells at the frozen area is 586 um
high at 4.2:1 and the spine needs 98 um. Two surviving mutants (top 8 and
108) are equivalent by reasoning only, since the equivalence checker did not
decide them; four more are proved equivalent (`tb/README.rst`).

## What was run and what was not

Run: the testbench (12 runs) on the RTL in the simulator and in Verilator;
gate-level simulation of both levels; mutants and coverage at both levels;
equivalence and the RTL check of both levels' final netlists; the whole
sign-off of both levels; flat timing of the routed top with four routed
slices in both modes at the slow and fast corners; the project's scan shift,
four-state reset, floorplan and equivalence checks; equivalence proofs of the
six surviving mutants (`make prove-mutants`); the hand-off views and their
check (`make handoff`, `make handoff-check`, and the check's failure on three
spoiled copies).

Not run: the kit's extra DRC rules at the top (they ran over two hours
without finishing on the strip; the slice's run applies them to every slice
cell and wire, and the top's own logic has only the main rules); metal
density fill (left to the chip). The top's static drop counts each slice at
the power of its own run, and the slices' own drop comes on top of it.

Known weaknesses: the layouts repeat exactly only at the pinned thread count
(`THREADS = 4`); the spine's global routing stops at 22 and 24 rows, so 26
rows leave the strip 0.3 points short of what the wires alone allow; the
top's ECO reads the shift mode's constraints on top of the functional ones in
one session, so its shift repairs see the functional exceptions too (the
final reports of each mode are timed from clean sessions); the timing views
model the functional mode only, and shift mode is timed on the netlist with
its parasitics.

## Building

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts, the
IHP SG13G2 PDK, Verilator, OpenROAD, KLayout with its Python module and
Python 3. The team's own synthesis, place-and-route, simulation and
equivalence tools, their versions, and the step each runs are listed in
[tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `make ci` (or `.ci/run`) | the test command: lock, design, testbench, coverage and mutants at both levels, the slice flow through placement with its checks, equivalence, early sign-off of every level, and the floorplan check |
| `make slice-place`, `make top-place` | synthesis and placement of each level |
| `make slice-placed-check` | the read pipeline of the placed slice with its tree, before routing |
| `make slice-signoff` | the slice to GDS, its views for the top, and its sign-off |
| `make top-final`, `make top-signoff` | the top to GDS with the four slices, and its sign-off |
| `make signoff` | every level from a clean checkout to GDS, sign-off of both, and the project's own checks |
| `make handoff`, `make handoff-check` | the hand-off views of both levels in `build/handoff`, and their check |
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
says what the chip must provide: the outline and pins, the power feed, the
clocks, resets, test and what was not checked at the top.

## Release 1.0

Release 1.0 is commit 6f2f99d, tagged `v1.0`. A clean clone of it passed
`make signoff` in 27.5 minutes at `THREADS=4`: SIGNOFF PASS at both levels
with the lock and the recorded figures compared, every own check passing, and
the GDS, DEF, LEF, netlists and Liberty of both levels byte for byte those of
the runs that this page quotes. `make handoff` and `make handoff-check` then
passed on it, and `signoff run --release` gave SIGNOFF PASS at both levels
(`runs/release_1.rst`). The figures above are those of the release.

## Documents

* [doc/specification.rst](doc/specification.rst): the function, ring, read pipeline, halo order, configuration, resets and test
* [doc/interface.rst](doc/interface.rst): ports, registers, and the outcome where requests meet
* [doc/floorplan.rst](doc/floorplan.rst), [doc/top_floorplan.rst](doc/top_floorplan.rst): the floorplans with their sizes derived
* [doc/design_review.rst](doc/design_review.rst): the review findings and the runs that cover them
* [doc/integration.rst](doc/integration.rst): what the chip must provide and what it gets
* [tb/README.rst](tb/README.rst), [tests/README.rst](tests/README.rst): the testbench and the project's own checks
* [runs/](runs/): the run table and a record of each run that decided something
