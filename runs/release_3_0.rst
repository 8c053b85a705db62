Release 3.0 build
=================

Release 3.0 is commit dd3a107. A clean clone of it, with ``build/`` linked to
an empty folder, ran ``make signoff THREADS=4 SIGNOFF_CORES=5``: both layouts
built from RTL, each level signed off at both grades (the two grades' runs
side by side), and the project's own checks, in 34 minutes 7 seconds.

======================== =============================================================
item                     result
======================== =============================================================
slice, 160 MHz           SIGNOFF PASS ``dmu_slice_f160``: 30 passed, record compared
slice, 137 MHz           SIGNOFF PASS ``dmu_slice``: 30 passed, record compared
top, 160 MHz             SIGNOFF PASS ``dmu_top_f160``: 31 passed, record compared,
                         levels taken from ``slice_f160``
top, 137 MHz             SIGNOFF PASS ``dmu_top``: 31 passed, record compared, levels
                         taken from ``slice_full``
timing, slice            160 MHz: setup +0.090 ns, hold +0.104 ns; 137 MHz: setup
                         +0.774 ns, hold +0.104 ns
timing, top              160 MHz: setup +0.380 ns (func, slow), +4.321 ns (shift);
                         hold +0.086 ns (func, fast), +0.065 ns (shift, fast);
                         137 MHz: setup +1.430 ns (func), +5.371 ns (shift), hold as
                         at 160 MHz
power                    160 MHz: slice 23.53 mW, top with four slices 127.25 mW;
                         137 MHz: slice 20.00 mW, top 108.35 mW
function                 bench 16 items at each grade, gate-level simulation 24
                         items; coverage slice 100.0% and 99.1%, top 99.8% and
                         99.2%; mutants slice 27/30 and 19/20, top 27/30 and 17/20
flat runs                no negative slack at either grade; at 6.25 ns least setup
                         +0.049 ns (registers), hold +0.065 ns; read pipeline +0.299
                         ns (SRAM read cycle)
own checks               scan shift of the slice's 4 and the top's 20 chains,
                         four-state reset of both levels, slice equivalence,
                         gated-clock report, floorplan checks of both levels, the
                         top's port wires (785 ports, 0 over) and GDS cells (193 kit
                         cells as in the kit): all pass
======================== =============================================================

Excerpt of the 160 MHz top's run (``runs/signoff_top_f160_3_0.rst`` has every
check)::

    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dmu_top_f160: 31 passed; not applicable: frozen, rebuilt, faults

The release build repeated the working build byte for byte: every file of
both levels' final folders (GDS, DEF, LEF, netlists, timing views and
parasitics) has the same SHA-256 in both builds, so the working build's
records and figures are the release's.

``.ci/run`` passed in other clean clones, with an empty environment and
HOME, of commit 3ad0d54 in 15 minutes 18 seconds and of commit c6bc6f7, whose
checks are the release commit's, in 13 minutes 9 seconds.

Hand-off
--------

In the same clone, ``make handoff`` wrote the 52 files of the drop in 1 minute
15 seconds (the layouts were built): one GDS, LEF, netlist and set of
parasitics per level, the timing views, and constraints and budgets for each
grade. ``make handoff-check`` passed in 18 minutes 44 seconds at both grades,
in both modes, at every corner and with both drivers. Its largest differences,
view slack less netlist slack:

===== ================ ================================ ===================================
level driver           optimistic                       pessimistic
===== ================ ================================ ===================================
slice ``sg13g2_buf_2`` 0.0018 ns, hold ``code_strobe``  0.0028 ns, setup ``stat_align``
slice ``sg13g2_buf_1`` 0.0017 ns, hold ``code_strobe``  0.0028 ns, setup ``stat_align``
top   ``sg13g2_buf_2`` 0.0032 ns, hold ``scan_out[19]`` 0.0116 ns, setup ``code_data[114]``
top   ``sg13g2_buf_1`` 0.0030 ns, hold ``scan_out[19]`` 0.0090 ns, setup ``code_data[114]``
===== ================ ================================ ===================================

beside the one listed port, ``presetn``'s recovery in the shift mode: 0.051 ns
optimistic at the slow corner with ``sg13g2_buf_2`` (0.050 ns with
``sg13g2_buf_1``), 0.027 ns typical and 0.015 ns fast, within its own bound of
0.060 ns. ``make handoff-check-bad`` failed the check on each of its five
faults, as it must, in 6 minutes 17 seconds, and ``make lef-check`` passed:
both LEFs equal release 1.1's apart from their antenna lines, and every pin of
both equals release 2.1's.

Release bars
------------

``signoff run --release`` passed on all four configurations in the release
clone, each with its own output folder: ``dmu_slice_f160`` and ``dmu_slice``
with 30 checks, ``dmu_top_f160`` and ``dmu_top`` with 31, nothing open.

Rebuilt on a replaced machine
-----------------------------

The release was built again on another machine, from an empty build folder,
at commit 0bb4ec4 (the release's sources and checks, with the later records
and the make guard for ``top-final``): ``make signoff THREADS=4
SIGNOFF_CORES=5`` took 31 minutes 27 seconds and gave SIGNOFF PASS on
``dmu_slice`` and ``dmu_slice_f160`` (30 passed each) and on ``dmu_top`` and
``dmu_top_f160`` (31 passed each), with the record compared, and every own
check passed. ``make handoff`` then wrote the 52 files of the drop, each with
the same SHA-256 as release 3.0's drop (``doc/handoff_manifests_3_0.rst``):
the layouts, netlists, parasitics and views repeat byte for byte on the
other machine, and so do the sign-off figures (slice setup +0.090 and +0.774
ns, top +0.380 and +1.430 ns; power 23.53, 20.00, 127.25 and 108.35 mW).
``.ci/run`` passed there in a clean clone of 0bb4ec4, with an empty
environment and ``HOME``, in 15 minutes 22 seconds.
``make handoff-check`` passed there too, in 20 minutes 22 seconds, with the
same largest differences as above (presetn's shift recovery 0.0510 ns,
listed; every other port within 0.0032 ns optimistic).
