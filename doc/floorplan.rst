Slice floorplan
===============

The slice ``dmu_slice`` is a strip of 2,484.96 x 585.90 um (4.24:1). Its four
SRAM banks stand in two columns at the west and east ends, two banks a column,
with their pins facing a channel at mid-height. Between the columns lies the
centre column, which holds the bank controller, the crossbar, the slice
registers, the pixel input at its north end and the code output at its south
end. The two channels hold the read-capture registers beside the bank pins and,
in their inner part, the rendering and correction lanes with their word
registers: lanes 0 and 1 in the west channel, lanes 2 and 3 in the east one.
Every input enters on the north edge over the centre column, and the codes
leave on the south edge under it.

.. figure:: images/dmu_slice_routed.png
   :width: 100%

   The routed slice of release 2.0, drawn from its GDS by ``make pictures``
   (a generated file). The SRAM banks are blue, the read-capture registers
   beside their pins magenta, the cells of the two lane fences green inside
   the fence outlines, the clock gates yellow, the spare cells cyan, and the
   other cells, the centre column among them, grey on the light rows of the
   core. Fill cells and wires are not drawn.

The scripts that build this floorplan are the slice's flow hooks
(``flow/slice``). They find every object by query: the banks by their master,
the read-capture registers by their connection to the banks' ``A_DOUT`` pins,
the lanes by instance name and the ports by name. Every size below follows from
the die, the SRAM's own size and the margins in ``flow/slice/config.mk``.

Outline
-------

The rows are 3.78 um high and the sites 0.48 um wide, so every edge of the
outline and of the core lies on that grid. The outline is set in the flow's
settings as ``SLICE_SITES`` by ``SLICE_ROWS``, and the scripts place everything
else from it. Its area is that of the outline at RTL freeze, 2,200.32 x 661.50
um (4,584 sites by 175 rows, 1,455,512 um2), which gave 52% utilization, and
its shape follows from the requirements: slices of about 4:1, in a strip of
about 16:1.

Three shapes of that area were placed and globally routed, each with the
same settings (runs ``slice_shape_159``, ``slice_shape_155`` and
``slice_shape_151``):

====== ======= ================= ====== ======================= ===============
rows   sites   outline (um)      ratio  global-route overflow   placed setup
====== ======= ================= ====== ======================= ===============
175    4,584   2,200.32 x 661.50 3.33   104                     +0.306 ns
159    5,045   2,421.60 x 601.02 4.03   87                      +0.468 ns
155    5,177   2,484.96 x 585.90 4.24   212                     +0.516 ns
151    5,314   2,550.72 x 570.78 4.47   671                     +0.035 ns
====== ======= ================= ====== ======================= ===============

The channels lose height as the slice widens, and the wires between the lanes
and the centre column cross a shorter edge. At 151 rows the congestion gathers
at the corners where the capture bands meet the centre column (up to 105% of
what the router can fill), and the reset's recovery path across the wider slice
leaves 0.035 ns. 155 rows is used: it is the widest of the three that routes
as easily as the frozen outline, and it brings the strip 0.7 points nearer
16:1 than 159 rows (Top floorplan, Outline).

============================== ================= ==========================================
item                           size (um)         derivation
============================== ================= ==========================================
SRAM RM_IHPSG13_1P_256x64...   784.48 x 118.78   the kit's view
die                            2,484.96 x 585.90 5,177 sites by 155 rows, 1,455,938 um2
core                           2,479.20 x 578.34 one row and six sites inside the die
SRAM halo                      10.0 on all sides rows are cut back by it; no cell stands in it
macro edge margin              10.56 x 11.34     macro to die edge, inside the core with its halo
channel between the banks      325.66            585.90 - 2 x 11.34 - 2 x 118.78
channel free for cells         305.66            minus the two halos
centre column between banks    894.88            2,484.96 - 2 x (10.56 + 784.48)
centre column free for cells   874.88            minus the two halos
============================== ================= ==========================================

A gap of 20.16 um to the next slice gives a slice pitch of 2,505.12 um, within
the 30 um that the requirements allow, as the Top floorplan (Outline) sets it.

The free core, that is the core less the macros and their halos, splits into
three regions, and utilization is counted against these areas:

================ ============================ ================
region           extent (um)                  free area (um2)
================ ============================ ================
centre column    x 805.04 to 1,679.92         505,979
west channel     x 2.88 to 805.04,            245,188
                 y 140.12 to 445.78
east channel     x 1,679.92 to 2,482.08,      245,188
                 y 140.12 to 445.78
whole slice                                   996,355
================ ============================ ================

Utilization is the area of all standard cells, scan flops, clock gates and
buffers included, divided by the free area. It is not the sign-off command's
``utilisation_pct``, which counts the macros. The target is 52% for the slice
at RTL freeze, and no region may exceed 60%. The free area of this outline is
within 0.2% of the frozen outline's 997,645 um2, so the routed slice stays at
the 52% of RTL freeze; the figures of the routed slice are in the Checks
section below.

Banks
-----

Bank b is the SRAM instance whose name holds ``bank`` followed by b. Banks 0 and
2 stand in the west column and banks 1 and 3 in the east one, so each of the
pairs {0,1} and {2,3} is split between the two columns. The upper bank of a
column is placed R0, with its signal pins on Metal2 along its bottom edge facing
down, and the lower bank MX, with its pins facing up.

============ =========== ========== =================== ===========
bank         column      row        origin (um)         orientation
============ =========== ========== =================== ===========
0            west        upper      10.56, 455.78       R0
1            east        upper      1,689.92, 455.78    R0
2            west        lower      10.56, 11.34        MX
3            east        lower      1,689.92, 11.34     MX
============ =========== ========== =================== ===========

Each lane's word register takes the word of the lane's slot from the pair
that was read, and the map can give a lane any slot, so every word register
has sources in all four banks, in both columns. The register stands at its
lane's fence (see Lanes), and the longest wire of cycle 3 runs from the far
end of a bank in the other column. From ``A_DOUT[63]`` of bank 1 or 3
(x = 2,463.65 um) to the west fence's edge at the centre column
(x = 805.04 um) it is 1,659 um, and the east fence sees the same from
``A_DOUT[0]`` of bank 0 or 2. Cycle 4 stays inside the fence. Whether the
pairs are split or kept changes neither length, because every lane reaches
both columns either way.

The split dates from the first RTL, whose crossbar input registers stood in
the centre column and took the low word from bank 0 or bank 2 and the high
word from bank 1 or bank 3. With the pairs split, both sources of each of
those registers lay in one column, and the register stood at that column's
edge of the centre column, 784 um from the farthest read-capture register
against 1,079 um with the pairs kept. Cycle 4 then ran from the column's edge
out to the far lanes, up to 1,140 um against 845 um with kept pairs. Placed
with ideal clocks, that RTL gave:

===================================== ============== ==============
worst slack at the slow corner (ns)   pairs split    pairs kept
===================================== ============== ==============
cycle 3, capture to crossbar          5.04           4.11
cycle 4, crossbar to lane register    0.96           1.79
whole slice (WNS / TNS)               -0.42 / -7.87  -0.50 / -6.91
===================================== ============== ==============

Both cycles met either way, and the worst paths lay inside the lanes. The
split is kept, since the word registers at the fences make the two choices
alike for the read.

Read-capture and input registers
--------------------------------

Each ``A_DOUT`` pin drives exactly one register, because the pin allows only
64 fF. The macro step finds each register through that connection, and each
register that drives an address, data or enable pin (``A_ADDR``, ``A_DIN``,
``A_REN``, ``A_WEN``) through its own, and places them in the rows just
outside the halo on the pin side, capture registers first, each as close to
its own pin as a free site allows, and fixes them there. A register that finds
its nearest row taken moves sideways along the row past those already placed
rather than outward, so that a cluster of pins such as the eight address pins
spreads along the edge. The 138 registers of a bank fill seven rows
(26.5 um). The limit is 60 um from the pin. With every register of the read
and address cycles at its pin, both cycles are alike for every bank, and the
hold buffers that the SRAM inputs need at the fast corner stand at the pins.
The 30 um band beside each halo stays free of the lane fences, for these rows
and those buffers.

Lanes
-----

The lanes' cells are found by instance name (``SLICE_LANE_PATTERN`` in the
flow's settings), which is why synthesis keeps the lane modules as their own
units. Each channel gets one exclusive fence for its two lanes, sized for 55%
density and starting at the centre column. Lanes that fit the inner 400 um get a
fence of that width and the height they need, centred between the capture
bands; larger ones get the full height between the bands (275.66 um) and a fence
that grows outward along the channel. If they need more than the whole channel,
the macro step stops. The lanes hold about 94,300 um2 a channel after synthesis,
which makes each fence about 622 um wide of the 802 um that the channel offers.

Each lane's word register (``u_gather.g_word[l].word_q`` for lane l, 32
flops) belongs to the gather unit but is placed in its lane's fence, found by
that name, so that cycle 4 stays within the fence.

Clock and repair buffers join no group, so the legalizer would push a buffer
that repair put inside a fence out of it. Before detailed placement, every new
cell that stands inside a fence joins that fence's group. The 45% left free in a
fence is room for those buffers.

Pins
----

All signal pins are on Metal2 at the die edge, spread evenly over the centre
column (from x = 810.04 um to x = 1,674.92 um), about 3.1 um apart on the north
edge.

=============== ======================================================================
edge            pins from west to east
=============== ======================================================================
north, west     ``halo_left_*``, ``cfg_*``, ``rst_n``, ``scan_en``, ``test_mode``,
                ``scan_in``, ``pix_*``
north, centre   ``clk`` at x = 1,242.48 um
north, east     ``coef_*``, ``ctl_*``, ``stat_*``, ``scan_out``, ``halo_right_*``
south           ``code_data[23:0]`` (lanes 0 and 1), ``code_strobe`` at the centre,
                ``code_data[47:24]`` (lanes 2 and 3)
=============== ======================================================================

The left halo comes from the slice to the west and the right halo from the one
to the east, so each enters at its own end. The supply pins are the TopMetal1
straps.

Power grid
----------

============== ================================== =============================================
layer          shapes                             joins
============== ================================== =============================================
Metal1         0.44 um rails on every row         cell supply pins
TopMetal1      4.0 um straps, VDD and VSS 4.0 um  Metal1 rails by via stacks; the slice's supply
               apart, a pair every 75.6 um        pins, which the top joins from TopMetal2
Metal5         2.0 um straps across each SRAM,    the SRAM's upright Metal4 ``VDD!``,
               a pair every 24 um                 ``VDDARRAY!`` and ``VSS!`` pins, and TopMetal1
============== ================================== =============================================

The strap pitch of 75.6 um is 20 rows, so no rail runs more than 37.8 um from a
via stack. ``VDDARRAY!`` joins VDD. The Metal5 straps take 4 of every 24 um of
Metal5 over the SRAMs, where Metal5 is the only signal layer. Signals route on
Metal2 to Metal5; the static drop inside the slice is limited to 1.5%.

Scan
----

Every flop is replaced by its scan twin after the floorplan
(``sg13g2_dfrbp_1`` by ``sg13g2_sdfrbp_1``, ``sg13g2_dfrbpq_1`` by
``sg13g2_sdfrbpq_1``, and the same for the _2 cells), pin for pin. Synthesis
maps no flop that lacks a twin.

After a first global placement the flops are stitched into four chains from
``scan_in[3:0]`` to ``scan_out[3:0]``. The flops are divided by their angle
around the scan ports at the middle of the north edge, in four sectors of equal
count, so the chains differ by one flop at most. Each chain runs outward through
one half of its sector and back through the other, so that it starts and ends
near its ports. A flop in an instance whose name holds ``sync``, whose data input
does not come from another flop of that instance, is a synchronizer's first
stage, and no chain ends on one. ``scan_en`` reaches every SCE pin (flops and
clock gates) through a tree of buffers built by location, eight loads a buffer
at most.

Spare cells
-----------

Release 2.0 carries 280 spare cells for metal-only ECOs, in clusters of seven
(two inverters, a NAND, a NOR, a multiplexer, a buffer and a flip-flop) with
three tie cells each: 16 clusters spread over each lane fence and 8 over the
crossbar, found by query (``flow/common/spares.tcl``: the fences by name, the
crossbar as the middle 80% of the ``u_gather`` cells' places). They are
placed after global placement and after the chains are stitched, so none is
on a chain. Their inputs are tied and their outputs open, and every spare but
the flip-flops is dont_touch. The flip-flops take the clock as leaves of the
tree, because sign-off fails a register without a clock. The integration
notes list every spare with its place.

Slice budgets
-------------

The slice's port budgets are set in its constraints, against the mean clock
arrival at its registers, and hold in all four placements because every input is
captured in a register beside its pin and every output leaves from a register.

================================ ========== ===============================================
ports                            budget     derivation
================================ ========== ===============================================
``pix_*``, ``halo_*``,           4.5 ns     the spine's register (0.6 ns to Q), up to 1 mm of
``coef_*``, ``cfg_*``, ``ctl_*`` input      buffered wire (0.6 ns) and 0.3 ns of skew between
                                            the spine and the slice arrive by 1.5 ns; the top
                                            keeps 3 ns for the differences between the four
                                            placements, and the slice 2.6 ns for its port
                                            buffer, a short wire and setup (0.8 ns used)
``code_*``, ``stat_*``           leave by   register (0.6 ns) and port buffer (0.4 ns) take
                                 2.0 ns     1.0 ns; the spine 1 mm away captures by 3.5 ns;
                                            ``code_*`` meet the top's 2.6 ns output budget
                                            with 2.5 ns to spare
``rst_n``                        3.5 ns     the top's synchronized reset crosses up to
                                 input      4.5 mm of the strip (3.2 ns); the slice keeps
                                            3.3 ns for its own reset tree
``scan_in``, ``scan_en``,        4.5 ns     as the spine's inputs; inactive in the
``test_mode``                    input      functional mode
``scan_out``                     leave by   as the spine's outputs
                                 2.0 ns
all, shift mode                  25 ns in,  the tester's quarter period each way at the top
                                 leave by   and up to 5 ns of the top's wiring fit within
                                 10 ns      these
================================ ========== ===============================================

The minimum delays are 0 ns: a launch at the mean arrival is assumed to reach the
slice at once, and the slice must hold it. A budget that leaves by t ns is
written as an output delay of the period less t.

Checks
------

The flow through global placement runs ``flow/common/check_placed.tcl`` on the
placed database and fails on a constraint that matches nothing, any gap that
``check_setup`` reports (an unconstrained endpoint among them), a macro that is
not fixed, lies outside the core, is off the manufacturing grid or overlaps
another, and a supply pin or grid that is not connected. The same check runs
again after detailed placement, where the cells' rails must join the grid too.

``flow/check_floorplan.py`` holds the placed DEF and the flow's settings to this
description: the routing layers, the banks' places and orientations, the halos,
the utilization of the slice and of each region, the lane fences, the distance of
each read-capture register from its pin, the pin edges, the four chains and the
scan enable tree. Run it as ``make slice-check``; ``--frozen`` also holds the
slice to 52% within three points.

The routed slice of run ``slice_full_6`` passes both: 52.2% of the free area
(centre column 52.7%, west channel 50.6%, east channel 53.0%), every
read-capture register within 19.8 um of its pin, and four chains of 984
flops.
