slice_place_6: bank pairs split or kept
=======================================

The banks were placed both ways on the first RTL at 164 rows, everything else
equal: with the pairs {0,1} and {2,3} split between the columns (banks 0 and 2
west, 1 and 3 east), and with each pair kept in one column (0 and 1 west, 2 and
3 east). Worst slack at the slow corner, ideal clocks, after placement repair:

===================================== ============== ==============
figure                                pairs split    pairs kept
===================================== ============== ==============
worst wire to the centre column (um)  784            1,079
cycle 3, capture to crossbar (ns)     5.04           4.11
cycle 4, crossbar to lane (ns)        0.96           1.79
slice WNS / TNS (ns)                  -0.42 / -7.87  -0.50 / -6.91
===================================== ============== ==============

The split gives the shorter worst wire to the centre column, as intended, and is
kept. It costs cycle 4 some slack, because the word registers move to the
column's edges and drive the lanes of the far channel, but both cycles meet with
room, and the slice's worst paths lie inside the lanes in both runs. The floorplan
check fails the kept variant (``the bank pairs {0,1} and {2,3} are not split``),
which is how it was seen to hold that rule.
