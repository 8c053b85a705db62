release_1_1: release 1.1 from a clean checkout
===============================================

Release 1.1 is commit 9338eaa. A fresh clone of it, beside the project's
other folders and with an empty ``build`` folder, was built, signed off and
handed off by three commands::

   make signoff THREADS=4 SIGNOFF_CORES=6
   make handoff THREADS=4
   make handoff-check THREADS=4

``make signoff`` rebuilt release 1.0's routed databases from their frozen
sources, made the ECO on them, signed off both ECO'd levels and ran the
project's own checks, and ended with ``signoff: release 1.1 signed at both
levels and every own check run`` after 33 minutes 44 seconds. ``make handoff``
wrote the 32 hand-off files and their manifest in 41 seconds on the built
layouts, and ``make handoff-check`` passed in 4 minutes 46 seconds.

============================== ==========================================================
step                           result
============================== ==========================================================
release 1.0, both levels       GDS, DEF, LEF, netlists and the slice's Liberty at three
                               corners byte for byte those of the working build
ECO, both levels               GDS, DEF, LEF, netlists and the slice's Liberty at three
                               corners byte for byte those of the working build, which
                               runs ``slice_eco_4`` and ``top_eco_2`` signed off
slice sign-off                 ``SIGNOFF PASS dmu_slice_eco: 32 passed`` (lock compared,
                               ``[frozen]`` and goals, record compared)
top sign-off                   ``SIGNOFF PASS dmu_top_eco: 33 passed`` (lock compared,
                               ``[frozen]`` with the clock tree, goals, record compared)
flat timing                    ``flat: PASS, 64 rows, no negative slack in any class``;
                               report byte for byte that of ``flat_eco_2``
scan shift                     4 slice chains and 20 top chains pass
four-state reset               every control output known after reset at both levels
floorplan checks               PASS on the routed slice and the routed top; the slice's
                               LEF equals release 1.0's
hand-off                       32 files in ``build/handoff``, manifest byte for byte that
                               of the working build
hand-off check                 ``check: PASS``; largest port-slack difference 0.0030 ns
                               in the slice (tolerance 0.015) and 0.0235 ns in the top
                               (tolerance 0.060)
============================== ==========================================================

Both sign-off runs compared their figures with ``runs/signoff.csv`` (written by
runs ``slice_eco_4`` and ``top_eco_2`` of the working build) and passed, so the
recorded figures rebuild from the committed files.

Release bars
------------

``signoff run --release`` was then run at both levels on the clean clone's
build (runs ``slice_eco_release`` and ``top_eco_release``, 9 min 12 s and
10 min 53 s):

=========== ======================================================== =========================
level       verdict                                                  note
=========== ======================================================== =========================
dmu_slice   ``SIGNOFF PASS dmu_slice_eco: 32 passed``                a release of over 10,000
                                                                     cells leaves out the kit's
                                                                     extra DRC rules, which the
                                                                     slice's normal runs apply
dmu_top     ``SIGNOFF PASS dmu_top_eco: 33 passed``                  the same; the top's extra
                                                                     rules ran on their own
                                                                     (``runs/eco_release_1_1.rst``)
=========== ======================================================== =========================

Continuous integration
----------------------

``.ci/run`` in another fresh clone of commit 9338eaa, with an empty ``HOME``
and ``build``, ended with ``ci: all checks passed`` after 9 minutes 50
seconds, its new step included: the patches apply, the 1.1 bench passes at
both levels and the cross-check of both releases passes.
