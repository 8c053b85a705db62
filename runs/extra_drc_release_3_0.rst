The kit's extra DRC rules on release 3.0's top
==============================================

The whole sign-off of the top leaves the kit's extra rules out, because the
release has more than 10,000 cells. ``make top-extra-drc`` runs them alone on
the top's merged GDS with the slices, which have passing runs of their own,
taken as black boxes (``signoff/dmu_top_drc.toml``). On release 3.0 the merged
GDS holds each standard cell once, 23% fewer flat polygons than release 2.1's.
Both runs below took the top's GDS of release 3.0 byte for byte (SHA-256
``76a8a375...``, as in the hand-off manifest), under a time-out of 420 minutes
and with 3 cores.

First run: ``top_extra_drc_30``
-------------------------------

Started on the working build 2 hours 33 minutes into a session, not within its
first ten minutes::

   make top-extra-drc TOP_EXTRA_DRC_MINUTES=420 SIGNOFF_CORES=3 \
     TOP_EXTRA_DRC=build/signoff/top_extra_drc_30

============== ============= ===============================================
part           ended after   result
============== ============= ===============================================
main, front    31 min        clean
main, wells    27 min        clean
main, back     33 min        clean
extra part 1   8 min         clean (LU.a)
extra part 2   16 min        clean (LU.d)
extra part 3   22 min        clean (LU.d1)
extra part 5   25 min        clean (93 rules)
extra part 0   not ended     running after about 1 h 45 min (181 rules)
extra part 4   not ended     running after about 1 h 45 min (LU.c, LU.c1)
============== ============= ===============================================

The machine was shut down before parts 0 and 4 finished, which ended the run
with no verdict.

Second run: ``top_extra_drc_30b``
---------------------------------

The machine that took the work over started with an empty build. The slice
and the top were built again from the release's sources (``make slice-views``
and ``make top-final`` with ``THREADS=4``), and both GDS files came out byte
for byte the release's. The run needs a passing deck run on the slice's GDS
to take the slices as black boxes, so the slice's DRC and LVS ran first
(``signoff run signoff/dmu_slice_f160.toml --only drc,lvs``, run
``slice_decks_30``: both passed). The top's run then started 25 minutes into
the session, not within its first ten minutes::

   make top-extra-drc TOP_EXTRA_DRC_MINUTES=420 SIGNOFF_CORES=3 \
     TOP_EXTRA_DRC=build/signoff/top_extra_drc_30b

The checked GDS holds no cell of the slices or the SRAMs. This time the
sign-off command started parts 0 and 4 first, so they held two of the three
cores from the start, and the other parts ran one after another on the third.

Times are the deck's own (KLayout's "completed in"); each part's markers were
counted in its report:

============== ============= ===============================================
part           ended after   result
============== ============= ===============================================
extra part 1   6 min         clean (LU.a, 0 markers)
extra part 2   8 min         clean (LU.d, 0 markers)
extra part 3   6 min         clean (LU.d1, 0 markers)
extra part 5   3 min         clean (93 rules, 0 markers)
main, wells    2 min         clean (0 markers)
main, front    3 min         clean (0 markers)
main, back     3 min         clean (0 markers)
extra part 0   not ended     running after 5 h 3 min (181 rules)
extra part 4   not ended     running after 5 h 3 min (LU.c, LU.c1)
============== ============= ===============================================

All but parts 0 and 4 had ended clean 35 minutes after the start. Parts 0
and 4, each on a core of its own from 08:32 UTC, write nothing to their logs
until they end, so how far into their rules they got is not known. Both
were still running 5 hours 3 minutes after they started, when the session's
work had to be handed in; the hand-in ends the run before its time-out of 420
minutes, so this run too gives no verdict. The extra rules at the top stay
open: parts 0 and 4 need a run of more than 5 hours on the 3.0 top, beyond
what fits between the start of a session and its hand-in.

Why parts 0 and 4 take so long
------------------------------

Their time grows with the square of a merged row's length in two of the
deck's statements, and every row of the top spans the 10 mm strip
(``runs/extra_drc_release_2_1.rst``). On release 2.1's top they had not ended
after 4 hours 10 minutes.
