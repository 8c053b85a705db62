Release 3.3 build
=================

Release 3.3 is commit 95a086c. Its build ran in one clean clone, with
``build/`` linked to an empty folder, in two parts:

* ``make signoff THREADS=4 SIGNOFF_CORES=5`` on commit a3a4036 (87 min 13 s,
  beside CI and other runs): both layouts built from RTL, the slice signed
  off at both grades (SIGNOFF PASS, 30 checks each), and the top's runs
  failed one check, ``electrical``: a 0.930 ns edge at ``u_slice3/test_mode``
  against 0.75 ns at the slow corner of both grades, from the first form of
  the reset gate's copy (``runs/layout_release_3_3.rst``). The clone moved to
  later commits while the slice's runs went on; those commits changed records,
  documents and the lef and rule tests, no file that the layouts or the
  slice's runs read.
* On commit 95a086c, which feeds the copy from the nearest net of each input's
  tree: ``make top-final`` (the top's ECO and final stages again; top GDS
  byte for byte that of the working build of the same commit), ``make
  top-signoff`` (26 min 36 s), the own checks of ``make signoff``
  (``make checks CHECK_STAGE=6_final``, ``make slice-check slice-check-routed
  top-check top-gds-check top-port-check top-reset-order top-wide-metal
  rules-check``, ``make flat-timing``), and ``make handoff`` with its checks.

======================== =============================================================
item                     result
======================== =============================================================
slice, 160 MHz           SIGNOFF PASS ``dmu_slice_f160``: 30 passed, record compared
slice, 137 MHz           SIGNOFF PASS ``dmu_slice``: 30 passed, record compared
top, 160 MHz             SIGNOFF PASS ``dmu_top_f160``: 31 passed, record compared,
                         levels taken from ``slice_f160``
top, 137 MHz             SIGNOFF PASS ``dmu_top``: 31 passed, record compared, levels
                         taken from ``slice_full``
DRC                      both levels: the kit's rules and the project's own TM2.bR
                         (``own/wide_metal``), no marker
timing, slice            160 MHz: setup +0.142 ns, hold +0.080 ns; 137 MHz: setup
                         +1.013 ns, hold +0.080 ns (release 3.2's layout)
timing, top              160 MHz: setup +0.109 ns (func, slow, ``rst_n`` recovery at
                         ``u_pixel_dist.slice_line_start[0]``), +4.513 ns (shift);
                         hold +0.089 ns (func, fast), +0.062 ns (shift, fast,
                         ``presetn``); 137 MHz: setup +1.161 ns (func), +5.563 ns
                         (shift), hold as at 160 MHz
power                    160 MHz: slice 23.99 mW, top with four slices 132.31 mW;
                         137 MHz: slice 20.40 mW, top 112.67 mW
static IR drop           top: VDD 0.47%, VSS 1.18% at 160 MHz (VSS 1.00% at 137 MHz);
                         slice: 0.074% and 0.063%
function                 bench 16 runs at each grade, gate-level simulation of both
                         levels' netlists; coverage and mutants as release 3.2 (slice
                         27/30 and 19/20, top 26/30 and 17/20)
flat runs                no negative slack at either grade; at 6.25 ns least setup
                         +0.041 ns (inputs: ``rst_n``), +0.103 ns (registers), least
                         hold +0.062 ns (inputs, shift) and +0.080 ns (registers);
                         read pipeline +0.427 ns setup, +0.102 ns hold; at 7.30 ns
                         least setup +1.153 ns
own checks               scan shift of both levels, four-state reset of both levels,
                         slice equivalence, gated-clock report, floorplan checks of
                         both levels, the top's port wires (785 ports, 0 over), GDS
                         cells (194 kit cells as in the kit), reset order (least
                         margin 6.10 ns; the copy 10.30 ns), the wide-line rule on
                         the merged top (no marker) and on its six test layouts, the
                         slice's supply points on the top's straps: all pass
======================== =============================================================

Excerpt of the 160 MHz top's run (``runs/signoff_top_f160_3_3.rst`` has every
check)::

    PASS  drc          4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dmu_top_f160: 31 passed; not applicable: frozen, rebuilt, faults

The record had been renewed from the working build's slack-only runs of the
layout of commit a3a4036 (``signoff run --only slack --record``: +0.097 ns
and +1.147 ns, commit 0e4bea9); the release runs read +0.109 and +1.161 ns,
within the record's tolerance.

Hand-off (same clone, commit 95a086c): ``make handoff`` wrote the 52 files,
28 of them changed from release 3.2's drop (the top's 24 and the four budget
tables; the slice's 24 with release 3.2's SHA-256, ``make
handoff-manifests``). ``make handoff-check`` failed with 4 problems, all one
port: ``presetn``'s shift-mode recovery reads 0.0659 ns (``sg13g2_buf_2``) and
0.0653 ns (``sg13g2_buf_1``) more slack in the view than in the netlist at the
slow corner, at both grades, over the 0.060 ns that the check allows that
listed port (release 3.2: 0.053 ns). Every other port is within 0.0029 ns
optimistic and 0.0124 ns pessimistic. ``make lef-check`` passed: both LEFs
have release 1.1's sums without antenna lines (the top's with its supply
shapes moved back by this release's change) and every pin of release 2.1's
tables.
``make handoff-check-bad`` caught all five planted faults (11 min 45 s).

Not run on this release: ``signoff run --release`` (the release bars), the
240 Hz power runs, ``make prove-mutants``, ``make mutant-replay``, ``make
release-crosscheck-netlists`` and the kit's extra DRC rules at the top.

``.ci/run`` passed in a clean clone of commit 50ecff7 with an empty
environment and ``HOME`` in 36 min 18 s (beside the release build). The
commits after it change the reset gate's copy (95a086c, not a step that CI
runs), the lef check, and records and documents.
