top_route_2: one-cut via stacks under the TopMetal1 straps
==========================================================

After the skew flag gained a window for each line number (30 more registers
in the line timing), global routing of the top ended with four gcell edges
holding more wires than tracks, and the incremental routes after repair kept
them::

   [WARNING GRT-9016] 4126 gcell edges exceed the adjusted capacity by 11171 tracks, and 4 have more
   wires than free tracks; the tightest area is near (4579.2, 662.4) um.

The congestion map showed a single column of horizontal overflow, 7 to 15 um
wide, at x = 4579 to 4594 um over the lower half of the spine (usage 28 to 31
against a capacity of 18 to 20 tracks a gcell). The grid has a TopMetal1 pair
at x = 4585.7 to 4592.1 um, the second pair east of the strip centre, and
each of its straps reached every Metal1 rail through a via stack as wide as
the strap, which takes its tracks away from Metal2 to Metal5 at every row.
The centre is where the most wires run along the spine, so that pair was the
first to run out. Turning off the clock nets' non-default rule changed
nothing (still four edges).

The rails now reach TopMetal1 through stacks one cut wide on the routing
tracks (``add_pdn_connect ... -max_columns 1 -ongrid {Metal2 Metal3 Metal4
Metal5}`` in ``flow/top/pdn.tcl``). The placement checks still find both
grids connected.

====================================== ================== ==================
figure (flow's own reports)            full-width stacks  one-cut stacks
====================================== ================== ==================
gcell edges short of tracks            4                  0
tracks over the adjusted capacity      10,753             12,067
placed setup, slow, ideal clocks       not recorded       +0.963 ns
routed setup, functional, slow         +0.289 ns          +0.619 ns
routed hold, shift, fast               +0.068 ns          +0.089 ns
detailed route violations              0                  0
====================================== ================== ==================

The first column is the layout of the sign-off run ``topbe_full2``; the
second went to the whole sign-off ``topbe_full3``, where the static drop read
1.01% against 0.28% before, the price of the narrower stacks (within the
top's 1.5%).
