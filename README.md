# Cookstown-DMU demura engine

The demura engine of an RGBG OLED display driver, in IHP SG13G2 at 137 MHz. It
takes four quarter-width pixel streams of a 1080 x 2400 panel, renders every
emitter from three neighbouring pixels of its colour, adds a per-emitter offset
interpolated between four gray-level anchors, and sends 12-bit codes to the
source-driver latches. It is built as one slice partition, `dmu_slice`, with
four 256 x 64 SRAM banks, hardened once and placed four times under the top
level `dmu_top`, which holds the APB registers, the pixel distributor with the
halo exchange, the coefficient loader and the line timing.

![Routed top, 10,010 x 707 um, drawn from its merged GDS: the four slices in a row, each with its SRAM banks (blue), read-capture registers (magenta), lane fences (green) and other cells (grey), under the spine's cells (orange); clock gates in yellow and spare cells in cyan](doc/images/dmu_top_routed.png)

The picture is a generated file (`make pictures`, `flow/common/gds_picture.py`);
the slice's own picture is in the slice floorplan description and in the run
record of release 2.0 (`runs/gating_release_2_0.rst`).

Release 2.0 has release 1.1's function (a black emitter, rendered level 0, is
sent as code 0, and `ID` reads 0x444D5502), registers, ports and outline, and
gates the clock of every register group that holds its value (specification,
Clock gating). Both levels are laid out again from the gated RTL, with spare
cells for later metal-only ECOs, and draw 57% of release 1.1's power.

| target | specification | measured | run |
|---|---|---|---|
| power, slice, whole workload run at 7.30 ns | at most 25.0 mW | 19.95 mW (release 1.1: 35.83 mW) | `slice_full` |
| power, top with four slices | at most 126.0 mW | 103.77 mW (release 1.1: 180.86 mW) | `topbe_full` |
| core clock, slow corner with OCV | 7.30 ns | slice setup +0.630 ns, hold +0.061 ns (fast) | `slice_full` |
| top timing, both modes and corners | met | setup +0.367 ns slow, hold +0.063 ns fast (shift) | `topbe_full` |
| clock-gating checks, both modes and corners | met | slice +0.729 ns setup, +0.393 ns hold; top +1.097 ns, +0.215 ns | same runs |
| gated groups against ungated registers | within 0.3 ns | slice groups 1.449 to 1.588 ns against 1.497 ns; top 2.903 to 3.181 ns against 3.057 ns (slow) | `make gated-clocks` |
| read latency, every bank (requirement 6) | 4 clocks | 4 clocks; least slack of the four cycles +0.630 ns setup, +0.061 ns hold | `flat_timing_20` |
| flat design, every path class, both modes and corners | met | least setup +0.310 ns (inputs), hold +0.061 ns (registers) | `flat_timing_20` |
| line throughput | at most 135 clocks | 135 (`FIGURE code_clocks`) | bench `workload` |
| coefficient line | at most 270 clocks | 270 (`FIGURE coef_clocks`) | bench `workload` |
| slice cells | 15,500 planned, 31,000 limit | 21,290 after synthesis (release 1.1: 25,286) | `slice_full` |
| top cells outside the slices | 9,000 planned, 18,000 limit | 9,510 after synthesis (release 1.1: 10,299) | `topbe_full` |
| slice die area | at most 1,456,000 um2 | 1,455,938 um2 (2,484.96 x 585.90 um) | `slice_full` |
| top die area | at most 7,450,000 um2 | 7,075,612 um2 (10,009.92 x 706.86 um) | `topbe_full` |
| slice aspect ratio | about 4:1 | 4.2:1 | `make slice-check-routed` |
| strip aspect ratio | about 16:1 | 14.2:1 (open, below) | `make top-check` |
| channels between slices | at most 30 um | 20.16 um | `make top-check` |
| outline, pins, LEF | release 1.1's | both LEFs line for line release 1.1's apart from the pins' antenna figures | `make lef-check` |
| static IR drop, slice | 1.5% per rail | 0.05% VDD, 0.06% VSS at 19.95 mW | `slice_full` |
| static IR drop, top | 1.5% per rail | 0.32% VDD, 0.31% VSS at 103.77 mW, slices' current included | `topbe_full` |
| DRC and LVS | clean, no waiver | clean at both levels (all rules in the slice; main rules at the top, with the signed-off slice as a black box); the kit's extra rules at the top: four of six parts clean, two unfinished after 300 minutes (below) | same runs |
| mutants | 85% (70% in control) | slice 27/30 and 19/20, top 26/30 and 17/20 | same runs |
| coverage | 90% lines and branches | slice 100.0% and 99.1%, top 99.8% and 99.0% | same runs |
| spares | a few hundred a level | 280 spare cells and 120 ties a level, 5,226 um2, 0.29 mW (the spare flip-flops' clock pins) | `doc/spares.rst` |

The figures come from the whole sign-off runs `slice_full` and `topbe_full`
of the release build of commit ee67e94 (`runs/release_2_0.rst`), which
repeated the working build's layouts byte for byte, from the flat run of
their netlists and parasitics (`make flat-timing`, `flat_timing_20`), and from
the project's own checks on the same layouts. The run record is `runs/gating_release_2_0.rst`,
with power by cell kind and unit in `runs/power_release_2_0.rst` and the flat
table by slice and bank in `runs/flat_timing_release_2.0.rst`; every run that
decided something has a row in `runs/runs.csv`.

## Status

Release 2.0 is signed off at both levels. In the release build the sign-off
command ends with SIGNOFF PASS on the slice (`signoff/dmu_slice.toml`, 30
checks passed, 4 not applicable) and on the top with the four slices
(`signoff/dmu_top.toml`, 31 checks passed, 3 not applicable), both with the
lock compared, the power goals met and their figures compared with
`runs/signoff.csv`; the runs that wrote those figures passed 29 and 30 checks,
since a run that records leaves its record check out. The flat
run shows no negative slack, and the project's own checks pass: scan shift
through all 24 chains with the gates in, four-state reset at both levels with
every gate's enable and gated clock known, the gated-clock report, the
floorplan checks of both levels, the LEF check against release 1.1, the
lockstep comparison with release 1.1's RTL and every gate's enable stuck at 0
(`tests/README.rst`).

Open, in `tb/pending`: the strip is 14.2:1 against about 16:1 after three
attempts (10.9:1 frozen, 13.0:1 with 4:1 slices, 14.2:1 with the words over
their slices), because a slice of 25,000 cells at the frozen area is 586 um
high at 4.2:1 and the spine needs 98 um. This release did not try again.

## What was run and what was not

Run: the locked testbench (12 runs) on the gated RTL and on both netlists of
both levels; mutants and coverage at both levels; equivalence and the RTL
check of each final netlist against the gated RTL; the lockstep comparison of
release 1.1's RTL and the gated RTL on random traffic at both levels; each of
the 248 gate instances stuck at 0 in turn (the locked bench misses 14
`second`-entry gates of the bank controller, which the workload never opens,
and the lockstep bench catches them); the whole sign-off of both levels; the
flat run in both modes at the slow and fast corners; the project's scan,
reset, gated-clock, floorplan and LEF checks; the hand-off views with their
check; and one reading of the gating plan by a reader who had no part in it
(`doc/design_review.rst`, G1 to G6).

The kit's extra DRC rules at the top run on their own (`make top-extra-drc`,
`signoff/dmu_top_drc.toml`) on the merged top with the signed-off slice as a
black box, under a stated time-out of 210 minutes and again, on the rebuilt
top, of 300 minutes, which ended both runs: the main rules and four of the six
parts of the extra rules finished with no marker, and parts 0 (181 rules) and
4 (the latch-up rules LU.c and LU.c1) had not finished after 4 hours 41 minutes
(`runs/gating_release_2_0.rst`). The extra rules at the top stay
open. Not run: metal density fill (left to the chip). The top's static drop
counts each slice at the power of its own run, and the slices' own drop comes
on top of it.

Known weaknesses: the layouts repeat exactly only at the pinned thread count
(`THREADS = 4`); the top's clock tree draws more power than release 1.1's
(7.21 against 6.95 mW), since balancing the gated registers added buffers at
the trunk taps; the spare flip-flops take the clock as leaves of the tree,
because sign-off fails a register without a clock, and so cost 0.29 mW a
level; of the eleven surviving mutants of this release, three are caught by
the lockstep benches (`make mutant-replay`) and two proved equivalent (`make
prove-mutants`), and six (top 7, 15, 24, 93, 96 and 104) stay survivors,
equivalent by reasoning or not reached by any bench (`tb/README.rst`); release
1.0's survivors slice 28 and 97 were not proved again on the gated RTL (the
checker did not decide them), and the proofs of top 96, 15, 24 and slice 97
(3,600 s each) and slice 28 (2,400 s a slice) stay undecided with longer
budgets; the gate-fault campaign sticks each slice gate in one slice
at a time.

## Building

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts, the
IHP SG13G2 PDK, Verilator, OpenROAD, KLayout with its Python module, `patch`
and Python 3. The team's own synthesis, place-and-route, simulation and
equivalence tools, their versions, and the step each runs are listed in
[tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `make ci` (or `.ci/run`) | the test command: lock, design, testbench, coverage and mutants at both levels, the slice flow through placement with its checks, equivalence, early sign-off of every level, the floorplan check, the lockstep comparison with release 1.1 and the gate-fault check |
| `make slice-views`, `make top-final` | the layouts: the slice with its views, then the top with the four slices |
| `make signoff` | both layouts from a clean checkout, sign-off of the slice and then of the top, and the project's own checks |
| `make handoff`, `make handoff-check` | the hand-off views in `build/handoff`, and their check |
| `make gated-clocks`, `make lockstep`, `make gate-faults` | insertion delay and skew by gated group; release 1.1's RTL beside the gated RTL; every gate's enable stuck at 0 |
| `make top-extra-drc` | the kit's extra DRC rules on the top, under a time-out (`TOP_EXTRA_DRC_MINUTES`, 240 by default) |
| `make power-table`, `make spares-list`, `make flat-tables`, `make handoff-manifests` | the generated records: power by kind and unit, the spare cells, the flat table, the drops' manifests |
| `make prove-mutants`, `make mutant-replay` | the equivalence proofs of the surviving mutants, and the survivors replayed in the lockstep benches |
| `make pictures` | the layout pictures |

`build/` is where everything is built; make it a link to a scratch disk. The
layouts repeat exactly at the pinned thread count, `THREADS = 4`. The steps of
release 1.1's ECO (`eco.mk`, `flow/eco/`) stay for a later ECO on this
release's routed databases; they are not part of `make signoff` or CI.

## Hand-off

`make handoff` builds both levels and writes, into `build/handoff`, the top's
GDS with the four slices merged, LEF, Liberty of the functional and the shift
mode at the slow, fast and typical corners, netlist, parasitics at each
corner and constraints for each mode and corner in plain SDC; the slice's
abstract, timing models of both modes, netlist, parasitics and GDS; and the
port budgets of both levels. A manifest lists every file with its size and
SHA-256. `make handoff-check` loads the views as a chip team would and fails
on a missing or unread view, an unconstrained port or a mismatch between a
view and its netlist, in each mode. [doc/integration.rst](doc/integration.rst)
says what the chip must provide, and what changed in the views from release
1.1 to 2.0, with the power for the chip's power plan and every spare cell.

## Releases

Release 2.0 is commit ee67e94. A clean clone of it passed `make signoff` in
31 minutes 16 seconds at `THREADS=4`: SIGNOFF PASS at both levels (30 and 31
checks) with the lock and the recorded figures compared, every own check
passing, and the GDS, DEF, LEF, netlists and Liberty of both levels byte for
byte those of the working build. `make handoff`, `make handoff-check` and
`make handoff-check-bad` then passed on it, with a manifest byte for byte the
working build's (`runs/release_2_0.rst`). `.ci/run` passed in another clean
clone of it in 14 minutes 16 seconds. The commits after it add records and
own checks (the mutants' replay and proofs, the extra DRC's outcome) and leave
the RTL, the flow, the constraints and the sign-off configurations as they
are. On a replaced build machine, with an empty build folder, commit 2aa016a
passed `make signoff` again in 27 minutes 17 seconds (SIGNOFF PASS, 30 and 31
checks, record compared), gave a hand-off byte for byte the release's, and
passed `.ci/run` in a clean clone in 12 minutes 14 seconds
(`runs/release_2_0.rst`, "Rebuilt on a replaced machine").

Release 1.0 is commit 6f2f99d and release 1.1 is commit 9338eaa. Each builds
from a clean checkout of its commit with `make signoff` and `make handoff`,
with `build/` linked to an empty folder; their records are
`runs/release_1.rst` and `runs/release_1_1.rst`. Their sign-off
configurations include the locked limits as they stood then, so a sign-off
run of an earlier release against today's locked limits reports the lock as
changed (release 2.0 added the power goals and the bench's list of open
items). A clone of this repository holds no tag for either: name them by their
commits.

## Documents

* [doc/specification.rst](doc/specification.rst): the function, ring, read pipeline, halo order, configuration, resets, test and clock gating
* [doc/interface.rst](doc/interface.rst): ports, registers, and the outcome where requests meet
* [doc/floorplan.rst](doc/floorplan.rst), [doc/top_floorplan.rst](doc/top_floorplan.rst): the floorplans with their sizes derived
* [doc/design_review.rst](doc/design_review.rst): the review findings, the gating plan's among them, and the runs that cover them
* [doc/integration.rst](doc/integration.rst): what the chip must provide and what it gets
* [tb/README.rst](tb/README.rst), [tests/README.rst](tests/README.rst): the testbench and the project's own checks
* [runs/](runs/): the run table and a record of each run that decided something
