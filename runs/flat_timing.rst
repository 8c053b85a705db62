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

Command, from the project root, on the working tree over commit fa9b7c8::

   make flat-timing FLAT_TOP_SIGNOFF=build/signoff/topbe_full3

The inputs are ``build/signoff/topbe_full3/layout/final.v`` and its
``parasitics/slow_1p08V_125C.spef`` and ``fast_1p32V_m40C.spef`` for the top,
``build/dmu_slice/final/dmu_slice.v`` and
``build/signoff/slice_full/parasitics`` for the slice. The run takes 14 s in
the router's timer with four threads (34 s with one), and leaves 7 of about
115,000 drivers without parasitics (ties and unloaded outputs).

Requirement 6
-------------

Every coefficient read must take four clocks from the bank address register
to the lane operand register, for every bank and every placement. Each
column holds the worst setup / hold slack in ns of one of the four cycles:
from the bank address registers to the SRAM's pins (address), from the SRAM
to its read-capture register (sram_read), from the capture register to the
crossbar input register (capture), and from the crossbar input register on
(crossbar). The table gives slice 0; the other three slices differ by less
than 0.4 ns of setup in the crossbar column at the fast corner and not at all
elsewhere.

====== ====== ===== ================= ================= ================= =================
mode   corner bank  address           sram_read         capture           crossbar
====== ====== ===== ================= ================= ================= =================
func   slow   0     4.514 / 0.154     1.380 / 4.692     5.164 / 0.539     0.881 / 0.210
func   slow   1     5.219 / 0.205     1.340 / 4.733     5.130 / 0.495     0.812 / 0.229
func   slow   2     4.479 / 0.197     1.367 / 4.680     5.063 / 0.529     0.865 / 0.324
func   slow   3     5.237 / 0.207     1.334 / 4.742     5.148 / 0.471     0.812 / 0.281
func   fast   0     6.088 / 0.070     5.012 / 1.642     6.369 / 0.187     4.717 / 0.102
func   fast   1     6.284 / 0.048     4.996 / 1.659     6.340 / 0.170     4.747 / 0.099
func   fast   2     6.076 / 0.042     5.002 / 1.641     6.337 / 0.168     3.886 / 0.103
func   fast   3     6.295 / 0.076     4.983 / 1.673     6.366 / 0.157     3.933 / 0.095
====== ====== ===== ================= ================= ================= =================

Over all four slices, both corners and both modes, the least setup slack of
these paths is 0.812 ns (crossbar, slow) and the least hold slack 0.042 ns
(address, fast). Requirement 6 is met for every bank of every slice. The
shift mode gives the same hold figures and 33 to 39 ns of setup slack.

The whole flat design
---------------------

====== ================ ================
mode   setup, slow      hold, fast
====== ================ ================
func   +0.335 ns        +0.042 ns
shift  +1.204 ns        +0.038 ns
====== ================ ================

The flat design meets setup and hold in both modes at both corners.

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
