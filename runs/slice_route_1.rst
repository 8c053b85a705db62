slice_route_1: first routed slice, and the scan enable's tree
============================================================

The placed slice was taken through the tree (``slice_cts_3``), global and
detailed routing, fill cells, the final database and the views, and sign-off's
timing and layout checks were run on it. Global routing needs no more than the
adjusted capacity in all but 34 gcell edges, all with free tracks, and the router
ends with no violation after ten passes. From placement to the GDS the flow
takes under a minute on six threads.

Every check but one passed. Setup has +0.607 ns at the slow corner and hold
+0.059 ns at the fast one, but 310 pins break the 0.75 ns slew limit at the slow
corner, all on the scan enable:

::

   fail slew/func/slow_1p08V_125C: 310 pins over; worst u_slice_regs.shadow_recips_q[88]$_DFFE_PN0P_/SCE 1.286 ns (at most 0.75)

The net of that pin is driven by a ``sg13g2_buf_1`` that feeds seven scan-enable
pins between x = 80 and x = 820 um. The enable's tree had been left to the
placement repair: the stitching step found only port buffers on the port's net
(``scan: scan_en drives 0 buffers in 0 levels``), because timing-driven global
placement had already buffered it, and after that both modes hold ``scan_en``
by case analysis, so no later repair looks at its slews. The router's timer
leaves constant nets out of its slew checks, which sign-off's does not.

The repair after the tree now frees ``scan_en`` and ``test_mode`` from their case
analysis, takes their own paths out with a false path (their switching is timed
in neither mode), and runs ``repair_design`` ahead of ``repair_timing``. The
shift paths through the SCD pins are then timed and repaired for hold in the
flow too. The next route (``slice_route_2``) left 16 slew misses, none on the
enable, at up to 0.847 ns: the flow estimates with the kit's nominal extraction
rules, and sign-off reads the slow corner with 12% more wire capacitance.

================================ =============== ===============
figure (sign-off)                slice_route_1   slice_route_2
================================ =============== ===============
setup WNS, slow (ns)             +0.607          +0.680
hold WNS, fast (ns)              +0.059          +0.046
slew misses, slow                310             16
router violations                0               0
cell area (um2)                  510,226         512,200
IR drop (% of supply)            0.06            0.06
================================ =============== ===============

DRC and LVS were run on ``slice_route_2`` alone and both pass (``slice_decks_1``).
