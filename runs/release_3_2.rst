Release 3.2 build
=================

Release 3.2 is commit cc93d2d. A clean clone of it, with ``build/`` linked to
an empty folder, ran ``make signoff THREADS=4 SIGNOFF_CORES=5``: both layouts
built from RTL, each level signed off at both grades (the two grades' runs
side by side), and the project's own checks, in 32 minutes 21 seconds, while
``.ci/run`` ran in another clone beside it.

======================== =============================================================
item                     result
======================== =============================================================
slice, 160 MHz           SIGNOFF PASS ``dmu_slice_f160``: 30 passed, record compared
slice, 137 MHz           SIGNOFF PASS ``dmu_slice``: 30 passed, record compared
top, 160 MHz             SIGNOFF PASS ``dmu_top_f160``: 31 passed, record compared,
                         levels taken from ``slice_f160``
top, 137 MHz             SIGNOFF PASS ``dmu_top``: 31 passed, record compared, levels
                         taken from ``slice_full``
timing, slice            160 MHz: setup +0.142 ns, hold +0.080 ns; 137 MHz: setup
                         +1.013 ns, hold +0.080 ns
timing, top              160 MHz: setup +0.270 ns (func, slow), +4.005 ns (shift);
                         hold +0.089 ns (func and shift, fast); 137 MHz: setup
                         +1.320 ns (func), +5.694 ns (shift), hold as at 160 MHz
power                    160 MHz: slice 23.99 mW, top with four slices 132.09 mW;
                         137 MHz: slice 20.40 mW, top 112.48 mW
function                 bench 16 runs in 12 entries at each grade, gate-level
                         simulation of both levels' netlists; coverage slice 99.6%
                         and 96.9%, top 99.8% and 98.5%; mutants slice 27/30 and
                         19/20, top 26/30 and 17/20
flat runs                no negative slack at either grade; at 6.25 ns least setup
                         +0.103 ns and hold +0.080 ns (registers); read pipeline
                         +0.427 ns setup, +0.102 ns hold; at 7.30 ns least setup
                         +1.153 ns
own checks               scan shift of the slice's 4 and the top's 20 chains (3,937
                         and 3,978 scan flops), four-state reset of both levels,
                         slice equivalence, gated-clock report, floorplan checks of
                         both levels, the top's port wires (785 ports, 0 over), GDS
                         cells (194 kit cells as in the kit) and reset order (least
                         margin 6.24 ns): all pass
======================== =============================================================

Excerpt of the 160 MHz top's run (``runs/signoff_top_f160_3_2.rst`` has every
check)::

    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dmu_top_f160: 31 passed; not applicable: frozen, rebuilt, faults

The release build repeated the working build byte for byte: every file of
both levels' final folders (GDS, DEF, LEF, netlists, timing views and
parasitics, 16 files) has the same SHA-256 in both builds, so the working
build's records and figures are the release's. The working build's own
sign-off runs of the same layouts had failed only the record check, against
release 3.1's figures (cells, cell area, wire, timed and excepted
endpoints), and the record was then taken from them (commit cc93d2d).

``.ci/run`` passed in another clean clone of commit cc93d2d, with an empty
environment and ``HOME``, in 15 minutes 27 seconds, and in a clean clone of
commit 153e582, which adds the release's records and scripts, in 15 minutes
56 seconds.

APB crossing skew
-----------------

The held APB fields' bound assumes that the skew between the ``pclk``
registers of the held fields and of the request, and between the request's
first synchronizer stage and the ``clk`` registers that read the fields, stays
within 0.5 ns (design review, V5). ``make top-held-skew`` (commit eb1825d) on
the routed top at the slow corner, with the 160 MHz sign-off run's
parasitics: the held fields are clocked at 0.372 to 0.381 ns and the request
at 0.373 ns, the first stage at 3.381 ns and the reading registers at 3.265 to
3.442 ns, so the spreads add up to 0.009 + 0.176 = 0.185 ns.

Hand-off
--------

In the same clone, ``make handoff`` wrote the 52 files of the drop (the
layouts were built): one GDS, LEF, netlist and set of parasitics per level,
the timing views, and constraints and budgets for each grade. Against release
3.1's drop (``doc/handoff_manifests_3_2.rst``) 28 files changed: the top's 24
and the four budget tables, which also give the top's slack at each slice
port; the slice's 24 files have release 3.1's SHA-256. ``make handoff-check``
passed at both grades, in both modes, at every corner and with both drivers.
Its largest differences, view slack less netlist slack:

===== ================ ================================= ===================================
level driver           optimistic                        pessimistic
===== ================ ================================= ===================================
slice ``sg13g2_buf_2`` 0.0027 ns, hold ``scan_out[0]``   0.0040 ns, setup ``stat_line_done``
slice ``sg13g2_buf_1`` 0.0025 ns, hold ``scan_out[0]``   0.0038 ns, setup ``stat_line_done``
top   ``sg13g2_buf_2`` 0.0023 ns, hold ``scan_out[3]``   0.0119 ns, setup ``code_data[188]``
top   ``sg13g2_buf_1`` 0.0021 ns, hold ``scan_out[3]``   0.0099 ns, setup ``code_data[188]``
===== ================ ================================= ===================================

beside the one listed port, ``presetn``'s recovery in the shift mode: 0.053 ns
optimistic at the slow corner with ``sg13g2_buf_2`` (0.052 ns with
``sg13g2_buf_1``), 0.028 ns typical and 0.015 ns fast, within its own bound of
0.060 ns. ``make handoff-check-bad`` failed the check on each of its five
faults, as it must, and ``make lef-check`` passed: every pin of both LEFs
equals release 2.1's (326 of the slice, 836 of the top), and both LEFs less
their antenna lines have release 1.1's SHA-256. The four steps took 21 minutes
29 seconds.

Release bars
------------

``signoff run --release`` passed on all four configurations in the release
clone, each with its own output folder: ``dmu_slice_f160`` and ``dmu_slice``
with 30 checks, ``dmu_top_f160`` and ``dmu_top`` with 31, nothing open; the
kit's extra DRC rules were not run, since the release holds over 10,000 cells
(a note of the runs).

Not run
-------

The kit's extra DRC rules on the top (more than 5 hours on release 3.0's top
without a verdict for two of its parts); the cross-check of this release's
and release 2.1's routed netlists (``make release-crosscheck-netlists``).
``make prove-mutants`` ran in the working build and failed on one proof: top
16 in the surroundings of slice 1 ended without a verdict after 35 s (no
relation found between the registers of the synthesized surroundings and
their RTL), while its other seven proofs and refutations came out as listed;
``make mutant-replay`` caught slice 16, 27 and 29 (slice 29 in the top
bench's seed 2, which needs the 300,000 clocks of ``REPLAY_TOP_CYCLES``) and
misses release 3.2's slice 26, which is listed.
