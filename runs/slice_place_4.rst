slice_place_4: the first RTL needs a taller slice
=================================================

The first slice RTL synthesizes to 25,087 cells (3,925 registers), against
15,500 planned, with 388,318 um2 of cells before scan replacement. On the
planned outline of 2,200.32 x 480.06 um the macro step stopped::

  macros: lanes 0 and 1 need more than their channel

Each channel's two lanes hold 93,400 um2 of cells, and at the fence density of
55% that is 170,000 um2, more than the whole 160,288 um2 channel. The slice as a
whole would be at 78% of its 599,464 um2 of free core.

The width was kept at the plan's 2,200 um, which the two bank columns and the
centre column set, so that the strip does not grow longer. The height was therefore derived
from the cell area, in rows. A first try at 156 rows placed at 55.8% with every
region under 60%; the area after placement, 469,853 um2, gives 164 rows for 52%.

======================================== ============ ============ ============
figure                                   127 rows     156 rows     164 rows
======================================== ============ ============ ============
die height (um)                          480.06       589.68       619.92
free core (um2)                          599,464      840,031      906,395
slice utilization                        failed       55.8%        51.8%
centre column / west / east channel      failed       58.0 / 54.3  53.3 / 50.8
                                                      / 54.3%      / 50.9%
lane fences (um)                         failed       608 x 279    549 x 310
setup WNS / TNS, slow (ns)               failed       -1.22 /      -0.42 /
                                                      -46.47       -7.87
worst setup path                         failed       reset        lane 1's
                                                      recovery     correction
hold, fast, before repair (ns)           failed       -0.25        -0.25
======================================== ============ ============ ============

At 156 rows the farthest flops' recovery from ``rst_n`` missed by 1.22 ns; at
164 rows the same steps met it by 0.65 ns. The reset gets only the slew buffers
of placement repair, not a tree of its own, so its delay moves with the
placement and this miss can return.

The slice becomes 3.5:1 and the top strip about 11.7:1, against the plan's 4.6:1
and 15:1. Whether the RTL shrinks towards the planned size or the strip takes
this shape is for the specification to settle; the flow changes by
``SLICE_ROWS`` alone.

Not run: clock tree, routing. Hold is as placed, before any repair.
