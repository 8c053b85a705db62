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

**Main line.** The main line has taken release 2.1's function as its own
(the RTL, bench and run list of its patches) and is building release 3.0: a
new layout base for a 160 MHz speed grade (`clk` at 6.25 ns, 240 Hz panels),
signed off at both grades, with the sign-off configurations `dmu_slice_f160`
and `dmu_top_f160` beside `dmu_slice` and `dmu_top`. Release 3.0 is not yet
built or signed off; every figure below is release 2.1's, from its release
commit 5f30808, which builds it.

Release 2.1 is release 2.0 with one change at the top: an APB access to an
address that the register map does not list ends with `apb_slverr`, reads 0
and changes nothing, and `ID` reads 0x444D5503 (interface description,
Registers). It was made as a metal-only ECO on release 2.0's routed top: eight
of the top's spare cells take new connections, and only wires and vias
change. The slice is release 2.0's, byte for byte. Release 2.0 gates the clock
of every register group that holds its value (specification, Clock gating)
and draws 57% of release 1.1's power.

| target | specification | measured | run |
|---|---|---|---|
| metal-only ECO | no cell added, removed, resized or moved | 0, 0, 0, 0; base layers, placement, pins, pin order, outline and clock tree unchanged; 19 nets rerouted, 8 spares used | `top_eco` |
| power, slice, whole workload run at 7.30 ns | at most 25.0 mW | 19.95 mW (release 1.1: 35.83 mW) | `slice_full` |
| power, top with four slices | at most 126.0 mW | 103.77 mW (release 2.0: 103.77 mW) | `top_eco` |
| core clock, slow corner with OCV | 7.30 ns | slice setup +0.630 ns, hold +0.061 ns (fast) | `slice_full` |
| top timing, both modes and corners | met | setup +0.364 ns (func, slow), +0.435 ns (shift); hold +0.084 ns (func), +0.063 ns (shift, fast) | `top_eco` |
| new paths | met | error decode (`pclk`, 20 ns) +13.66 ns setup, +0.371 ns hold; ID term into `read_data[0]` (`clk`) +0.386 ns setup, +0.269 ns hold (router's timer, slow and fast) | `make eco-timing` |
| clock-gating checks, both modes and corners | met | slice +0.729 ns setup, +0.393 ns hold; top as release 2.0 (+1.097 ns, +0.215 ns) | `slice_full`, `topbe_full` |
| read latency, every bank (requirement 6) | 4 clocks | 4 clocks; least slack of the four cycles +0.630 ns setup, +0.061 ns hold | `flat_timing_21` |
| flat design, every path class, both modes and corners | met | least setup +0.307 ns (inputs), hold +0.061 ns (registers) | `flat_timing_21` |
| line throughput | at most 135 clocks | 135 (`FIGURE code_clocks`) | bench `workload` |
| coefficient line | at most 270 clocks | 270 (`FIGURE coef_clocks`) | bench `workload` |
| slice cells | 15,500 planned, 31,000 limit | 21,290 after synthesis | `slice_full` |
| top cells outside the slices | 9,000 planned, 18,000 limit | 9,523 after synthesis of the patched RTL (release 2.0: 9,510) | `top_eco` |
| slice die area | at most 1,456,000 um2 | 1,455,938 um2 (2,484.96 x 585.90 um) | `slice_full` |
| top die area | at most 7,450,000 um2 | 7,075,612 um2 (10,009.92 x 706.86 um) | `top_eco` |
| slice aspect ratio | about 4:1 | 4.2:1 | `make slice-check-routed` |
| strip aspect ratio | about 16:1 | 14.2:1 (open, below) | `make eco-floorplan` |
| channels between slices | at most 30 um | 20.16 um | `make eco-floorplan` |
| static IR drop, slice | 1.5% per rail | 0.05% VDD, 0.06% VSS at 19.95 mW | `slice_full` |
| static IR drop, top | 1.5% per rail | 0.32% VDD, 0.31% VSS at 103.77 mW, slices' current included | `top_eco` |
| DRC and LVS | clean, no waiver | clean at both levels (all rules in the slice; main rules at the top, with the signed-off slice as a black box); the kit's extra rules at the top: open (below) | same runs |
| mutants | 85% (70% in control) | slice 27/30 and 19/20, top 26/30 and 17/20, the draw taking a mutant in the new decode; all 34 mutants of the decode caught (`make decode-mutants`) | same runs |
| coverage | 90% lines and branches | slice 100.0% and 99.1%, top 99.8% and 99.2% | same runs |
| hand-off views against the netlist | at most 0.015 ns optimistic | at most 0.001 ns optimistic at every port, level, mode and corner; at most 0.0625 ns pessimistic (`apb_wdata[21]`, setup, slow) | `make handoff-check` |
| spares | a few hundred a level | 280 spare cells and 120 ties a level; the top has used 8 (4 NOR, 1 NAND, 3 inverters) | `doc/spares.rst` |

The figures come from the whole sign-off runs `slice_full` and `top_eco` of
the release build of commit 5f30808 (`runs/release_2_1.rst`), from the
flat run of their netlists and parasitics (`make eco-flat-timing`,
`flat_timing_21`), and from the project's own checks on the same layouts.
The top's clock-gating figures are release 2.0's run `topbe_full`, whose gates
and clock tree the ECO left as they were. The ECO's record is
`runs/eco_release_2_1.rst`, with the spares used in
`runs/eco_spares_release_2_1.rst` and the flat table by slice and bank in
`runs/flat_timing_release_2.1.rst`; release 2.0's records are
`runs/gating_release_2_0.rst` and `runs/power_release_2_0.rst`. Every run that
decided something has a row in `runs/runs.csv`.

## Status

Release 2.1 is signed off at both levels. In the release build the sign-off
command ends with SIGNOFF PASS on the slice (`signoff/dmu_slice.toml`, 30 checks passed, 4 not applicable)
and on the ECO'd top with the four slices (`signoff/dmu_top_eco.toml`,
33 checks passed, 1 not applicable), with the lock compared, the power goals and the ECO's goals met,
the `[frozen]` table held, and their figures compared with `runs/signoff.csv`.
The flat run shows no negative slack, and the project's own checks pass: scan
shift through all 24 chains, four-state reset at both levels with
`apb_slverr` and every gate's enable known, the gated-clock report, and the
floorplan checks of both levels (`tests/README.rst`).

Open:

* The kit's extra DRC rules at the top: two of their six parts have not
  finished on the top in any run so far (release 2.0's top, 210 and 300
  minutes; release 2.1's top, a third run under a stated time-out of 250
  minutes, which ended it with the main rules and parts 1, 2, 3 and 5 clean
  and parts 0 and 4 still running after 4 hours 10 minutes). The cause is in the
  kit's deck, not in the project's GDS: two of its statements take time that
  grows with the square of a merged row's length, and every row of the top
  runs the whole 10 mm strip (`runs/extra_drc_release_2_1.rst`).
* The strip is 14.2:1 against about 16:1 after three attempts (`tb/pending`),
  because a slice of 25,000 cells at the frozen area is 586 um high at 4.2:1
  and the spine needs 98 um. Not tried again in this release.
* The hand-off's timing views meet the optimistic bound through a correction
  measured with the constraints' driving cell, `sg13g2_buf_2`. A weaker
  driver gives back up to 0.052 ns of hold optimism at eleven west-end inputs
  (`apb_wdata[21]` the largest); the integration notes list each port with
  its figure for the chip to derate. The fix at its cause, first cells at the
  pins, waits for a new layout base.

## What was run and what was not

Run: the locked testbench (12 runs) on release 2.0's RTL and netlists, and
release 2.1's patched bench (the same runs, with the unlisted-address run
chained on the APB reset run) on the patched RTL and on both netlists of the
ECO'd top; the cross-check of both benches on both releases' RTL (the 2.0
bench on 2.1 fails only at `ID` and at the unlisted words of its reset run,
the 2.1 bench on 2.0 fails); mutants and coverage at both levels and 34
mutants of the new decode; equivalence and the RTL check of the ECO'd netlist
against the patched RTL; the whole sign-off of both levels; the flat run in
both modes at the slow and fast corners; the project's scan, reset,
gated-clock and floorplan checks; the hand-off views with their check; and
the kit's extra DRC rules at the top under a time-out (above).

Not run: metal density fill (left to the chip). The top's static drop counts
each slice at the power of its own run, and the slices' own drop comes on top
of it. Release 2.0's own top was not signed off again in this release's
build; its sign-off is release 2.0's record.

Known weaknesses: the layouts repeat exactly only at the pinned thread count
(`THREADS = 4`); the top's clock tree draws more power than release 1.1's
(7.21 against 6.95 mW in release 2.0's power table; the ECO left the tree as it was); the spare flip-flops take the clock, so they cost 0.29
mW a level; the ECO's router leaves the clock nets' non-default spacing
against the wires that it holds at 29 places (a warning; the LEF's spacing
holds); the top's merged GDS holds each standard cell's shapes twice, from
the merge of the kit's cells with the slice's copies (no check changes); of
the top's surviving mutants, 7, 15, 25, 31, 93, 96 and 104 are outside the
new decode and stay survivors, equivalent by reasoning or not reached by any
bench (`tb/README.rst`), and release 1.0's survivors slice 28 and 97 and
release 2.0's top 96, 15 and 24 stay undecided with longer proof budgets; the
patched bench checks that a commit transfer goes on unchanged only through
`CTRL.COMMIT` and the staging registers, not through rendered codes, and an
unlisted write that aliased `STATUS` would not be seen while `STATUS` reads 0.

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
| `make signoff` | both layouts of the main line from a clean checkout, sign-off of the slice and of the top, and the project's own checks (release 2.1: see Releases) |
| `make eco`, `make eco-timing`, `make eco-own-checks` | a metal-only ECO on the main flow's routed top with the patches of `eco/series` (empty on the main line), its timing before and after, and its own checks |
| `make eco-crosscheck`, `make decode-mutants` | both releases' benches on both releases' RTL; the mutants of the new decode |
| `make handoff`, `make handoff-check` | the hand-off views in `build/handoff`, and their check |
| `make gated-clocks`, `make lockstep`, `make gate-faults` | insertion delay and skew by gated group; release 1.1's RTL beside the gated RTL; every gate's enable stuck at 0 |
| `make top-extra-drc` | the kit's extra DRC rules on the top, under a time-out (`TOP_EXTRA_DRC_MINUTES`, 240 by default) |
| `make power-table`, `make spares-list`, `make eco-flat-tables`, `make eco-spares-table`, `make handoff-manifests` | the generated records: power by kind and unit, the spare cells, the flat table, the spares that the ECO used, the drops' manifests |
| `make prove-mutants`, `make mutant-replay` | the equivalence proofs of the surviving mutants, and the survivors replayed in the lockstep benches |
| `make pictures` | the layout pictures |

`build/` is where everything is built; make it a link to a scratch disk. The
layouts repeat exactly at the pinned thread count, `THREADS = 4`. Release
2.1's RTL and bench changes, which its commit holds as patches in `eco/`,
are part of the main line's sources.

## Hand-off

`make handoff` builds both levels and writes, into `build/handoff`, the top's
GDS with the four slices merged, LEF, Liberty of the functional and the shift
mode at the slow, fast and typical corners, netlist, parasitics at each
corner and constraints for each mode and corner in plain SDC; the slice's
abstract, timing models of both modes, netlist, parasitics and GDS; and the
port budgets of both levels. A manifest lists every file with its size and
SHA-256. `make handoff-check` loads the views as a chip team would and fails
on a missing or unread view, an unconstrained port or a mismatch between a
view and its netlist, in each mode: a view may read at most 0.015 ns more
slack than the netlist at any port, and at most 0.080 ns less.
[doc/integration.rst](doc/integration.rst) says what the chip must provide,
and what changed in the views from release 1.1 to 2.0 and from 2.0 to 2.1,
with the power for the chip's power plan and every spare cell.

## Releases

Release 2.1 is commit 5f30808. A clean clone of it passed `make signoff` in
30 minutes 56 seconds at `THREADS=4`: release 2.0's slice and top rebuilt,
the patches applied, the metal-only ECO made, SIGNOFF PASS on the slice (30
checks) and on the ECO'd top (33 checks) with the lock and the recorded
figures compared, and every own check passing, with every layout byte for
byte the working build's. `make handoff`, `make handoff-check` and `make
handoff-check-bad` then passed on it; against release 2.0's drop, 21 of the
38 files changed, none of the slice's layout files, and `signoff run
--release` passed at both levels (30 and 33 checks) (`runs/release_2_1.rst`).
`.ci/run` passed in another clean clone of it in 13 minutes 59 seconds.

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

Release 1.0 is commit 6f2f99d, release 1.1 is commit 9338eaa, release 2.0
is commit ee67e94 and release 2.1 is commit 5f30808. Each builds from a clean checkout of its commit with `make
signoff` and `make handoff`,
with `build/` linked to an empty folder; their records are
`runs/release_1.rst`, `runs/release_1_1.rst`, `runs/release_2_0.rst` and
`runs/release_2_1.rst`. Each was signed off against the locked limits of its
time. Their sign-off
configurations include the locked limits as they stood then, so a sign-off
run of an earlier release against today's locked limits reports the lock as
changed (release 2.0 added the power goals and the bench's list of open
items; release 3.0 adds the 160 MHz grade's limits and takes release 2.1's
bench as the locked one). A clone of this repository holds no tag for any of them: name them by
their commits.

## Documents

* [doc/specification.rst](doc/specification.rst): the function, ring, read pipeline, halo order, configuration, resets, test and clock gating
* [doc/interface.rst](doc/interface.rst): ports, registers, and the outcome where requests meet
* [doc/floorplan.rst](doc/floorplan.rst), [doc/top_floorplan.rst](doc/top_floorplan.rst): the floorplans with their sizes derived
* [doc/design_review.rst](doc/design_review.rst): the review findings, the gating plan's among them, and the runs that cover them
* [doc/integration.rst](doc/integration.rst): what the chip must provide and what it gets
* [tb/README.rst](tb/README.rst), [tests/README.rst](tests/README.rst): the testbench and the project's own checks
* [runs/](runs/): the run table and a record of each run that decided something
