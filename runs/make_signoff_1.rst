make_signoff_1: every level from a clean checkout
=================================================

A fresh clone of commit 997d85d, with an empty ``build`` folder and an empty
``HOME``, was built and signed off by the one command::

   make signoff THREADS=4 SIGNOFF_CORES=8

It ended with ``signoff: every level signed and every own check run`` after
31 minutes 20 seconds:

============================== ==========================================================
step                           result
============================== ==========================================================
slice, synthesis to views      routed DEF byte for byte that of the working build
slice sign-off                 ``SIGNOFF PASS dmu_slice: 28 passed`` (record 16 of 16)
top, synthesis to GDS          routed DEF byte for byte that of the working build
top sign-off                   ``SIGNOFF PASS dmu_top: 30 passed`` (record 17 of 17)
flat timing                    requirement 6 met, least setup +0.955 ns, hold +0.038 ns;
                               register paths meet
scan shift                     4 slice chains and 20 top chains pass
four-state reset               every control output known after reset at both levels
equivalence, slice after       PASS
global placement
floorplan check                PASS on the placed and on the routed slice
============================== ==========================================================

Both sign-off runs compared their figures with ``runs/signoff.csv`` and
passed, so the recorded figures rebuild from the committed files. ``lock`` was
not applicable there: the clone has no copy of the locked limits beside it to
compare with.

The first attempt, on commit b98450b, failed after the slice: make had read
the top's files before the slice's views existed, so the top was built on the
early abstract, and its clock report failed (slice pins 3.1 ns late, no
insertion). Commit 997d85d starts the top in a make of its own.

Second clean run, on commit 6e21874
-----------------------------------

With both GDS files written without dates, the same command
(``SIGNOFF_CORES=12``) ended ``signoff: every level signed and every own check
run`` after 33 minutes 58 seconds: ``SIGNOFF PASS dmu_slice: 28 passed``,
``SIGNOFF PASS dmu_top: 30 passed``, record compared at both levels, flat
timing and every own check as above. The clone's GDS, DEF, LEF and Liberty
files of both levels are byte for byte those of the working build that the
committed sign-off runs judged.
