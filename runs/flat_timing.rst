flat_timing: the routed top with the four routed slices
=======================================================

The flat timing reads the routed netlist of the top and four copies of the
routed slice's netlist, with each level's extracted wires (the slice's by
``read_spef -path`` for each copy), and times both modes at the slow corner
with 1.12 times the extracted capacitance and at the fast corner with 0.88
times, as sign-off does. Its constraints are the top's, read once the wires
are known, so that the port budgets count from the mean clock arrival of the
routed trees, which in the flat design takes in the slices' registers too.

Command, from the project root, with the flow's own extraction of both levels
(the sign-off runs of the same views were not finished)::

   R=build/flow_top/rebalance
   python3 flow/top/spef_scale.py build/dmu_slice/final/dmu_slice_slow.spef --factor 1.12 --out $R/slice_slow.spef
   python3 flow/top/spef_scale.py build/dmu_slice/final/dmu_slice_fast.spef --factor 0.88 --out $R/slice_fast.spef
   P=$R/results/ihp-sg13g2/dmu_top/base/6_final_parasitics
   FLAT_OUT=$R/flat FLAT_RUN="laypnr -no_splash -threads 1 -exit" FLAT_NETLIST=$R/final/dmu_top.v \
     FLAT_BLOCK_NETLIST=build/dmu_slice/final/dmu_slice.v FLAT_SPEF_SLOW=$P/slow.spef FLAT_SPEF_FAST=$P/fast.spef \
     FLAT_BLOCK_SPEF_SLOW=$R/slice_slow.spef FLAT_BLOCK_SPEF_FAST=$R/slice_fast.spef \
     laypnr -no_splash -threads 1 -exit flow/flat_timing.tcl

``make flat-timing`` runs the same script on the sign-off runs' netlists and
parasitics (``FLAT_TOP_SIGNOFF`` and ``FLAT_SLICE_SIGNOFF``, by default
``build/signoff/topbe_full`` and ``build/signoff/slice_full``). The top is
that of ``make top-final`` on the working tree over commit 62d1f54, with the
slice's views of 08:28.

Requirement 6
-------------

Every coefficient read must take four clocks from the bank address register
to the lane operand register, for every bank and every placement. Each
column holds the worst setup / hold slack in ns of one of the four cycles:
from the bank address registers to the SRAM's pins (address), from the SRAM
to its read-capture register (sram_read), from the capture register to the
crossbar input register (capture), and from the crossbar input register on
(crossbar). The four slices give the same figures within 0.1 ns, so the table
shows slice 0 in full and the least slack over all four.

====== ====== ===== ================= ================= ================= =================
mode   corner bank  address           sram_read         capture           crossbar
====== ====== ===== ================= ================= ================= =================
func   slow   0     4.521 / 0.151     1.375 / 4.712     5.171 / 0.523     0.861 / 0.227
func   slow   1     5.220 / 0.226     1.346 / 4.744     5.149 / 0.482     0.786 / 0.251
func   slow   2     4.473 / 0.217     1.371 / 4.696     5.076 / 0.531     0.794 / 0.346
func   slow   3     5.228 / 0.226     1.350 / 4.743     5.152 / 0.477     0.786 / 0.298
func   fast   0     6.096 / 0.067     5.013 / 1.661     6.377 / 0.176     4.757 / 0.101
func   fast   1     6.292 / 0.062     5.004 / 1.670     6.351 / 0.174     4.760 / 0.115
func   fast   2     6.077 / 0.061     5.009 / 1.658     6.348 / 0.165     3.900 / 0.123
func   fast   3     6.298 / 0.089     4.999 / 1.676     6.367 / 0.160     3.973 / 0.100
====== ====== ===== ================= ================= ================= =================

Over all four slices, both corners and both modes, the least setup slack of
these paths is 0.786 ns and the least hold slack 0.061 ns. Requirement 6 is
met for every bank of every slice. The shift mode gives the same hold
figures and 33 to 39 ns of setup slack. The whole flat design has these
worst slacks:

====== ================ ================
mode   setup, slow      hold, fast
====== ================ ================
func   +0.250 ns        +0.061 ns
shift  +0.495 ns        +0.050 ns
====== ================ ================

The first flat run, with the slices balanced at their latest register,
missed hold at the pixel input registers by 0.052 ns, and led to the balance
at the slices' mean register (``top_clock_2``).

Not checked here: the paths inside a slice that its own sign-off covers are
timed again but not judged against the slice's own constraints, which the
flat run does not read.
