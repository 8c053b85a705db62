Release 2.1 build
=================

Release 2.1 is commit 5f30808. A clean clone of it, with ``build/`` linked to
an empty folder, ran ``make signoff THREADS=4 SIGNOFF_CORES=6``. The run
rebuilt release 2.0's slice and top, applied the patches of ``eco/``,
synthesized the patched RTL, made the metal-only ECO on the routed top, signed
off the slice and the ECO'd top and ran the project's own checks, in 30
minutes 56 seconds.

======================== =============================================================
item                     result
======================== =============================================================
slice, sign-off          SIGNOFF PASS ``dmu_slice``: 30 passed, record compared
ECO'd top, sign-off      SIGNOFF PASS ``dmu_top_eco``: 33 passed, record compared,
                         ``[frozen]`` held, goals met
ECO figures              cells added, removed, resized, moved: 0, 0, 0, 0; nets
                         rerouted 19
timing, slice            setup +0.630 ns, hold +0.061 ns
timing, top              setup +0.364 ns (func, slow), +0.435 ns (shift, slow);
                         hold +0.084 ns (func, fast), +0.063 ns (shift, fast)
power                    slice 19.95 mW, top with four slices 103.77 mW
function, top            bench 16 items, coverage 99.8% lines and 99.2% branches,
                         mutants 26/30 and 17/20, gate-level simulation 24 items
flat run                 no negative slack; least setup +0.307 ns (inputs), hold
                         +0.061 ns; requirement 6 +0.630 / +0.061 ns
own checks               scan shift of the slice's 4 and the top's 20 chains,
                         four-state reset of both levels, slice equivalence after
                         global placement, gated-clock report (92 gates, 0
                         failures), floorplan checks of both levels: all pass
======================== =============================================================

Excerpt of the top's run::

    PASS  frozen       6 of 6 items passed, 105 s
    PASS  drc          3 of 3 items passed, 425 s
    PASS  lvs          10 of 10 items passed, 496 s
    PASS  mutants      2 of 2 items passed, 618 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       2 of 2 items passed, 43 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dmu_top_eco: 33 passed; not applicable: rebuilt

The release build repeated the working build byte for byte: the slice's GDS,
LEF, DEF and netlist, release 2.0's top GDS and DEF, the ECO'd top's GDS, DEF
and netlist, and the patched RTL's netlist have the same SHA-256 in both
builds. The slice's GDS and LEF are release 2.0's (the same sums as release
2.0's hand-off manifest).

``.ci/run`` passed in another clean clone of commit 5f30808, with an empty
environment and HOME, in 13 minutes 59 seconds, the patched bench on the
patched RTL included.

Hand-off
--------

In the same clone, ``make handoff`` wrote the 38 files of the drop in 5
minutes 14 seconds, ``make handoff-check`` passed in 5 minutes 3 seconds and
``make handoff-check-bad`` failed the check on each of its five faults, as it
must, in 3 minutes 35 seconds. The check's largest differences, view slack
less netlist slack::

    check: dmu_slice func  slow  640 port slacks compared, optimistic 0.0010 ns (hold stat_underrun), pessimistic 0.0080 ns (setup halo_left_valid)
    check: dmu_top   func  slow 1650 port slacks compared, optimistic 0.0010 ns (setup coef_data[210]), pessimistic 0.0625 ns (setup apb_wdata[21])
    check: dmu_top   shift slow 1654 port slacks compared, optimistic 0.0010 ns (setup coef_data[232]), pessimistic 0.0625 ns (setup apb_wdata[21])
    check: bounds 0.015 ns optimistic and 0.080 ns pessimistic at every level
    check: PASS, every view read, every port constrained, views and netlists agree

Against release 2.0's manifest (``doc/handoff_manifests_2_1.rst``), 21 of the
38 files changed: the top's GDS, netlist, parasitics and six timing views, its
two slow-corner constraint files (the mean clock arrival moved by 1 ps), both
budget tables, and the slice's six timing views, which the view correction
moved; the slice's GDS, LEF, netlist, parasitics and constraints and the top's
LEF are release 2.0's files, byte for byte.

Release bars
------------

``signoff run --release`` in the same clone: SIGNOFF PASS ``dmu_slice`` (30
passed) and SIGNOFF PASS ``dmu_top_eco`` (33 passed), no bar failed. A release
of over 10,000 cells leaves the kit's extra DRC rules out; their runs at the
top are in ``runs/extra_drc_release_2_1.rst``.
