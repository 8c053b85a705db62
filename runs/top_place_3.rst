top_place_3: the top on the current RTL and slice abstract
==========================================================

The top RTL of commit daaa9f5, with the slice's early abstract of 2200.32 x
619.92 um, placed on a 34-row spine at a density of 0.75 (die 8871.36 x
771.12 um). The reset synchronizers now stand next to their reset pins, so
that the core's synchronized reset starts at the strip centre.

::

   report: setup slow WNS -0.775 ns TNS -2.322 ns over 9587 endpoints
   report: hold fast worst slack 0.088 ns TNS 0.000 ns (ideal clocks, before hold repair)

All four missing endpoints are the raw ``rst_n`` bound, the constraint that
keeps the asynchronous assertion within 7.30 ns of the pin. The RTL now gates
each section's reset with ``rst_n`` itself, so the pin at the north-edge centre
must reach the reset pins at both ends of the strip, 4.4 mm away, within one
period. The worst synchronous path has +0.113 ns
(``u_pixel_dist.g_section[2].valid_2`` to ``u_line_timing.slice_avail[20]``).

================================ ============================
figure                           value
================================ ============================
cells of the top, placed         13,389 (3,263 scan flops, 2,335 buffers)
cell area                        292,078 um2, 24% of the rows
nets across the centre           312
chains 16, 17, 18, 19            1057, 1057, 1057, 92 flops
checks after 3_3 and 3_5         PASS, PASS
global route, after clock tree   7,543 tracks over adjusted capacity, 0 edges short of tracks
setup after clock tree           WNS -1.90 ns, TNS -99.5 ns
static drop, top cells only      0.87% VDD, 0.68% VSS
================================ ============================

Not finished: the clock tree of the stock step is 48 buffers deep, with an
insertion delay of about 4.7 ns, and the port budgets then miss by its
length (``coef_ready`` -2.25 ns). The tree needs a trunk along the spine
before the top is routed. The static drop above is an estimate at placement
with a default activity of 0.1 and without the slices' current, whose abstract
carries no power. Detailed routing, the flat timing on routed data and
sign-off were not run.
