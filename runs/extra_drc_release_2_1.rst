The kit's extra DRC rules at the top
====================================

Two runs on release 2.0's top (time-outs of 210 and 300 minutes) ended with
the main rules and parts 1, 2, 3 and 5 of the extra rules clean within 20
minutes, and parts 0 (181 rules) and 4 (LU.c and LU.c1) unfinished after 3.5
and 4.7 hours on one core each. Both ends came from the project's own
time-out of ``make top-extra-drc``, not from a failure. This record gives the
cause, read from the logs and from the checked GDS, and the third run on
release 2.1's top.

What the deck reads
-------------------

The GDS that the runs checked holds the top alone: the slices, whose GDS has a
passing run of its own, are black boxes, so their 81 million flat shapes and
the SRAMs are not in it. It holds 13.3 million flat shapes: fill 63%, the
spine's 18,394 standard cells 27% and the top's routing 10%. Every cell of
the top stands in three rows under the slices and about 25 rows in the spine
above them, and each row is filled from one end of the 10 mm strip to the
other.

So the deck's derived layers merge along whole rows. Each of the 15 rails'
substrate ties merges into one polygon 10,000 um long with up to 79,276
corners, and each row's NWell into one polygon as long; there are 235,826
N+Activ polygons beside them.

Where the time goes
-------------------

Each part was run alone, with the deck's own progress log, on strips cut from
the checked GDS (full height, growing width), one core each:

============= ================ ================ ==================== ================
strip width   part 0, flat (s) part 0, deep (s) part 4, flat (s)     part 4, deep (s)
============= ================ ================ ==================== ================
0.5 mm        57               35               69                   48
1 mm          185              90               305                  276
2 mm          582              190              854                  not run
3 mm          1,401            not run          over 1,547 (stopped) not run
4 mm          not run          462              over 1,629 (stopped) not run
1 mm, no fill 5.4              not run          3.2                  not run
============= ================ ================ ==================== ================

In part 4, 93 to 96% of the time is one statement that LU.c and LU.c1 build
on, the N+Activ that touches a substrate tie (``ext_interacting`` of N+Activ
with the merged tie layer): 61, 289 and 809 s at 0.5, 1 and 2 mm. For every
N+Activ polygon it takes the whole rail polygon that it touches, so its work
grows with the number of small polygons times the corners of the rail, that
is with the square of the strip's width. Deep mode is as slow (261 s at 1 mm).
In part 0, the NWell enclosure of P+Activ (NW.c) takes 53 to 86% of the flat
time in the same way (25, 107, 402 and 1,117 s at 0.5 to 3 mm); in deep mode
it takes under 10 s, but the sign-off command runs the extra parts flat.
Without fill the rails break into pieces of 125 um or less and a 1 mm strip
takes 3 to 5 s.

Cause
-----

The cause is in the kit's deck: two statements whose time grows with the
square of the length of a merged row, met by a 10 mm strip of rows filled
end to end. It is not in the black boxes, the fill count as such, or the
single thread. Scaled from the strips, part 4 needs about 4 to 6 hours on the
whole strip (up to 8 by a plain square fit) and part 0 about 3 to 3.7 hours,
which agrees with the earlier runs.

No change to the GDS or the configuration is justified by this cause. Taking
the fill out, breaking the rows, cutting the die into pieces (the cut edges
give false markers), leaving the extra rules out or changing the deck would
each change what is checked, and a new floorplan for DRC time alone is out of
proportion. The run only needs time on a quiet machine.

One defect of the project's GDS was found on the way: in the top's merged GDS
every standard cell holds each shape twice, because the merge reads the
kit's cell library and the slice's GDS, which carries its own copies of the
same cells. The shapes are identical, so no check changes, and taking the
copies out saves 10 to 20% of the deck's time (1 mm strip: 274 against 305 s
in part 4). It is left as it is in release 2.1, whose top GDS is release
2.0's merge with new wires.

Third run, on release 2.1's top
-------------------------------

``make top-extra-drc TOP_EXTRA_DRC_MINUTES=250 SIGNOFF_CORES=4`` with
``signoff/dmu_top_eco_drc.toml``, on the ECO'd top's merged GDS (SHA-256
73465102...a723) with release 2.0's slice taken as a black box, started 1 hour 27 minutes into
the session with a stated time-out of 250 minutes, the longest that the
session allowed, and with no other change, since the cause justifies none.

The time-out ended it at 250 minutes (exit 124, no verdict). The main rules
and parts 1, 2, 3 and 5 of the extra rules finished within 22 minutes with no
marker; parts 0 and 4 were still running after 4 hours 10 minutes on one
core each, within the 3 to 6 hours that the cause predicts, and their two
processes were stopped by hand once the time-out had ended the command. The
item stays open.
