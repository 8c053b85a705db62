Top floorplan
=============

The top level ``dmu_top`` is a strip that lies between the frame-buffer and
decompressor strip in the north and the latch array in the south. The four
slices sit in one row along its south edge, ``u_slice0`` in the west to
``u_slice3`` in the east, all in orientation R0. The spine, which holds all of
the top's own logic, runs along the north edge over the full width. Inputs
enter on the north edge, the codes leave on the south edge right under the
slice that makes them, and APB enters at the west end.

Every size on this page follows from the slice's size, which the flow reads
from the slice's LEF, and from the settings at the head of
``flow/top/outline.tcl``. If the slice changes size, you rebuild the top and
the outline follows. The figures below are for the slice outline of the
slice floorplan description, 2484.96 x 585.90 um (5177 sites by 155 rows).

Outline
-------

================================ ============ ======================================
item                             size (um)    from
================================ ============ ======================================
site, row                        0.48, 3.78   the cell library
slice                            2484.96 x    the slice's LEF
                                 585.90
gap between slices               20.16        ``slice_gap``, 42 sites
slice pitch                      2505.12      slice width plus gap, on the site grid
core margin, west and east       4.80         ``edge_x``, 10 sites
core margin, north and south     3.78         ``edge_rows``, one row
band under the slices            15.12        ``band_rows``, four rows
spine                            98.28        ``spine_rows``, 26 rows
die width                        10009.92     2 x 4.80 + 3 x 2505.12 + 2484.96
die height                       706.86       3.78 + 15.12 + 585.90 + 98.28 + 3.78
die area                         7.076 mm2
aspect ratio                     14.16 : 1
================================ ============ ======================================

The slice pitch must be a whole number of sites, so that every slice sees
the same rows and tracks of the top and its pins fall on the top's tracks.
Nothing crosses the gaps, and their rows are removed. A pitch of 2505.12 um
keeps the gaps at 20.16 um. If the latch array under the strip needs another
slice pitch, you change ``slice_gap`` to match it, within 0 to 30 um.

The strip is shorter than 16 : 1 because the slice holds 25,000 cells
instead of the planned 15,500, so that at the frozen area a slice of 4 : 1
is 601 um high, and the spine needs 98 um for the wires along the strip.
The outline was chosen in three attempts, each judged at global route on the
routed slice's views:

======= ========================== ===== ========= ================ ===========
attempt slice                      spine ratio     global-route     setup after
                                   rows            overflow         global route
======= ========================== ===== ========= ================ ===========
1       2200.32 x 661.50 (3.3 : 1) 34    10.9 : 1  14,969           met
2       2421.60 x 601.02 (4.0 : 1) 34    13.0 : 1  11,136           +0.83 ns
3       2484.96 x 585.90 (4.2 : 1) 26    14.2 : 1  7,342            +0.66 ns
======= ========================== ===== ========= ================ ===========

Attempt 3 places each slice's coefficient word over its slice (Pins below),
which takes 128 wires off the strip centre, and the spine could then shrink
from 34 to 26 rows (Spine height). Its overflow is that of the global
router, which holds back half of Metal3 and more than half of Metal2 for the
cells' pins; detailed routing ended with no violation in each attempt.

Slice placement
---------------

================ ============ ==========
slice            x (um)       y (um)
================ ============ ==========
``u_slice0``     4.80         18.90
``u_slice1``     2509.92      18.90
``u_slice2``     5015.04      18.90
``u_slice3``     7520.16      18.90
================ ============ ==========

The slices are identical and are not mirrored, so that every slice has its
inputs on the north edge and its codes on the south edge. The strip centre
(x = 5004.96 um) falls in the middle of the gap between ``u_slice1`` and
``u_slice2``. The floorplan script finds the slices as the block instances
named ``u_slice<k>``, places them by their index and fails if the die does
not match the slice's size.

Band under the slices
---------------------

The 15.12 um band between the die's south edge and the slices holds the
buffers of the code outputs and the wires from each slice's code pins straight
down to the top's code ports. Its upper row is kept free of cells, so that
the slice's south pins stay open to the router. The three rows below it give
1800 um of row under each slice's 600 um of code pins, which is room for the
49 port buffers of a slice and the hold buffers that the fast corner may ask
for on outputs with a minimum delay of 0 ns. A placement blockage keeps the
spine's logic out of the band during global placement, and is removed before
repair adds its buffers (``flow/top/rows.tcl``, ``flow/top/band_open.tcl``),
because without it global placement once pushed 70 cells of the line timing
and coefficient loader from the crowded strip centre into the band, 600 um
from the rest of their logic. The top's floorplan check fails on any cell in
the band other than buffers, delay cells, antenna diodes, ties, fill and
decap.

Spine height
------------

The spine must carry every wire that runs along the strip. With the
coefficient words entering over their own slices, the wires that cross the
strip centre are these, counted from the slice ports.

============================================== =======
wires across the centre                        count
============================================== =======
write strobe and ring address of slices 0, 1   11
left and right halos of the centre boundary    62
``cfg_`` bus                                   38
``ctl_`` of slices 0 and 1                     42
``stat_`` of slices 0 and 1                    6
stream events and status, about                13
total, about                                   172
============================================== =======

Counted on the placed top as the nets whose pins lie on both sides of a line
across the strip, the busiest line carried 532 nets with the words at the
centre and carries 376 with the words over their slices, now over
``u_slice2``, where the line timing and the pixel distributor's east half
meet the halos.

The height was found at global route, on the routed slice's views:

============ ================ ====================================================
spine rows   overflow         outcome
============ ================ ====================================================
20           31,114           the global router stops (GRT-0116), up to 161% of
                              what detailed routing can fill over ``u_slice2``
22           16,765           routes, and detailed routing leaves no violation,
                              with the slice's views at nominal capacitance; with
                              the views at each corner's capacitance the router
                              stops (25,938, up to 170%)
24           16,032           the router stops (up to 155%)
26           7,342            routes; used
34 (words    14,969           the signed-off layout of the frozen outline
at centre)
============ ================ ====================================================

The global router holds back half of Metal3 and 65% of Metal2 for the cells'
own pins (``flow/top/fastroute.tcl``), so its overflow overstates what
detailed routing meets. 22 rows routed once, but a change of the slice's
timing views, which moves the top's timing-driven placement, made it stop,
so the spine has 26 rows, where the overflow is half that of the frozen
layout and the flow does not depend on such details. The congestion that
remains lies between the strip centre and ``u_slice2``, over the full
height of the spine. The top's 18,456 placed cells (354,438 um2, clock tree,
repair and ECO cells included) take about a third of the spine's and the
band's rows.

Pins
----

Each pin sits where its wire is shortest. The pins above and below a slice
are placed by query at the x of the slice pin that they feed, so they follow
the slice's own pin order.

================================================ ====== ================================================ =========
ports                                            edge   place                                            layer
================================================ ====== ================================================ =========
``pix_data[60k+59:60k]``, ``pix_valid[k]``,      north  over slice k's pin of the same name              Metal4
``pix_line_start[k]``, ``pix_frame_start[k]``
``scan_in[4k+3:4k]``, ``scan_out[4k+3:4k]``      north  over slice k's scan pins                         Metal4
``coef_data[64k+63:64k]``                        north  over slice k's ``coef_data`` pin of that bit     Metal4
``coef_frame_start``, ``coef_valid``, ``rst_n``  north  west of the centre, 0.96 um apart                Metal4
``clk``                                          north  strip centre                                     Metal4
``coef_ready``, ``scan_en``, ``test_mode``       north  east of the centre, 0.96 um apart                Metal4
``pclk``, ``presetn``, ``apb_*``                 west   from 2 um below the core's top, 0.84 um apart    Metal3
``code_data[48k+47:48k]``, ``code_strobe[k]``    south  under slice k's pin of the same name             Metal4
``scan_in[19:16]``, ``scan_out[19:16]``          any    edge point nearest to the chain's end flop       Metal3 or
                                                        after the first placement                        Metal4
================================================ ====== ================================================ =========

Each coefficient word then meets its pin registers over its own slice, and
only the handshake (``coef_valid``, ``coef_ready``), the frame mark, the write
strobe and the ring address run along the spine from the centre. The pin
registers take the bus on every edge, so no pin enables the 256 beat
registers; the path from a pin register to the loader's skid entry and input
register at the centre crosses up to 2.4 mm of spine in its own cycle. The
top's own scan ports are placed once the chains are stitched, because only
then are their end flops known.

First cells at the pins
~~~~~~~~~~~~~~~~~~~~~~~

So that a port's timing view carries no wire between the pin and its first
cell, every port of the top (APB, pixels, coefficients, codes, scan, test and
resets) has its port buffer fixed at its pin, and the register behind it fixed
in the nearest free place, before global placement (``flow/common/port_cells.tcl``,
called from ``flow/top/rows.tcl``). The place nearest each pin is kept free
for the buffer, which the flow inserts only in global placement and
``flow/top/port_buffers.tcl`` then fixes there, and two delay cells' width
(8.64 um) is left beside each register for the hold buffers that repair adds
once the tree stands. The APB bridge's registers thus stand at the west-end
pins, the pixel and coefficient pin registers under their north pins, and the
code registers over the slices' south pins (slice floorplan). The registers
are found by their connections, through buffers.

``make top-port-check`` bounds, for every port but the clocks and the
high-fanout reset and test ports, the port net from the pin to its first cell
to 34.0 um, the length over which ``sg13g2_buf_2`` driving 10 fF changes the
delay by 0.015 ns, and the first register's distance from its pin to 100 um.
On the routed top of release 3.0 all 785 judged ports pass (longest port net
22.3 um, ``coef_ready``; farthest first register 74.4 um, ``apb_rdata[9]``);
release 2.1's top has 290 ports beyond the bounds.

Registers placed with the slices
--------------------------------

Every slice input is driven from a register of the spine. Each register that
drives one slice input and nothing else is placed in the spine's lowest rows
right above that pin, as close to it as a free place allows, so that all four
slices see the same short wire. The placer would otherwise leave some of them
next to their source at the centre, up to 4.6 mm from the pin.

Two kinds of reset register are placed the same way. The register behind one
slice's reset pin alone (``west_release`` and ``east_release``) goes above
that pin, because it also resets the spine's section over the slice and those
loads would pull it away from the pin. The reset synchronizers, whose flops
take their reset straight from a port, go next to that port's pin: the core's
at the strip centre, the bridge's at the west end. About 640 registers are
placed so, all found by their connections.

Power grid
----------

=============== ========= ============ ============ ============================================
layer           direction width (um)   pitch (um)   where
=============== ========= ============ ============ ============================================
Metal1 rails    along     0.44         3.78         every row of the spine and the band
TopMetal1       upright   2.2          75.915 a     spine, band and the gaps, VDD then VSS
                                       pair         2.0 um apart, one pair in the middle of
                                                    every gap
TopMetal2       along     6.0          37.8 a pair  over the whole core, VDD then VSS 5.0 um
                                                    apart, the first pair over the band
=============== ========= ============ ============ ============================================

The slices bring their own TopMetal1 straps, which are their supply pins. A
routing blockage on TopMetal1 over each slice keeps the top's straps and wires
off them. Where a TopMetal2 strap crosses a slice strap of its net, a TopVia2
joins them, so each slice is fed at every crossing. The spine's and the
band's rails reach TopMetal1 through via stacks, and TopMetal1 reaches
TopMetal2 at each crossing.

Each via stack from a rail to TopMetal1 is one cut wide and sits on the
routing tracks of Metal2 to Metal5. A stack as wide as the strap takes several
horizontal tracks of each of those layers at every row, and under the pair 140
um east of the strip centre, where the most wires run along the spine, that
left four gcell edges with more wires than tracks after global routing.

The TopMetal1 pitch is the slice pitch divided by 33, 75.915 um, so that one
pair runs up the middle of every gap. Those three pairs are the only metal
that joins the band, the straps over the slices and the spine, and without
them the net falls into three parts that only the chip's rails would join.
The two straps of a TopMetal2 pair are 5.0 um apart, since the kit's rule
TM2.bR asks for 5.0 um beside a line wider than 5.0 um over a parallel run of
more than 50 um. The first pair lies between the core's lower edge and the
lower ends of the slices' straps, centred in that 18.26 um, so that it crosses
no slice strap: its centre lines are at y = 7.41 um (VDD) and 18.41 um (VSS).
The grid step computes that place from the slices' pins. The sign-off DRC runs
the project's own form of TM2.bR on every level (``signoff/rules/wide_metal.drc``),
since the kit's deck, as installed, marks no such gap: its check is shielded,
and a wide line shields its own edge. ``make rules-check`` runs the rule on
small layouts, and ``make top-wide-metal`` on the merged top.

TopMetal2 carries power only and covers 32% of the area, above the layer's
minimum density of 25%.

The top's share of the static drop, 1.5% of the supply, is measured from feed
points that model the chip's rails: on every TopMetal2 strap, one point every
302.4 um along its centre line, the first 151.2 um from the strap's west end.
That gives 33 points a strap, 627 on VDD (19 straps) and 627 on VSS (19
straps). The flow writes them after the grid, in the form of the sign-off
configuration's ``power.sources``, to ``feed_points.toml`` in the top's
reports, and as source files for the drop analysis beside it. Release 3.3's
sign-off reads 0.47% on VDD and 1.18% on VSS on the routed top from these
points at 160 MHz, with each slice's current (run ``top_f160`` of the release
build, 132.3 mW). The VSS figure is at the band under slice 3: the band's
TopMetal1 straps end at the slices' edge, below the first VSS strap, which
the grid step joins to them only at the three gap pairs, so the band's VSS
rails are fed through the gaps (release 3.2, whose first VSS strap lay over
those straps, read 0.43%).

Scan chains
-----------

Every flop of the top is replaced by its scan twin after the floorplan, and
the chains are stitched after the first global placement, when the flops have
places.

======= ====== ===================================================== ======
chain   clock  flops                                                 length
======= ====== ===================================================== ======
16      clk    western third of the ``clk`` flops, by x              1057
17      clk    middle third                                          1057
18      clk    eastern third                                         1057
19      pclk   every ``pclk`` flop (the APB bridge and its reset)    92
======= ====== ===================================================== ======

Each chain runs west to east through columns 20 um wide, up one column and
down the next. A flop that takes a constant or a register of the other clock
is a synchronizer's first stage, and so is one that the common scan script
finds by name. No chain ends on one: such a flop is moved off the end. The
scan enable gets a buffer tree with at most eight loads a buffer.

Clock tree
----------

The core clock ``clk`` enters at the north edge centre and runs along the
spine as a trunk of ``sg13g2_buf_8`` cells that the flow places itself. The
trunk is a tree of equal segments, so that every slice and every tap sees
the same trunk delay. The registers of the spine hang on eight taps, and the
tree builder builds a tree of its own below each tap.

=============== ======================================= ========= ==================
level           place (x in um)                         count     wire before it
=============== ======================================= ========= ==================
root            below the clock pin, 5004.96            1         pin, about 53 um
pair node       over each pair of slices, 2499.84 and   2         two of 1252.56 um
                7510.08
slice node      over each slice centre, 1247.28 to      4         1252.56 um
                8762.64
slice driver    lowest spine row, over the slice's      4         64 um
                clock pin
spine buffer    beside the slice node                   4         none
tap             626.28 um west and east of each slice   8         626.28 um
                node
=============== ======================================= ========= ==================

The trunk runs in the spine row nearest to its middle. Each register of the
top is moved to the tap nearest to it in x, and the tree builder then works
on the eight tap nets and on ``pclk`` alone (``-clk_nets``), with clusters
of eight sinks and a skew bound of 0.08 ns. The trunk's cells and nets are
held against repair. ``pclk`` enters at the west end and reaches only the
APB bridge, so the tree builder's own tree serves it.

A slice's registers see its clock pin later by the slice's own insertion
delay, which the flow reads from the slice's slow timing view: the middle of
``min_clock_tree_path`` and ``max_clock_tree_path`` of pin ``clk`` at the
smallest slew, taken as the mean arrival at the slice's registers, since the
slice's budgets count from that mean as the top's do. After the tree is
built, the flow adds delay cells (``sg13g2_dlygate4sd*`` and
``sg13g2_buf_1``) ahead of each tap and each slice driver until the mean
arrival at every tap's registers and the arrival at every slice pin plus its
insertion delay lie within about 0.1 ns of the latest of them. The trunk
above stays as it is, so the whole trunk delay is common to each slice and
the registers that talk to it. The constraints are then read again, so that
the port budgets count from the mean arrival of the built tree, and setup
and hold are repaired at both corners.

You check the arrivals with ``make top-clock-report`` after the tree, and the
routed stages report them with the extracted wires. Sign-off holds every
register on a port path to within 0.3 ns of the mean arrival (the larger of
2% of the period and 300 ps). The figures of the routed top are these.

=========================================== ============= =============
figure                                      slow corner   fast corner
=========================================== ============= =============
mean arrival, top's ``clk`` registers       3.08 ns       1.22 ns
``clk`` port registers, farthest from mean  0.171 ns      0.067 ns
``pclk`` port registers, farthest from mean 0.005 ns      0.002 ns
slice pin plus insertion, from the mean     -0.137 to     -0.041 to
                                            -0.051 ns     -0.002 ns
=========================================== ============= =============

Sign-off of the same layout (run ``top_signoff_9``) reads 2.98 ns of mean
latency at the slow corner, 0.28 ns of skew over the top's registers, 0.17 ns
of port skew and a clock slew of 54 ps at the typical corner.

The stock tree, built from the pin over the whole strip, was 27 to 51
buffers deep with 3.6 to 4.6 ns of insertion and 1 ns of skew.

Clock gates and spares
----------------------

Release 2.0 gates the top's registers (specification, Clock gating). The
trunk script hangs each gate's clock pin on the trunk tap nearest to most of
its registers, and copies the gate at every other tap whose registers it
drives (40 copies of 52 gates), so that no gated tree runs along the spine.
The tree builder then builds the trees behind the gates first and the taps'
trees again after them, which clocks each gate earlier by the time behind it:
the gated groups come within 0.16 ns of the ungated registers' mean
(``make gated-clocks``). The balance of the taps and the clock report look
through the gates to their registers.

The spine carries 40 clusters of spare cells, spread along its rows above the
slices by the same script as the slice's (``flow/common/spares.tcl``, query
``spine``), placed after the chains are stitched. The top's own chain ports
stand where releases 1.0 and 1.1 had them: the stitch places them at fixed
places rather than next to its chain ends, so that the LEF keeps its pins.

Routing and antennas
--------------------

Signals are routed on Metal2 to TopMetal1, and TopMetal2 carries only the
grid. Before global routing the flow puts an ``sg13g2_antennanp`` diode in
the spine row above each slice input pin and beside each cell input that a
slice output drives (1,072 and 224 of them), because a slice's view shows the
router only its pins. The router then repairs its own antenna faults. The
fill uses ``sg13g2_fill_1`` and ``sg13g2_fill_2`` only, since the decap cells
break the kit's rule M1.b.

Repair at global routing keeps 0.3 ns of setup and 15% of every capacitance
limit in hand, because the extraction rules are nominal and sign-off takes
the slow corner's wires at 1.12 times their capacitance (and the fast
corner's at 0.88 times). The flow's own reports of the routed stages scale
the extracted capacitance the same way (``flow/top/spef_scale.py``).

Timing ECO and hand-off
-----------------------

The last repair is a scripted ECO on the routed database
(``flow/top/eco.tcl``). It reads the routed wires, extracted in a session of
their own, repairs loads and edges, setup and hold of the functional mode and
hold of the shift mode, with 0.25 ns of setup and 0.05 ns of hold in hand (the
router's timer reads setup about 0.1 ns better than sign-off's), and puts a
delay cell ahead of each reset pin that misses the hold margin, since repair
leaves removal checks alone (in shift mode ``rst_n`` reaches the core reset
synchronizer directly). Only new and resized cells move, and only the nets
whose cells changed or moved are routed again. The ECO runs twice, the second
time on the first pass's routed result with its own extraction, because
routing the touched nets again moves their slack and their neighbours': in
release 3.1's layout the first pass left the router's timer at +0.254 ns
setup, its routed result read +0.009 ns, and the second pass, which routed 571
nets again, ended at +0.192 ns. The flow then writes the final
database, the DEF and the netlist, extracts the wires, and merges the slices'
GDS into the top's. The merged GDS keeps each pin on its drawing layer and on
its pin datatype, as the kit's layer map writes them.

The ECO asks more hold of the ``clk`` output ports than their budgets do. The
budgets count from the register nearest the mean clock arrival, and the top's
own sign-off takes that mean over the top's registers. A chip that times the
strip flat with the slices takes it over the slices' registers too, which lie
later, so the reference register moves into a slice and every output loses
the difference in hold. For its repairs only, the ECO therefore sets the
minimum output delay of the 216 ``clk`` outputs to -0.20 ns in both modes
(``TOP_ECO_OUTPUT_HOLD_MARGIN`` in ``flow/top/settings_eco.mk``), against the
same reference register. The committed constraints keep 0 ns, and the ECO
reads them again before it saves the stage. The ``pclk`` outputs keep their
target, because ``pclk`` reaches only the APB bridge.

The margin comes from the fast corner, where the outputs have the least hold.

============================================== ========
figure                                         value
============================================== ========
mean arrival of the top's ``clk`` registers    1.189 ns
reference register of the flat design          1.337 ns
shift of the reference                         0.148 ns
output hold margin, rounded up with 0.05 ns    0.20 ns
============================================== ========

With the ECO's own hold margin of 0.05 ns, the ``clk`` outputs are repaired
to at least 0.25 ns over the top's reference, which leaves about 0.1 ns once
the reference moves. Timed flat, the rebuilt top's ``clk`` outputs hold at
least +0.215 ns (``coef_ready``), where ``scan_out[16]`` read -0.006 ns
before. The change adds 484 cells (220 delay cells and 264 buffers), and the
least output setup slack falls from 2.971 to 2.462 ns (``coef_ready``, slow
corner), far from binding. The top's own least setup and hold slack stay at
+0.309 and +0.045 ns.

Two more targets hold in the ECO's session only. The bound of 14.60 ns on
``rst_n``, which ignores clock latency, is tightened at the four slices'
``rst_n`` pins by the slice's insertion delay and 0.20 ns, because a slice's
view counts its reset tree from its own clock pin and so credits that
insertion, which the flat design does not (flat timing record). And every net
is held to edges of 0.75 ns, the slices' own pin limit, since sign-off reads
a slow edge on a long wire up to 0.9 ns later than the router's timer; for
this repair the case analysis of ``scan_en`` is lifted, because repair passes
over a constant net and the scan enable's tree would keep its slow edges.

Before its repairs, the first pass also copies section reset gates
(``flow/top/reset_gates.tcl``). ``rst_n`` runs from its pin at the strip
centre along the spine to each section's reset gate, which joins it with the
section's synchronized release, and the gate's output runs back to every
register of the section. A register of a stage towards the centre can stand
between the pin and its gate, and then the raw reset crosses that stretch
twice within its bound of two periods. Each register whose reset holds less
than the setup margin and stands more than 1000 um from its gate
(``TOP_ECO_GATE_REACH``) gets a copy of the gate, and of the inverter between
gate and register, in the emptiest 20 um square within 100 um of it, clear of
the slices. Each input of the copy comes from the net of its signal's buffer
tree, of the same polarity, whose driver stands nearest: the raw reset from
``rst_n``'s tree, and ``test_mode``, a constant that repair passes over, from
the branch nearest to it. Registers of one gate within that reach of each other
share a copy. The buffers left driving nothing are taken out, and the pass's
repairs then size and buffer the new nets. The second pass makes no copy.

A last scripted step on the second pass's routed result gives sharp edges to
the held inputs of live gates (``flow/top/held_eco.tcl``,
``flow/top/held_inputs.tcl``). Both modes hold ``test_mode`` and ``scan_en``
constant, and repair passes over a constant net, so branches of
``test_mode``'s tree keep edges of up to 1.2 ns at the slow corner. Five of
them end at the reset gates, which join ``test_mode`` with a raw reset and
the section's synchronized release and whose outputs still switch. The open
timer prices the arc from a held input all the same and gives the gate's
output the slowest edge of all its arcs, while the router's timer, which
writes the hand-off views, prices only the arcs that the constants leave
live, so the two would time the reset's way through such a gate apart (on
``presetn``'s recovery in shift mode by 0.066 ns at the slow corner). The
step finds every gate with an input held in either mode and an output that
is not, compares the held input's edge with the slowest edge of the gate's
live inputs, both with the case analysis lifted, and puts a buffer
(``TOP_HELD_BUFFER``, ``sg13g2_buf_2``) beside the gate to drive a held input
that is slower. The other cells are locked while the buffers are legalized,
and only the nets of new and moved cells are routed again. In this layout it
buffers the ``test_mode`` input of all five reset gates (edges of 0.11 to
1.16 ns against 0.06 to 0.47 ns at their live inputs), and the hand-off's
views then agree with the netlist at every port within 0.005 ns optimistic.

Functional ECO of release 1.1
-----------------------------

Release 1.1 changes the top's ``ID`` constant, and the slice's correction
lanes, as an ECO on release 1.0's final databases (``eco.mk``,
``flow/eco``). Each level's patched RTL is synthesized with release 1.0's
script, the changed registers' fan-in cones are copied from that netlist into
the routed database, the gates that then drive nothing are removed, and the
new gates take the places of removed ones or the mean of their connections,
with every other cell locked. The functional and the shift mode are then
repaired each in a session of its own, with every cell of release 1.0 held,
and the result goes through release 1.0's final steps. At the top the copied
cone is bits 1:0 of the APB read path: 194 gates, sized by synthesis for no
wires, which missed their 7.30 ns bound from ``pclk`` by 9.3 ns before repair
and meet it by 0.15 ns after. The ECO's record (``runs/eco_release_1_1.rst``)
gives the figures and the runs that set the repair's margins.

Building and checking
---------------------

You build the top with ``make top-place``, which synthesizes it with the
slices as black boxes, runs the layout flow through detailed placement, saves
a database after each stage, checks the constraints, macros and supplies after
global and detailed placement, and reports the placed timing at both corners.
``make top-picture`` draws the floorplan and the placement. The flow takes the
routed slice's views from ``build/dmu_slice/final`` once they exist, and the
early abstract before.

The later stages follow one from the other, each from the database that the
stage before saved, so that a change reruns only the stages after it:

================================ ==============================================
target                           what it makes
================================ ==============================================
``make top-cts``                 trunk, trees, balance and repair, with the
                                 clock report at three corners
``make top-global-route``        diodes, global route and its repair
``make top-route``               detailed route and fill
``make top-route-report``        timing of the routed stage with extracted
                                 wires, both modes and corners
``make top-final``               the ECO, the held inputs' buffers, the final
                                 database, the merged GDS, their timing, and
                                 ``build/dmu_top/final``
                                 with ``dmu_top.def``, ``.gds``, ``.v`` and
                                 ``.png``
``make flat-timing``             the flat timing of the top with the four
                                 slices, from the sign-off runs of both levels
================================ ==============================================

``make flat-timing`` fails on a negative setup or hold slack in any path class
(registers, inputs, outputs), in either mode at either corner. It reads the
top from ``build/signoff/topbe_full`` unless ``FLAT_TOP_SIGNOFF`` names
another sign-off run, which must hold ``layout/final.v`` and
``parasitics/*.spef`` (``--only slack,electrical`` writes both).

The scripts stop with an error if the die does not fit the slice, if a slice
is missing or a port has no place, if a chain would be empty, if the clock
reaches anything other than a register or a slice, if the balance does not
settle, or if a port register of either clock lies outside the sign-off
rule.
