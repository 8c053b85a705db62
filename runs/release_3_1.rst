Release 3.1 build
=================

Release 3.1 is commit fecc58f. A clean clone of it, with ``build/`` linked to
an empty folder, ran ``make signoff THREADS=4 SIGNOFF_CORES=5``: both layouts
built from RTL, each level signed off at both grades (the two grades' runs
side by side), and the project's own checks, in 24 minutes 16 seconds.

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
timing, top              160 MHz: setup +0.260 ns (func, slow), +4.110 ns (shift);
                         hold +0.096 ns (func, fast), +0.067 ns (shift, fast,
                         ``presetn`` removal); 137 MHz: setup +1.310 ns (func),
                         +5.645 ns (shift), hold as at 160 MHz
power                    160 MHz: slice 23.99 mW, top with four slices 129.83 mW;
                         137 MHz: slice 20.40 mW, top 110.55 mW
function                 bench 15 runs in 12 entries at each grade, gate-level
                         simulation of both levels' netlists; coverage slice 100.0%
                         and 99.1%, top 100.0% and 99.4%; mutants slice 28/30 and
                         19/20, top 27/30 and 17/20
flat runs                no negative slack at either grade; at 6.25 ns least setup
                         +0.103 ns (registers), hold +0.066 ns (inputs, shift); read
                         pipeline +0.427 ns (SRAM read cycle); at 7.30 ns least
                         setup +1.153 ns
own checks               scan shift of the slice's 4 and the top's 20 chains,
                         four-state reset of both levels, slice equivalence,
                         gated-clock report, floorplan checks of both levels, the
                         top's port wires (785 ports, 0 over), GDS cells (194 kit
                         cells as in the kit) and reset order (least margin 6.28
                         ns): all pass
======================== =============================================================

Excerpt of the 160 MHz top's run (``runs/signoff_top_f160_3_1.rst`` has every
check)::

    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dmu_top_f160: 31 passed; not applicable: frozen, rebuilt, faults

The release build repeated the working build byte for byte: every file of
both levels' final folders (GDS, DEF, LEF, netlists, timing views and
parasitics, 16 files) has the same SHA-256 in both builds, so the working
build's records and figures are the release's.

A first clean clone, of commit 4569e2d, ran the same ``make signoff`` in 29
minutes 37 seconds before the record held these layouts' figures: the slices
passed at both grades, and the tops failed only the record check (setup
+0.260 ns against the recorded +0.033 ns of an earlier layout, wire length
and excepted endpoints), so the figures were recorded from that run, and the
clone of fecc58f, which adds only the record and the mutant scripts' line
numbers, passed.

``.ci/run`` passed in another clean clone of commit 4569e2d, whose checks are
the release commit's, with an empty environment and ``HOME``, in 15 minutes
7 seconds, and in a clean clone of commit b6f1992, which adds the release's
records, in 12 minutes 38 seconds.

APB crossing skew
-----------------

The held APB fields' bound assumes that the skew between the ``pclk``
registers of the held fields and of the request, and between the request's
first synchronizer stage and the ``clk`` registers that read the fields, stays
within 0.5 ns (design review, V5). On the routed top at the slow corner
(run ``held_skew_31``, clock arrivals from the clock ports with the extracted
wires) the held fields are clocked at 0.342 to 0.349 ns and the request at
0.345 ns, the first stage at 3.184 ns and the reading registers at 3.124 to
3.276 ns, so the two skews add up to at most 0.004 + 0.092 = 0.096 ns.

Hand-off
--------

In the same clone, ``make handoff`` wrote the 52 files of the drop (the
layouts were built): one GDS, LEF, netlist and set of parasitics per level,
the timing views, and constraints and budgets for each grade. Every file
differs from release 3.0's drop, since both layouts are new
(``doc/handoff_manifests_3_1.rst``). ``make handoff-check`` passed in about
12 minutes at both grades, in both modes, at every corner and with both
drivers. Its largest differences, view slack less netlist slack:

===== ================ ================================= ===================================
level driver           optimistic                        pessimistic
===== ================ ================================= ===================================
slice ``sg13g2_buf_2`` 0.0027 ns, hold ``scan_out[0]``   0.0040 ns, setup ``stat_line_done``
slice ``sg13g2_buf_1`` 0.0025 ns, hold ``scan_out[0]``   0.0038 ns, setup ``stat_line_done``
top   ``sg13g2_buf_2`` 0.0024 ns, hold ``scan_out[0]``   0.0115 ns, setup ``code_data[168]``
top   ``sg13g2_buf_1`` 0.0022 ns, hold ``scan_out[0]``   0.0090 ns, setup ``code_data[168]``
===== ================ ================================= ===================================

beside the one listed port, ``presetn``'s recovery in the shift mode: 0.053 ns
optimistic at the slow corner with ``sg13g2_buf_2`` (0.052 ns with
``sg13g2_buf_1``), 0.030 ns typical and 0.015 ns fast, within its own bound of
0.060 ns. ``make handoff-check-bad`` failed the check on each of its five
faults, as it must, and ``make lef-check`` passed: every pin of both LEFs
equals release 2.1's (326 of the slice, 836 of the top).

Release bars
------------

``signoff run --release`` passed on all four configurations in the release
clone, each with its own output folder: ``dmu_slice_f160`` and ``dmu_slice``
with 30 checks, ``dmu_top_f160`` and ``dmu_top`` with 31, nothing open.

Not run
-------

The kit's extra DRC rules on the top (more than 5 hours on release 3.0's top
without a verdict for two of its parts); the cross-check of this release's
and release 2.1's routed netlists (``make release-crosscheck-netlists``).
``make prove-mutants`` ran and failed on one proof: top 16 in the
surroundings of slice 1 ended without a verdict after 31 s (no relation found
between the registers of the synthesized surroundings and their RTL), while
its other seven proofs and refutations came out as listed; ``make
mutant-replay`` caught slice 16, 27 and 29 in 67 s.
