# Cookstown-DMU demura engine

The demura engine of an RGBG OLED display driver, in IHP SG13G2, in two speed
grades on one layout: 160 MHz (`clk` at 6.25 ns, for 240 Hz panels) and
137 MHz (7.30 ns). It takes four quarter-width pixel streams of a 1080 x 2400
panel, renders every emitter from three neighbouring pixels of its colour,
adds a per-emitter offset interpolated between four gray-level anchors, and
sends 12-bit codes to the source-driver latches. It is built as one slice
partition, `dmu_slice`, with four 256 x 64 SRAM banks, hardened once and
placed four times under the top level `dmu_top`, which holds the APB
registers, the pixel distributor with the halo exchange, the coefficient
loader and the line timing.

![Routed top, 10,010 x 707 um, drawn from its merged GDS: the four slices in a row, each with its SRAM banks (blue), read-capture registers (magenta), lane fences (green) and other cells (grey), under the spine's cells (orange); clock gates in yellow and spare cells in cyan](doc/images/dmu_top_routed.png)

The picture is a generated file (`make pictures`, `flow/common/gds_picture.py`);
the slice's own picture is in the slice floorplan description.

Release 3.4 is release 3.3 with five buffers added on the routed top, one at
the `test_mode` input of each reset gate, so that the hand-off's timing views
agree with the netlist at every port. Both modes hold `test_mode` constant,
and its tree kept edges of up to 1.2 ns; the open timer carried the held
input's slow edge into each gate's output, the router's timer, which writes
the views, did not, and `presetn`'s shift-mode recovery read 0.066 ns more
slack in the view than in the netlist. A scripted stage after the routed ECO
now drives each held input that is slower than its gate's live inputs from a
buffer beside the gate (top floorplan description, Timing ECO and hand-off).
Every other cell and wire of the top is release 3.3's but one delay cell,
shifted by 0.48 um, and 12 nets routed again; RTL, constraints, outline,
signal pins, register map, `ID` (0x444D5503) and the slice are release
3.3's. It is signed off at both grades with the sign-off configurations
`dmu_slice_f160`, `dmu_top_f160` (160 MHz) and `dmu_slice`, `dmu_top`
(137 MHz). The layout record is `runs/layout_release_3_4.rst`; release 3.3's
wide-line mend and new top layout are described in
`runs/layout_release_3_3.rst`, release 3.2's halo mend in
`runs/layout_release_3_2.rst`, release 3.1's mends in
`runs/layout_release_3_1.rst` and release 3.0's design in
`runs/layout_release_3_0.rst`.

| target | specification | 160 MHz | 137 MHz | run |
|---|---|---|---|---|
| core clock, slow corner with OCV | 6.25 ns / 7.30 ns | slice setup +0.142 ns, hold +0.080 ns (fast) | slice setup +1.013 ns, hold +0.080 ns | `slice_f160`, `slice_full` |
| top timing, both modes and corners | met | setup +0.111 ns (func), +4.512 ns (shift); hold +0.089 ns (func, fast), +0.062 ns (shift, fast) | setup +1.161 ns (func), +5.562 ns (shift); hold as at 160 MHz | `top_f160`, `topbe_full` |
| power, slice, whole workload run | at most 29.2 / 25.0 mW | 23.99 mW | 20.40 mW | `slice_f160`, `slice_full` |
| power, top with four slices | at most 147.0 / 126.0 mW | 132.31 mW | 112.67 mW | `top_f160`, `topbe_full` |
| power at 240 Hz, a line every 271 clocks (the project's own figure) | none | release 3.2's, not run again: slice 31.18 mW; top 164.09 mW (39.39 mW own cells and four slices) | | `make power-240hz` |
| port budgets | pixels 2.9 ns, coefficients 3.3 ns in, codes 2.6 ns out, APB 9.0 ns | as specified | as specified | same runs |
| read latency, every bank (requirement 6) | 4 clocks | 4 clocks; least slack of the four cycles +0.427 ns setup, +0.102 ns hold | +1.477 ns setup | `flat_timing_34` |
| flat design, every path class, both modes and corners | met | least setup +0.039 ns (inputs: `rst_n`), +0.103 ns (registers); hold +0.062 ns (inputs, shift), +0.080 ns (registers) | least setup +1.153 ns | `flat_timing_34` |
| line throughput / coefficient line | at most 135 / 270 clocks | 135 / 270 | 135 / 270 | bench `workload` |
| static IR drop | 1.5% per rail at each level | slice 0.07%, top 1.18% (VSS; VDD 0.47%) | slice 0.06%, top 1.00% (VSS) | same runs |
| DRC and LVS | clean, no waiver | clean at both levels (all rules in the slice; main rules at the top with the signed-off slice as a black box; the project's own TM2.bR at both); the kit's extra rules at the top: not run on this release (below) | same GDS | same runs |
| mutants | 85% (70% in control) | slice 27/30 and 19/20, top 26/30 and 17/20 | same draw | same runs |
| coverage | 90% lines and branches | slice 99.6% and 96.9%, top 99.8% and 98.5% | | same runs |
| slice cells / top cells outside the slices | 31,000 / 18,000 limit | 21,546 / 10,867 after synthesis | | same runs |
| die areas | at most 1,456,000 / 7,450,000 um2 | 1,455,938 / 7,075,612 um2 | | same runs |
| first cell at every top port | within the port-net bound | 785 ports judged, longest port net 15.5 um (bound 34.0 um), farthest first register 73.9 um from its pin (bound 100 um) | | `make top-port-check` |
| hand-off views against the netlist | at most 0.015 ns optimistic | at most 0.0046 ns optimistic at every port (presetn's shift-mode recovery, slow corner; every other port 0.0029 ns) and 0.0124 ns pessimistic, with `sg13g2_buf_2` and `sg13g2_buf_1`; no port listed | same | `make handoff-check` |
| top GDS | each standard cell once | 194 kit cells as in the kit | | `make top-gds-check` |

The figures come from the whole sign-off runs of the release build of commit
0a9c5e8 (`runs/release_3_4.rst`); the worst path of each mode and corner is
in `runs/worst_paths_release_3_4.rst`, and the flat runs by slice and bank in
`runs/flat_timing_release_3.4_f160.rst` and
`runs/flat_timing_release_3.4_137.rst`. Every run that decided something has
a row in `runs/runs.csv`.

## Status

Release 3.4 is signed off at both levels and both grades. In the release
build all four configurations give SIGNOFF PASS, with the lock compared, the
power goals met and the figures compared with `runs/signoff.csv`, and with
the project's own DRC rule for TM2.bR at both levels; the flat runs at both
grades show no negative slack, the hand-off's views agree with the netlists
at every port within the check's bounds, with no port listed, and the
project's own checks pass: scan shift through all 24 chains, four-state reset
at both levels, equivalence, the gated-clock report, the floorplan checks of
both levels, the port-wire check, the GDS cell check, the reset-order check,
the wide-line rule on the merged top and on its small test layouts, the
slice's supply points against the top's straps, the LEF comparison with
releases 1.1 and 2.1 (the supply straps moved back by release 3.3's change),
and the lockstep and code cross-check with release 2.1's RTL as mended
(`tests/README.rst`). The bench's run list holds every run; none is pending.

Open:

* The top's static drop on VSS rose from 0.43% to 1.18% at 160 MHz (1.00% at
  137 MHz), within the specification's 1.5% but short of release 3.2's
  margin; VDD stays at 0.47%. The worst point is in the band under slice 3
  (9164.84, 3.99 um). With the pairs 5.0 um apart the first VSS strap
  (15.41 to 21.41 um) reaches past the band's TopMetal1 straps, which end at
  the slices' edge, and the grid step joins it to them only in the three gaps
  (3 TopVia2 arrays, where release 3.2 had 128 over the band's straps), so the
  band's VSS rails are fed through the gaps and the next strap. A first pair
  that fits the band, such as straps of 5.0 um at 5.0 um spacing, would need
  a new layout of the top; not tried in releases 3.3 and 3.4
  (`runs/layout_release_3_3.rst`).
* The kit's extra DRC rules at the top: not run on the tops of releases 3.3
  and 3.4. On release 3.0's top the main rules and extra parts 1, 2, 3 and 5
  ended clean and parts 0 and 4 did not finish in 5 hours 3 minutes
  (`runs/extra_drc_release_3_0.rst`); the cause is in the kit's deck
  (`runs/extra_drc_release_2_1.rst`).
* The strip is 14.2:1 against about 16:1 after three attempts (`tb/pending`);
  not tried again in this release.

## What was run and what was not

Run for release 3.4: both timers' edges at every cell output of release 3.3's
hand-off netlists (slow corner, both modes), which found the five reset gates
and no other cell; the held-input stage on release 3.3's routed top, and a
first form of it inside the ECO (not kept); both layouts built from RTL in a
clean clone and the whole sign-off of both levels at both grades; the flat
runs in both modes at the slow and fast corners at both grades; the project's
scan, reset, equivalence, gated-clock, floorplan, port-wire, GDS,
reset-order, wide-line rule and supply-point checks; the hand-off with its
check at both grades and two drivers, the check on a copy of release 3.3's
drop (fails on `presetn`), the check of its five planted faults, and the LEF
comparison; `signoff run --release` on all four configurations; and CI (`.ci/run`), which runs the testbench, coverage and
mutants at both levels, the lockstep and code cross-check with release 2.1's
RTL as mended and every clock gate's enable stuck at 0. The testbench (16
runs, all in the design's list) ran on the RTL at both grades and on both
levels' netlists in the sign-off runs.

Not run for release 3.4, as the RTL and the slice are release 3.3's: the 240
Hz power runs (release 3.2's figures stand), `make prove-mutants` and `make
mutant-replay` (release 3.2's results stand), and the probes on copies of the
RTL described for release 3.2.

Not run: `signoff run --release` (the release bars) on release 3.3 (on
release 3.4 it passed on all four configurations); metal density fill (left to the chip); the kit's extra DRC rules on the tops
of releases 3.3 and 3.4 (above); the cross-check on release 2.1's and this
release's routed netlists (`make release-crosscheck-netlists`).

Known weaknesses: the kit's DRC deck, as installed, marks no gap between
two wide TopMetal2 straps (its TM2.bR is a shielded separation, and a wide
line shields its own edge), so that rule rests on the project's own form of
it (`signoff/rules/wide_metal.drc`, tested on six small layouts); the top's
placement follows the supply grid's shapes, so a change of the grid alone
gave a new placement and thinner setup margin at 160 MHz (+0.111 ns
against release 3.2's +0.270 ns); the routed ECO adds logic (a copy of a
reset gate and its inverter) and the held-input stage five buffers that
synthesis did not write, held to the RTL by the equivalence checks; in the
shift mode the open timer still prices the arc from each reset gate's
synchronized release, which `test_mode` leaves without effect, and reads the
gates' output edges up to 0.125 ns slower than the router's timer,
which writes the views, though no port's slack moves by more than 0.0046 ns
(`runs/layout_release_3_4.rst`); the held-input stage's legalization moved
one locked delay cell by 0.48 um; the layouts repeat exactly only at the pinned thread
count (`THREADS = 4`); the spare flip-flops take the clock; the top now never sends
a slice a right halo before its line start nor a left halo in the clock in
which a line start waits for group 0, so the slice's rules for those cases
are not reached by the top's bench: the slice's coverage reads 99.6% of lines
and 96.9% of branches, and its mutant 26 survives, missed by both lockstep
benches as well (`runs/layout_release_3_2.rst`); that a right halo needs its
line number is reasoned, not simulated, since within the permitted skew the
bench passes without it; of the top's surviving mutants, 7, 15, 25, 93 and
97 stay survivors as in release 3.1, 101 (release 3.1's 100) and the new 10
are equivalent by reasoning only (`tb/README.rst`); release 1.x's slice 28
and 97 and release 2.0's top 96, 15 and 24 stay undecided, and `make
prove-mutants` fails, because its proof of top 16 in the surroundings of
slice 1 ends without a verdict (no relation found between the registers of
the synthesized surroundings and their RTL), while top 16 alone is refuted
and the bench catches it; the bench checks that a commit transfer goes on
unchanged only through `CTRL.COMMIT` and the staging registers, and an
unlisted write that aliased `STATUS` would not be seen while `STATUS` reads
0; `RING` reads one word fewer than release 2.1 in the clock after a beat,
since a beat reaches the ring a clock later; the router writes 559.7 um of
21 nets' non-default-rule wire near pins as taper in the top's last routing
(a warning, DRT-9919, in the held-input stage; 743.6 um of 23 nets in the
ECO's first pass).

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts, the
IHP SG13G2 PDK, Verilator, OpenROAD, KLayout with its Python module, `patch`
and Python 3. The team's own synthesis, place-and-route, simulation and
equivalence tools, their versions, and the step each runs are listed in
[tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `make ci` (or `.ci/run`) | the test command: the 160 MHz files against the 137 MHz ones, lock, design, testbench, coverage and mutants at both levels (160 MHz) and the testbench at 137 MHz, the slice flow through placement with its checks, equivalence, early sign-off of every level, the floorplan check, the project's TM2.bR rule on its test layouts, the lockstep and code cross-check with release 2.1 and the gate-fault check |
| `make slice-views`, `make top-final` | the layouts: the slice with its views, then the top with the four slices |
| `make signoff` | both layouts from a clean checkout, sign-off of each level at both grades, and the project's own checks |
| `make handoff`, `make handoff-check` | the hand-off in `build/handoff` (views and, for each grade, constraints and budgets), and its check |
| `make power-240hz` | the project's own power runs at 240 Hz at both levels |
| `make top-port-check`, `make top-gds-check`, `make lef-check` | the wire from each top port to its first cell, the merged GDS's kit cells, each level's LEF pins against release 2.1's |
| `make top-wide-metal`, `make rules-check`, `make top-slice-sources-check` | the project's TM2.bR rule on the merged top and on six small test layouts; the slice's sign-off supply points against the routed top's straps |
| `make lockstep`, `make gate-faults`, `make release-crosscheck`, `make release-crosscheck-netlists` | release 2.1's RTL with the three mends beside this one; every gate's enable stuck at 0; both releases' codes on the workload run, RTL and netlists |
| `make top-extra-drc` | the kit's extra DRC rules on the top, under a time-out (`TOP_EXTRA_DRC_MINUTES`, 240 by default) |
| `make power-table`, `make clock-power`, `make worst-paths`, `make spares-list`, `make flat-tables`, `make handoff-manifests`, `make grade-files` | the generated records and the 160 MHz configurations |
| `make eco`, `make eco-timing`, `make eco-own-checks` | a metal-only ECO on the main flow's routed top with the patches of `eco/series` (empty on the main line) |
| `make pictures` | the layout pictures |

`build/` is where everything is built; make it a link to a scratch disk. The
layouts repeat exactly at the pinned thread count, `THREADS = 4`.

## Hand-off

`make handoff` builds both levels and writes, into `build/handoff`, one GDS
(the top's with the four slices merged), LEF, netlist and set of parasitics
per level, timing views of the functional and the shift mode at the slow,
fast and typical corners (one set serves both grades), plain SDC for each
grade, mode and corner, and the port budgets of both levels for each grade. A
manifest lists every file with its size and SHA-256. `make handoff-check`
loads the views as a chip team would and fails on a missing or unread view,
an unconstrained port or a mismatch between a view and its netlist, at both
grades, in each mode and with two drivers on the inputs: a view may read at
most 0.015 ns more slack than the netlist at any port, and at most 0.080 ns
less; no port is listed beyond these bounds.
[doc/integration.rst](doc/integration.rst) says what the chip must provide,
what changed from release 3.3 to 3.4 and before, the power at each grade for
the chip's power plan, and every spare cell.

## Releases

Release 3.4 is commit 0a9c5e8. Its clean clone built both layouts from RTL
with `make signoff` at `THREADS=4`: SIGNOFF PASS on `dmu_slice_f160` and
`dmu_slice` (30 checks each) and on `dmu_top_f160` and `dmu_top` (31 checks
each), with the lock, the levels and the recorded figures compared, every own
check passing, and the top's GDS, DEF and netlist byte for byte the working
build's (`runs/release_3_4.rst`). `make handoff` (52 files; 16 changed from
release 3.3's drop), `make handoff-check` (both grades, both modes, every
corner, two drivers, no port listed) and `make lef-check` then passed on it;
`make handoff-check-bad` caught all five planted faults on the working
build's identical drop. `signoff run --release` passed on all four
configurations. `.ci/run` passed in a clean clone of commit
32bc3c6, whose checks are the release commit's, in 39 minutes 28 seconds, and
in a clean clone of commit 4606497, with the release's records, in 36 minutes
45 seconds.

Release 3.3 is commit 95a086c. Its clean clone built both layouts from RTL
with `make signoff` at `THREADS=4` on commit a3a4036: the slice passed
(SIGNOFF PASS on `dmu_slice_f160` and `dmu_slice`, 30 checks each), and the
top failed one check (a slow edge at `u_slice3/test_mode`, from the first form
of the reset gate's copy). On commit 95a086c the same clone built the top's
ECO and final stages again (the top GDS byte for byte that of the working
build) and passed `make top-signoff` (SIGNOFF PASS on `dmu_top_f160` and
`dmu_top`, 31 checks each, with the lock, the levels and the recorded figures
compared), every own check of `make signoff`, `make handoff` and `make
lef-check` (`runs/release_3_3.rst`); `make handoff-check` failed on one
listed port, `presetn`'s shift-mode recovery (0.066 ns against 0.060 ns;
mended in release 3.4).
`make handoff-check-bad` caught all five planted faults. `signoff run --release` was not run on this
release. `.ci/run` passed in a clean clone of commit 50ecff7 in 36 minutes 18
seconds; the commits after it change the ECO's reset gate copy, the LEF check
and records, none of which CI runs.

Release 3.2 is commit cc93d2d. A clean clone of it passed `make signoff` in
32 minutes 21 seconds at `THREADS=4`: both layouts built from RTL, SIGNOFF
PASS on `dmu_slice_f160` and `dmu_slice` (30 checks each) and on
`dmu_top_f160` and `dmu_top` (31 checks each), with the lock, the levels and
the recorded figures compared, every own check passing, and every final file
of both levels byte for byte the working build's (`runs/release_3_2.rst`).
`make handoff` (52 files; 28 changed from release 3.1's drop, the slice's 24
unchanged), `make handoff-check` (both grades, both modes, every corner, two
drivers), `make handoff-check-bad` (all five faults caught) and `make
lef-check` then passed on it, and `signoff run --release` passed on all four
configurations.
`.ci/run` passed in another clean clone of commit cc93d2d in 15 minutes 27
seconds, and in a clean clone of commit 153e582, with the release's records
and scripts, in 15 minutes 56 seconds.
Commit 7ab9d95 after it changes two documents only: the interface
description (what a stream that leaves out or adds a line start costs its
slice and the slices beside it) and the specification (when a line start
waits for group 0). The RTL, bench, layout and figures stay release 3.2's.

Release 3.1 is commit fecc58f. A clean clone of it passed `make signoff` in
24 minutes 16 seconds at `THREADS=4`: both layouts built from RTL, SIGNOFF
PASS on `dmu_slice_f160` and `dmu_slice` (30 checks each) and on
`dmu_top_f160` and `dmu_top` (31 checks each), with the lock, the levels and
the recorded figures compared, every own check passing, and every final file
of both levels byte for byte the working build's (`runs/release_3_1.rst`).
`make handoff` (52 files, all changed from release 3.0's drop), `make
handoff-check` (both grades, both modes, every corner, two drivers), `make
handoff-check-bad` (all five faults caught) and `make lef-check` then passed
on it, and `signoff run --release` passed on all four configurations.
`.ci/run` passed in clean clones of commit 4569e2d, whose checks are the
release commit's (15 minutes 7 seconds), and of commit b6f1992, with the
records of the release (12 minutes 38 seconds).

Release 3.0 is commit dd3a107. A clean clone of it passed `make signoff` in
34 minutes 7 seconds at `THREADS=4`: both layouts built from RTL, SIGNOFF
PASS on `dmu_slice_f160` and `dmu_slice` (30 checks each) and on
`dmu_top_f160` and `dmu_top` (31 checks each), with the lock, the levels and
the recorded figures compared, every own check passing, and every final file
of both levels byte for byte the working build's (`runs/release_3_0.rst`).
`make handoff` (52 files), `make handoff-check` (both grades, both modes,
every corner, two drivers), `make handoff-check-bad` (all five faults caught)
and `make lef-check` then passed on it, and `signoff run --release` passed on
all four configurations. `.ci/run` passed in clean clones of commit 3ad0d54
(15 minutes 18 seconds) and of commit c6bc6f7, whose checks are the release
commit's (13 minutes 9 seconds).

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
is commit ee67e94, release 2.1 is commit 5f30808, release 3.0 is commit
dd3a107, release 3.1 is commit fecc58f, release 3.2 is commit cc93d2d,
release 3.3 is commit 95a086c and release 3.4 is commit 0a9c5e8. Release
2.1 is release 2.0 with a metal-only ECO at the top (the patches that its
commit holds in `eco/`), signed off as `dmu_top_eco`; its
scripts stay in the tree (`eco.mk`, `flow/eco`) and run at that commit. Each
builds from a clean checkout of its commit with `make signoff` and `make
handoff`, with `build/` linked to an empty folder; their records are
`runs/release_1.rst`, `runs/release_1_1.rst`, `runs/release_2_0.rst`,
`runs/release_2_1.rst`, `runs/release_3_0.rst`, `runs/release_3_1.rst`,
`runs/release_3_2.rst`, `runs/release_3_3.rst` and `runs/release_3_4.rst`.
Each was signed off against the locked limits of its time. Their sign-off configurations include
the locked limits as they stood then, so a sign-off run of an earlier release
against today's locked limits reports the lock as changed (release 2.0 added
the power goals and the bench's list of open items; release 3.0 added the
160 MHz grade's limits and took release 2.1's bench as the locked one;
release 3.1's lock no longer holds the bench). A clone of this repository
holds no tag for any of them: name them by their commits.

## Documents

* [doc/specification.rst](doc/specification.rst): the function, ring, read pipeline, halo order, configuration, resets, test and clock gating
* [doc/interface.rst](doc/interface.rst): ports, registers, and the outcome where requests meet
* [doc/floorplan.rst](doc/floorplan.rst), [doc/top_floorplan.rst](doc/top_floorplan.rst): the floorplans with their sizes derived
* [doc/design_review.rst](doc/design_review.rst): the review findings, the gating plan's among them, and the runs that cover them
* [doc/integration.rst](doc/integration.rst): what the chip must provide and what it gets
* [tb/README.rst](tb/README.rst), [tests/README.rst](tests/README.rst): the testbench and the project's own checks
* [runs/](runs/): the run table and a record of each run that decided something
