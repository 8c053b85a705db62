top_strip: three attempts at the strip ratio
============================================

The requirements ask for a strip of about 16:1. The frozen layout is 10.9:1:
its slices are 3.3:1 and its spine is 34 rows, set by the wires that cross the
strip centre. Each attempt was judged at global route on the routed slice's
views, then routed through detailed routing.

Attempt 1: the frozen layout
----------------------------

Slices of 2,200.32 x 661.50 um and a spine of 34 rows give 8,871.36 x
812.70 um (10.9:1), signed off as runs ``slice_full_5`` and ``top_signoff_7``.
Global routing left an overflow of 14,969, most of it on Metal3 over the strip
centre (tightest gcell 132% at x = 4,536 um), and detailed routing ended clean.

Attempt 2: slices of 4:1
------------------------

Slices of 2,421.60 x 601.02 um (159 rows, 4.03:1, record ``slice_shape``)
under the same spine give 9,756.48 x 752.22 um (13.0:1, 7.339 mm2). Global
routing left 11,136 (tightest 139% at x = 4,709 um, the centre again), with
+0.83 ns of setup after its repair, and detailed routing ended with no
violation. The spine now binds: with the slice near 4:1, 16:1 would need a
spine of only a few microns.

Attempt 3: the coefficient words over their slices
--------------------------------------------------

128 of the about 300 wires at the centre were the coefficient words of slices
0 and 1, entering at the centre and running west. Each word
``coef_data[64k+63:64k]`` now enters over slice k, beside its pins, so that
its input register and stage register stay over that slice and only the
handshake, the write strobe and the ring address run from the centre. The RTL
did not change: the input register's load enable is timed from
``coef_valid`` within its 3.3 ns budget. Counted on the placed tops, the
busiest line across the strip carries 376 nets instead of 532.

The spine height was then found at global route with the 155-row slice
(2,484.96 x 585.90 um, 4.24:1):

============ ======== ================ =========== ================ =========
spine rows   ratio    overflow         tightest    setup after GR   detailed
                                                                    route
============ ======== ================ =========== ================ =========
20           15.0:1   31,114           161%        stopped (GRT-0116)  --
22           14.5:1   16,765           143%        +0.43 ns         0 DRC
26           14.2:1   5,531            126%        +1.00 ns         not run
============ ======== ================ =========== ================ =========

At 20 rows the router stopped with 3% of the die over capacity, over
``u_slice2`` where the line timing and the pixel distributor's east half
meet the halos. 22 rows left about attempt 1's overflow, which routed clean
there. The same spine with 151-row slices (4.47:1) gives 15.2:1 but left the
global route 0.26 ns short (overflow 19,973) before detailed routing cleared
it, and the slice is further from 4:1.

The slice's timing views were then written from wires at each corner's
capacitance, as sign-off reads them (they had taken the nominal capacitance at
every corner). The top's timing-driven placement moved with them, and global
routing stopped at 22 rows (25,938, up to 170%) and at 24 rows (16,032, up to
155%). At 26 rows it passed with 7,342 and +0.66 ns of setup after its
repair, and the routed top met timing after the ECO (+0.407 ns setup, +0.072
ns hold in the router's timer). 26 rows are used, since a spine that routes
only for one placement leaves nothing for the next change.

Result
------

=========== =============================== =============== ========== =========
attempt     outline (um)                    strip           slice      die (mm2)
=========== =============================== =============== ========== =========
1           8,871.36 x 812.70               10.9:1          3.3:1      7.210
2           9,756.48 x 752.22               13.0:1          4.0:1      7.339
3           10,009.92 x 706.86              14.2:1          4.2:1      7.076
=========== =============================== =============== ========== =========

Attempt 3 is the layout that is signed off. The strip stays 11% short of
16:1, and signoff/pending gives the figure, the attempts and the cause: with
25,000 cells a slice at the frozen area is 586 um high at 4.2:1, and the
spine needs 98 um for the wires along the strip, so that 16:1 would need
slices of about 5:1 or a spine of a few rows.
