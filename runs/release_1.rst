release_1: release 1.0 from a clean checkout
=============================================

Release 1.0 is commit 6f2f99d. A fresh clone of it, beside the
project's other folders and with an empty ``build`` folder and an empty
``HOME``, was built, signed off and handed off by two commands::

   make signoff THREADS=4 SIGNOFF_CORES=6
   make handoff THREADS=4

``make signoff`` ended with ``signoff: every level signed and every own check
run`` after 27 minutes 32 seconds, ``make handoff`` wrote the 32 hand-off files
and their manifest in 29 seconds on the built layouts, and ``make
handoff-check`` passed after it.

============================== ==========================================================
step                           result
============================== ==========================================================
slice, synthesis to views      GDS, DEF, LEF, netlist and Liberty at three corners byte
                               for byte those of the working build
slice sign-off                 ``SIGNOFF PASS dmu_slice: 30 passed`` (lock compared,
                               record 16 of 16)
top, synthesis to GDS          GDS, DEF and netlist byte for byte those of the working
                               build
top sign-off                   ``SIGNOFF PASS dmu_top: 31 passed`` (lock compared, record
                               17 of 17)
flat timing                    requirement 6 met, least setup +0.581 ns, hold +0.063 ns;
                               no negative slack in any class (least +0.109 / +0.063 ns)
scan shift                     4 slice chains and 20 top chains pass
four-state reset               every control output known after reset at both levels
equivalence, slice after       PASS
global placement
floorplan checks               PASS on the placed and the routed slice and the routed top
hand-off                       32 files in ``build/handoff`` with their manifest
hand-off check                 ``check: PASS, every view read, every port constrained,
                               views and netlists agree`` in 4 minutes; largest port
                               slack difference 0.003 ns in the slice (tolerance 0.015)
                               and 0.024 ns in the top (tolerance 0.060)
============================== ==========================================================

Both sign-off runs compared their figures with ``runs/signoff.csv`` (written by
runs ``slice_full_6`` and ``top_signoff_9`` of the working build) and passed, so
the recorded figures rebuild from the committed files.

Release bars
------------

``signoff run --release`` was run at both levels on the same layout in the
working build (runs ``slice_release`` and ``top_release``):

=========== ======================================================== =========================
level       verdict                                                  note
=========== ======================================================== =========================
dmu_slice   ``SIGNOFF PASS dmu_slice: 30 passed``                    a release of over 10,000
                                                                     cells leaves out the kit's
                                                                     extra DRC rules, which the
                                                                     slice's normal runs apply
dmu_top     ``SIGNOFF PASS dmu_top: 31 passed``                      the same
=========== ======================================================== =========================

No bar failed, so signoff/pending gains no row. It keeps the project's own
row for the strip ratio (14.2:1 against about 16:1).

Continuous integration
----------------------

``.ci/run`` in another clean clone of 6f2f99d, with an empty environment and
``HOME``, ended with ``ci: all checks passed`` after 7 minutes 43 seconds,
while the release build ran beside it. The coverage check added to both
levels' calls is included.

Not checked
-----------

The hand-off folder of the working build was not built from the same layout,
so the hand-off files were compared with nothing; their manifest is the
record. Metal density fill and the kit's extra DRC rules at the top were not
run, as the README says.
