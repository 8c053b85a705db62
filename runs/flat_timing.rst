flat_timing: the routed top with the four routed slices
=======================================================

The flat timing reads the routed netlist of the top and four copies of the
routed slice's netlist, with each level's extracted wires from its sign-off
run (the slice's by ``read_spef -path`` for each copy), and times both modes
at the slow and the fast corner. Sign-off's parasitics carry the corners'
capacitance (1.12 and 0.88 times the nominal extraction). The constraints
are the top's, read once the wires are known, so that the port budgets count
from the mean clock arrival of the routed trees, which in the flat design
takes in the slices' registers too.

Command, from the project root, on commit fce1d20 with this change to the
script (the whole-design table)::

   make flat-timing

The inputs are the whole sign-off runs ``topbe_full`` (SIGNOFF PASS) and
``slice_full`` (SIGNOFF PASS): ``build/signoff/topbe_full/layout/final.v``
and its ``parasitics/slow_1p08V_125C.spef`` and ``fast_1p32V_m40C.spef`` for
the top, ``build/dmu_slice/final/dmu_slice.v`` and
``build/signoff/slice_full/parasitics`` for the slice, which is the 175-row
slice of commit 9211b8c. The run takes 20 s in the router's timer with four
threads, and leaves 7 of about 115,000 drivers without parasitics (ties and
unloaded outputs).

Requirement 6
-------------

Every coefficient read must take four clocks from the bank address register
to the lane operand register, for every bank and every placement. Each
column holds the worst setup / hold slack in ns of one of the four cycles:
from the bank address registers to the SRAM's pins (address), from the SRAM
to its read-capture register (sram_read), from the capture register to the
crossbar input register (capture), and from the crossbar input register on
(crossbar). The table gives slice 0; the other three slices give the same
figures but for the crossbar column of bank 3 at the fast corner (3.959 to
4.009 ns of setup).

====== ====== ===== ================= ================= ================= =================
mode   corner bank  address           sram_read         capture           crossbar
====== ====== ===== ================= ================= ================= =================
func   slow   0     4.796 / 0.274     1.290 / 4.772     4.965 / 0.402     0.955 / 0.402
func   slow   1     5.302 / 0.257     1.370 / 4.722     4.889 / 0.384     1.213 / 0.307
func   slow   2     5.053 / 0.253     1.304 / 4.762     4.989 / 0.411     0.955 / 0.355
func   slow   3     5.248 / 0.261     1.399 / 4.685     5.265 / 0.451     1.213 / 0.273
func   fast   0     6.154 / 0.080     4.946 / 1.707     6.265 / 0.140     4.730 / 0.125
func   fast   1     6.347 / 0.075     4.962 / 1.706     6.281 / 0.109     4.753 / 0.078
func   fast   2     6.230 / 0.038     4.953 / 1.702     6.298 / 0.135     4.730 / 0.115
func   fast   3     6.346 / 0.060     4.972 / 1.692     6.407 / 0.145     3.962 / 0.078
====== ====== ===== ================= ================= ================= =================

Over all four slices, both corners and both modes, the least setup slack of
these paths is 0.955 ns (crossbar, slow) and the least hold slack 0.038 ns
(address, fast). Requirement 6 is met for every bank of every slice. The
shift mode gives the same hold figures and 33 to 39 ns of setup slack.

The whole flat design
---------------------

The script also writes the worst slack of the whole flat design by path
class. In this run it failed only when a register path (flops and SRAMs at
both ends) missed, and it was seen to fail with the clock tightened to 6.90 ns
(func, slow: register setup -0.175 ns). It now fails on every class (see
below).

====== ====== ========== ================= ===========================
mode   corner class      setup / hold (ns) mean clk arrival, flat (ns)
====== ====== ========== ================= ===========================
func   slow   registers  0.225 / 0.253     2.987
func   slow   inputs     0.242 / 0.222     2.987
func   slow   outputs    2.764 / 0.203     2.987
func   fast   registers  4.388 / 0.038     1.258
func   fast   inputs     2.401 / 0.039     1.258
func   fast   outputs    3.381 / -0.006    1.258
shift  slow   registers  0.577 / 0.253     2.987
shift  fast   registers  4.773 / 0.038     1.258
shift  fast   outputs    29.209 / -0.006   1.258
====== ====== ========== ================= ===========================

Register paths meet setup and hold in both modes at both corners. The output
rows show -0.006 ns of hold at the fast corner (``scan_out[16]`` from
``u_regs.ring_words_seen[2]``, through one buffer). That is not a miss of the
top's budget: the port budgets count from the register nearest the mean
clock arrival (``at_mean_arrival`` in the constraints), and in the flat design
that register is one inside a slice, clocked at 1.337 ns at the fast corner,
while the top's own sign-off, which judges the budgets, counts from the top's
registers, whose mean is 1.189 ns there. The same path has positive hold in
the top's sign-off, whose least hold slack is +0.045 ns (shift, fast). A chip
that times the strip flat with these budgets moves their reference by up to
0.15 ns at the fast corner; the integration notes say so.

Output hold against the flat reference
--------------------------------------

The script now fails on a negative setup or hold slack in every class
(registers, inputs, outputs), in both modes at both corners, and on a class
without paths. It also writes the least slack of each class. On the layouts
above (``topbe_full``, ``slice_full``) it fails on the output hold::

   flat: least registers setup 0.225 ns, hold 0.038 ns
   flat: least inputs setup 0.242 ns, hold 0.039 ns
   flat: least outputs setup 2.764 ns, hold -0.006 ns
   flat: wrote build/flat_timing/flat_timing.rpt
   flat: miss func fast outputs hold -0.006
   flat: miss shift fast outputs hold -0.006
   flat: FAIL, 2 checks miss in the whole flat design

The fix is in the top's routed ECO. For its repairs only, the ECO sets the
minimum output delay of the 216 ``clk`` outputs to -0.20 ns, against the same
reference register, in both modes (``TOP_ECO_OUTPUT_HOLD_MARGIN``). That is
the 0.148 ns shift of the reference at the fast corner, rounded up, with
0.05 ns to spare (top floorplan description, Timing ECO and hand-off). The
committed constraints are unchanged. ``make top-final THREADS=4`` redid the
ECO and the stages after it in 33 s::

   eco: 216 clk outputs, hold target 0.200 ns later, worst hold -0.104 ns
   eco: dmu_top_func after           setup 0.450 ns, hold 0.103 ns
   eco: 216 clk outputs, hold target 0.200 ns later, worst hold 0.170 ns
   eco: 1059 nets to route again

The repair put in 527 hold buffers in the functional mode and 98 in shift
(127 and 14 before), and the router left no violation. The final netlist has
484 more cells than that of ``topbe_full``: 220 delay cells and 264 buffers.

The top was then timed by sign-off alone, which also writes
``layout/final.v`` and ``parasitics/*.spef``, and the flat run took those::

   signoff run signoff/dmu_top.toml --only slack,electrical -j 4 --out build/signoff/flat_top_timing
   make flat-timing FLAT_TOP_SIGNOFF=build/signoff/flat_top_timing THREADS=4

Sign-off ended with ``SIGNOFF PARTIAL dmu_top (not signed off): 2 passed``
(slack 48 of 48, electrical 19 of 19), ``setup_slack_ns=0.30933
hold_slack_ns=0.044931``. The flat run passed with ``flat: PASS, 64 rows, no
negative slack in any class``. Least slack in ns over both modes at each
corner, setup / hold:

========== ====== ================= =================
class      corner before            after
========== ====== ================= =================
registers  slow   0.225 / 0.253     0.224 / 0.253
registers  fast   4.388 / 0.038     4.388 / 0.038
inputs     slow   0.242 / 0.222     0.241 / 0.222
inputs     fast   2.401 / 0.039     2.402 / 0.039
outputs    slow   2.764 / 0.203     2.258 / 0.475
outputs    fast   3.381 / -0.006    3.165 / 0.136
========== ====== ================= =================

The least output hold after the change, +0.136 ns, is ``scan_out[19]`` on
``pclk``, which the change leaves alone and which read the same before. The
least ``clk`` output hold is now +0.215 ns (``coef_ready``), and
``scan_out[16]`` holds +0.241 ns. In the top's own sign-off the least output
setup slack fell from 2.971 to 2.462 ns (``coef_ready``, slow), and the
least output hold, +0.172 ns on ``scan_out[19]``, did not move. Requirement 6
keeps its least slack (0.955 / 0.038 ns). Only the crossbar column of bank 3
at the fast corner moved, to 3.643 to 3.777 ns of setup over the four slices,
since those paths end at the code outputs.

A whole sign-off of the rebuilt top (``signoff run signoff/dmu_top.toml -j 4
--out build/signoff/flat_top_full``, 16 minutes) ended with ``SIGNOFF PASS
dmu_top: 30 passed; not applicable: lock, frozen, rebuilt, faults``, with the
record compared (17 of 17) and ``cell_area_um2=3.4157e+05`` against 336,312
before. ``lock`` had nothing to compare in this work tree, which has no
locked files beside it.

The script read the kit's Liberty files (revision 0.1.4) up to here, while
the flow and sign-off read the platform's copies (revision 0.1.3). On the
layout of ``topbe_full`` the clock arrivals of ``scan_out[16]``'s path differ
by about 15 ps between the two, and the output hold read +0.025 ns with the
platform's files against -0.006 ns with the kit's. The flat figures above are
the kit's. The script now reads the platform's files, as sign-off does.

The reset's way into the slices on the reshaped strip
-----------------------------------------------------

On the 10,009.92 um strip (26-row spine, run ``flat_timing_6``) the flat run
failed in the input class at the slow corner, on the bound of 14.60 ns that
the top's constraints set from ``rst_n`` with clock latency ignored::

   flat: miss func slow inputs setup -0.159
   rst_n (in)                                     3.230   input delay at the mean arrival
   _07027_/Y (sg13g2_o21ai_1), x = 1,037 um       8.975   the reset gate over u_slice0
   u_slice0/input3869/X (sg13g2_buf_8)           12.095   after a detour to x = 2,256 um
   u_slice0/u_slice_regs.shadow_recips_q[91]     14.471   recovery, required 14.312

The top's sign-off met the same bound at the slice pin, because the slice's
view counts its reset tree from its own clock pin and so credits the slice's
insertion delay (1.247 ns at the slow corner), which a bound that ignores
clock latency does not. The strip is 1.1 mm longer than before, and the
reset now needs 8.8 ns to reach ``u_slice0``.

The top's ECO now bounds ``rst_n`` to the four slices' ``rst_n`` pins by
14.60 ns less that insertion and 0.20 ns (``TOP_ECO_RESET_MARGIN``), in its
own session only, so that repair rebuilds the reset's way into the slices.
With the insertion alone the flat input class read +0.040 ns
(``flat_timing_7``); with the margin it reads +0.109 ns (``flat_timing_8``)
and no class misses:

========== ====== ================= =================
class      mode   least setup (ns)  least hold (ns)
========== ====== ================= =================
registers  both   0.486             0.063
inputs     both   0.109             0.093
outputs    both   2.250             0.286
========== ====== ================= =================

The top's own sign-off then reads +0.187 ns of setup and +0.095 ns of hold
(``--only slack,electrical``).

Earlier runs
------------

With the slices balanced at their latest register, the flat run missed hold
at the pixel input registers by 0.052 ns (``top_clock_2``). On the layout of
``topbe_full2`` it missed setup by 0.014 ns on a path of the top alone, from
``u_line_timing.gate_open`` to ``u_line_timing.slice_avail[15]``, which the
top's own sign-off, in OpenROAD's timer, gave +0.241 ns: the router's timer
read the same wires 0.25 ns slower there (0.09 ns of it in the clock
arrivals). The next layout (``top_route_2``) left that path more room. The same script
in the standalone OpenSTA of the machine left 115,087 drivers without
parasitics, since it reads a corner's SPEF into no corner there; the script
now stops when more than 100 drivers lack parasitics, and ``make
flat-timing`` runs it in the router's timer.

Not checked here: the paths inside a slice are timed again but not against
the slice's own constraints, which the flat run does not read.

The signed-off layouts of the reshaped strip
--------------------------------------------

``make flat-timing FLAT_TOP_SIGNOFF=build/signoff/top_signoff_9
FLAT_SLICE_SIGNOFF=build/signoff/slice_full_6`` on the two whole sign-off runs
of commit 478b1fd (both SIGNOFF PASS) ends with ``flat: PASS``. Requirement 6
is met for every bank of every slice: the least setup slack of the four read
cycles is +0.581 ns (cycle 4 of bank 2, slow corner) and the least hold slack
+0.063 ns (cycle 1 of bank 0, fast corner). The whole flat design:

========== ====== ================= =================
class      mode   least setup (ns)  least hold (ns)
========== ====== ================= =================
registers  both   0.486             0.063
inputs     both   0.109             0.099
outputs    both   2.250             0.291
========== ====== ================= =================

The flat mean clock arrival is 3.053 ns at the slow corner and 1.278 ns at the
fast one, against the top's own 3.081 and 1.221 ns.

The functional-mode table of this layout, release 1.0, by corner, slice and
bank (generated from the report of ``flat_timing_9``):

.. include:: flat_timing_release_1.0.rst

Release 1.1, the ECO'd layouts
------------------------------

``make eco-flat-timing ECO_SLICE_SIGNOFF=build/signoff/slice_eco_4
ECO_TOP_SIGNOFF=build/signoff/top_eco_2`` (run ``flat_eco_2``) reads the two
whole sign-off runs of the ECO'd levels (both SIGNOFF PASS) and ends with
``flat: PASS, 64 rows, no negative slack in any class``::

   flat: least registers setup 0.15 ns, hold 0.059 ns
   flat: least inputs setup 0.063 ns, hold 0.102 ns
   flat: least outputs setup 2.251 ns, hold 0.296 ns

Requirement 6 is met for every bank of every slice. The least setup slack that
the table gives for the four read cycles is +0.294 ns (bank 2, slow corner)
and the least hold slack +0.059 ns (cycle 1 of bank 3, fast corner), against
+0.581 and +0.063 ns in release 1.0. The setup figures of banks 2 and 3 are
not crossbar paths: the script took every register that a capture register
reaches in one clock as a crossbar register, the next flop of a scan chain
(reached at its scan data pin) included, and from such a lane register the
worst path runs through the ECO's new black-level logic into the code
registers (+0.29 ns, as in the slice's own sign-off). The crossbar paths
themselves lost 0.06 to 0.15 ns (the high word from +0.934 to +0.789 ns) to
the coupling of the ECO's new wires beside unchanged routes. The trace is in
``runs/eco_release_1_1.rst`` (Requirement 6's crossbar cycle); the script now
takes only registers reached at their data pin.

The whole design's least input slack, +0.063 ns against +0.109 ns, is the
recovery of ``rst_n`` into ``u_slice0``'s bank 3 (``read_issued_q``), where
the repair put an edge buffer (``load_slew12818``) on the slice's reset
chain: the path reads 14.288 ns of arrival against 14.201 ns before.

An earlier run on the first signed-off ECO (``flat_eco_1``: ``slice_eco_3``
and ``top_eco_1``) gave the same input figure, +0.062 ns, and +0.132 ns for
registers.

.. include:: flat_timing_release_1.1.rst
