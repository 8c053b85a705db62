top_signoff_2: the whole sign-off of the rebalanced top
=======================================================

The top was rebuilt with ``make top-final`` from the working tree over commit
4e82f13 (RTL of 05e87b2), with the slice's views of 09:01 and the slices
balanced at their mean register (``top_clock_2``), and signed off whole with
the main DRC rules (``[decks] extra_rules = false``)::

   signoff run signoff/dmu_top.toml -j 4 --out build/signoff/topbe_full2

Its global routing had left four gcell edges short of tracks, which the
detailed router resolved without a violation; ``top_route_2`` removes them.
It took 54 minutes. 27 checks passed, ``frozen``, ``rebuilt`` and ``faults``
had nothing to judge, and four failed::

   FAIL  drc          3 of 4 items passed, 3046 s
         fail rule/metal1_pin_Offgrid: 16384 of '3.1 metal1_pin_Offgrid: ...' at (8786.49, 542.30) in dmu_top ...
   ERROR lvs          10 of 11 items passed, 540 s
         error inside/dmu_slice: nothing shows that this macro is clean: give its SPICE as netlist, or give
         its gds and sign that off first
   FAIL  levels       0 of 1 items passed, 0 s
         fail dmu_slice: no run of its own has judged this GDS; see 'signoff help levels'
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for dmu_top: run once with --record, and commit it

None of them is the top's layout. The off-grid markers lie, all 16,384 of the
report, in the SRAM columns of the four slices (2,048 in each), on pins that
the kit's SRAM cell ``RM_IHPSG13_1P_BLDRV`` draws 1 nm off the grid; a scan of
the merged GDS found 4,096 such Metal1 pin shapes inside the SRAMs and none
elsewhere. LVS and levels fail because the slice's GDS was written again at
09:01, after the slice's own sign-off had judged the one of 08:29; a slice
run on the present GDS clears both. The record needs a whole run with
``--record``.

=============================== ================= ==================
figure                          value             limit or target
=============================== ================= ==================
setup, functional, slow         +0.241 ns         at least 0
hold, shift, fast               +0.048 ns         at least 0
hold, functional, fast          +0.075 ns         at least 0
clock latency (mean, slow)      2.72 ns
clock skew, top registers       0.248 ns
port skew                       0.181 ns          0.300 ns
clock slew (typical)            53 ps             150 ps
static drop                     0.28% (3.4 mV)    1.5%
power                           40.7 mW           top cells; the slices by their Liberty
router violations               0
cells, synthesis                10,296            18,000
placed cells                    17,313
utilisation (with the slices)   85.6%
wire                            2.62 m
=============================== ================= ==================

The static drop and the power are estimates, because without a slice run on
the present GDS the slices' own power is not taken into the top's current.
The first whole run (``topbe_full``), with each slice at its own run's
36.11 mW, read 0.17% on both rails.
