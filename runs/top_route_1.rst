top_route_1: routing, the ECO and the corners' capacitance
==========================================================

The top went from the tree to a routed, filled database and GDS with the
routed slice's views. Global routing ended with no gcell edge short of
tracks (10,049 tracks over the adjusted capacity, the room that the layer
adjustments keep free, on 4,705 edges), after 1,072 diodes at the slice inputs
and 224 beside cells that slices drive. The router's first pass left 723
violations and its last none, and no antenna fault was left::

   [INFO GRT-9038] Overflow: 10049 tracks on 4705 gcell edges, 0 edges short of tracks.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The flow's own report of the routed stage, with wires extracted at the
rules' nominal capacitance, showed setup met by 0.11 to 0.27 ns. Sign-off
did not agree::

   fail setup/func/slow_1p08V_125C: -0.31988 ns (at least 0), u_line_timing.gate_open$_DFFE_PN0P_/Q
        to u_line_timing.wanted[24]$_DFFE_PN1P_/D; 2 of 7728 endpoints miss, by 0.5498 ns in all
   fail capacitance/func/slow_1p08V_125C: 5 pins over; worst rebuffer4938/X 379.1 fF (at most 300)

The extraction rules of the kit are nominal only, and sign-off takes the slow
corner's wires at 1.12 times their capacitance and the fast corner's at 0.88
times. The failing path had three ``sg13g2_inv_1`` cells driving about
200 fF each, 1.0 to 1.7 ns apiece, which the repairs had left because they
met timing at the nominal capacitance; the 12% more put them and five other
nets over.

The fix made the flow see what sign-off sees, and keep room for it where it
cannot yet:

* The routed reports and the ECO scale the extracted capacitance by 1.12 and
  0.88 for the two corners (``flow/top/spef_scale.py``).
* Repair at global routing keeps 0.3 ns of setup, 15% of every capacitance
  limit and 10% of every slew limit in hand.
* The ECO repairs loads and edges first, with 10% in hand, then setup and
  hold.

The ECO also found the raw ``rst_n`` reaching the core reset synchronizer in
shift mode 0.008 ns short of removal, which repair does not touch; it now puts
a delay cell ahead of each reset pin that misses the hold margin.

==================================== =============== =============== =======================
sign-off (``build/signoff/``)        worst setup     worst hold      capacitance over limit
==================================== =============== =============== =======================
``topbe_layout``, nominal wires      -0.320 ns       +0.061 ns       5 pins
``topbe_timing``, scaled wires       +0.137 ns       +0.052 ns       none
==================================== =============== =============== =======================

In the second run setup is worst in the functional mode at the slow corner
and hold in the shift mode at the fast corner (+0.097 ns in the functional
mode).

The slice is timed by its Liberty view at the top; the flat timing with both
levels' wires is in its own record (``flat_timing``). The whole flow from
synthesis to the merged GDS takes about two minutes with four threads: 7 s
for the tree, 10 s for global routing, 5 s for detailed routing, 15 s for
the ECO and 8 s for the GDS.
