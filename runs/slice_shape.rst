slice_shape: the slice outline at the frozen area
=================================================

The frozen outline, 2,200.32 x 661.50 um (4,584 sites by 175 rows), is 3.3:1,
and the requirements ask for slices of about 4:1. Its width came from the
plan's early estimate, not from the logic, so the slice was reshaped at the
same area (at most 1,456,000 um2) with the width as a setting,
``SLICE_SITES``, beside ``SLICE_ROWS``. The floorplan scripts derive the
banks, the regions, the capture rows, the lane fences, the grid and the pins
from the outline, so no script changed.

Each outline was taken from synthesis through the routed views with the same
settings (``make slice-views slice-routed-check``, ``THREADS=4``). The
overflow is the global router's after its own repair; the setup slack is the
routed ECO's, in the router's timer with the extracted wires (sign-off reads
about 0.15 ns less).

====== ======= ================= ====== ======== ================= ======= ==========
rows   sites   outline (um)      ratio  overflow tightest gcell    routed  detailed
                                                                   setup   route DRC
====== ======= ================= ====== ======== ================= ======= ==========
175    4,584   2,200.32 x 661.50 3.33   104      98%               +0.700  0
159    5,045   2,421.60 x 601.02 4.03   87       100%              +0.253  0
155    5,177   2,484.96 x 585.90 4.24   212      100%              +0.520  0
151    5,314   2,550.72 x 570.78 4.47   671      105%              +0.764  0
====== ======= ================= ====== ======== ================= ======= ==========

The channels lose height as the slice widens (381, 321, 306 and 291 um free),
and at 151 rows the global router's overflow gathers at the corners where the
capture bands meet the centre column (x = 1,750 um, y = 130 to 150 and 425 to
432 um), where the read data of the banks and the lanes' wires to the centre
column cross the same edge. Detailed routing cleared all four. The routed
setup varies by a few tenths between outlines with no trend; the worst paths
of the wider slices are the reset's recovery paths from ``rst_n`` across the
slice, which the slice's 3.5 ns reset budget allows for.

155 rows is used (run ``slice_shape_1``): 4.24:1, congestion near that of the
frozen outline, and 0.7 points of strip ratio more than 159 rows (record
``top_strip``). 151 rows would add another 0.7 points of strip but leaves the
slice at 4.47:1 and the top's global route 0.26 ns short (record
``top_strip``).

The routed slice at 155 rows holds 52.2% of its free area (centre column
52.7%, west channel 50.6%, east channel 53.0%; ``make slice-check-routed``),
against 52.0% at the frozen outline, and the lane fences are 622 x 276 um.

Cycles 3 and 4 of the read at placement
---------------------------------------

The wider centre column puts the crossbar input registers further from the
far lanes, so cycles 3 (capture register to crossbar register) and 4
(crossbar register to the lanes) were checked on the placed slice with its
tree, before routing (``make slice-placed-check``: the routed slice's read
check with wires estimated from the placement), and again on the routed
slice (``make slice-routed-check``). Least setup / hold slack over the four
banks, in ns:

=================== ============== ============== =============== ==============
stage, corner       cycle 3        cycle 4        frozen cycle 3  frozen cycle 4
=================== ============== ============== =============== ==============
placed, slow        4.990 / 0.402  0.959 / 0.258  ..              ..
placed, fast        6.223 / 0.125  4.524 / 0.117  ..              ..
routed, slow        4.960 / 0.408  0.786 / 0.288  4.889 / 0.384   0.955 / 0.273
=================== ============== ============== =============== ==============

The frozen figures are those of the flat run on the frozen layout. Cycle 4
keeps the least margin, at bank 2 (the west column's lower bank, whose group
words go farthest east), and stays above 0.78 ns.
