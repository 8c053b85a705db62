slice_route_3: slew margins, hold cells on long wires, chain ports
=================================================================

To cover the 12% of wire capacitance that sign-off adds at the slow corner,
repair was given ``SLEW_MARGIN`` and ``CAP_MARGIN`` of 20%. The slew misses grew
from 16 to 22, at up to 0.904 ns, and two ports lost their buffers:

::

   fail slew/func/slow_1p08V_125C: 22 pins over; worst rebuffer5399/A 0.9043 ns (at most 0.75)
   fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[0], scan_out[2]

The worst net runs 750 um from the bank controller in the centre column to the
inputs of bank 0, driven by ``load_slew9278``. Repair after the tree had made it
a ``sg13g2_buf_2``; hold repair at global routing then sized it into a
``sg13g2_dlygate4sd3_1``, which adds the delay that the SRAM's data input needs
for hold but drives the long wire at 0.81 ns even by the flow's own estimate.
Hold repair keeps to the constraint's slew limit but to no margin, so the
repair after the tree now tightens the flow's limit to 0.6 ns, a fifth under the
0.75 ns of the constraints. Sign-off still reads the slice with 0.75 ns.

The chain ports met no buffer because stitching joins the first and last flop
of each chain straight to ``scan_in`` and ``scan_out``, after the ports were
buffered. Whether a port kept a buffer then depended on where repair happened
to put one. Stitching now puts a ``sg13g2_buf_2`` of its own at each of the
eight chain ports, kept from repair.

================================ =============== ===============
figure (sign-off)                slice_route_3   slice_route_4
================================ =============== ===============
setup WNS, slow (ns)             +0.292          +0.451
hold WNS, fast (ns)              +0.081          +0.049
slew misses, slow                22              0
ports without a buffer           2               0
cell area (um2)                  514,900         516,870
================================ =============== ===============

Every timing and layout check passes on ``slice_route_4``.
