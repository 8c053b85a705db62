Integration notes
=================

The engine is handed over as one hard macro, ``dmu_top``, with the four
slices inside it. It sits between the frame-buffer and decompressor strip in
the north and the latch array in the south. This page lists what the chip
around it must provide and what it gets. Ports and registers are in the
interface description, sizes and pin sides in the floorplan descriptions.

Hand-off views
--------------

``make handoff`` builds both levels to GDS, the slice first so that the top is
built on the routed slice, and then writes every view that the chip receives
into one folder, ``build/handoff``. Once the layouts are routed, ``make
handoff-views`` writes the folder again from them alone. None of it is
committed. The build ends by printing the manifest, ``build/handoff/MANIFEST``,
which lists every file with its size and SHA-256. Both levels' GDS files are
written without dates, so a rebuild of an unchanged layout gives the same
file.

One layout serves both speed grades, so each level has one GDS, LEF, netlist
and set of parasitics, and one timing view for each mode and corner. The
constraints and the budget tables are written for each grade, and their file
names carry the grade as the clock frequency in MHz:

============ ======= ==============
grade        GRADE   ``clk`` period
============ ======= ==============
160 MHz      ``160`` 6.25 ns
137 MHz      ``137`` 7.30 ns
============ ======= ==============

============= ==========================================================
folder        files
============= ==========================================================
``dmu_top``   ``dmu_top.gds`` (the four slices merged), ``dmu_top.lef``,
              ``dmu_top.v``, ``dmu_top_CORNER.lib`` (functional mode),
              ``dmu_top_shift_CORNER.lib`` (shift mode),
              ``dmu_top_CORNER.spef``, ``dmu_top_GRADE_MODE_CORNER.sdc``
``dmu_slice`` the same files for the slice
``budgets``   ``dmu_top_GRADE.rst`` and ``dmu_slice_GRADE.rst``
============= ==========================================================

CORNER is ``slow``, ``fast`` or ``typ`` and MODE is ``func`` or ``shift``.
Note that release 2.1's constraints were written for the 137 MHz grade under
the names without a grade. Both grades are now named, so a script that loads
the old names stops instead of picking up a different period. The folder
``work`` beside them holds the logs and measurements of the build and is not
part of the hand-off.

The parasitics come from the flow's own extraction of the routed database
with the kit's nominal rules (with Via3 at 20 ohm, as in the routed timing),
scaled for each corner by ``flow/top/spef_scale.py`` as sign-off and the
flow's routed timing take them: 1.12 times the capacitance at the slow corner,
0.88 at the fast corner and 1.0 at the typical corner.

Each level has a timing view for each mode at each corner. A view is written
in a session of its own, from that corner's parasitics and the mode's hand-off
constraints at that corner without ``set_driving_cell``, because with several
modes or corners loaded the fast view takes slow delays. The top's views are
written on the slice's view of the same mode and corner. Every view's Liberty
library is named as its file (``dmu_top_slow``, ``dmu_top_shift_slow``), and
you load the view of the mode that you time together with the constraints of
your grade. The views are written from the 160 MHz grade's constraints and
serve both grades. Written from the 137 MHz grade's constraints, eleven of the
twelve views came out byte for byte the same, and the top's fast functional
view differs only in the minimum period and pulse width of ``clk``, by
0.01 ps. The shift view times the ports against the 25 MHz shift clocks,
``scan_in``, ``scan_out`` and the resets included, with the budgets of the
shift constraints.

Each view is the router's timing model as written. The model lumps the wire
from each port to its first cell into the pin, so a long wire there counts
twice in your timer, as load on your driver and as delay in the port's arcs.
Release 2.1 moved the arcs of such ports by the difference against the
netlist. Release 3.0 places every top port's buffer at its pin with its first
register behind it, so the views are handed over without that correction and
the check below holds them to the netlist.

The functional constraints take hold off the raw resets, so the functional
view of the top has no hold check on ``rst_n`` and ``presetn``. In shift mode
``test_mode`` bypasses the reset synchronizers and both reach registers
directly, so the shift view checks setup and hold on them. Both modes hold
``scan_en`` and ``test_mode`` constant by case analysis (0 in ``func``, 1 in
``shift``), so neither view has an arc on these two pins and neither times
their switching. You time the capture cycles on the netlist with its
parasitics.

The project's constraints give each port budget against the mean clock
arrival at the level's own registers, through the sign-off command's helper.
The hand-off constraints state the same budgets as plain SDC numbers, so that
they load in any timer. Every input and output delay counts from the edge of
its clock at the clock's port. An input delay is the budget plus the mean
arrival, and an output delay the budget less it. The mean is measured on the
routed layout with the corner's parasitics, midway between the early and the
late arrival at each rising-edge register of the level, with blocks, macros
and clock gates left out. Because it differs from corner to corner, each file
holds for one grade and mode at one corner, and its header lists the period
and the means it was written with. Clocks, case analysis, derates,
uncertainty, loads and exceptions are copied as the constraints give them,
with the grade's period in the clocks and in the bounds that derive from it,
and ``set_propagated_clock`` is added for the routed trees.

Sign-off counts a budget from the register nearest the mean, at its early
arrival for a ``-min`` delay and its late arrival for a ``-max`` delay. For
the inputs the mean lies between the two, so the hand-off numbers ask no more
of the block than sign-off checked, and the ``-max`` input delays are earlier
than sign-off's by half the derated spread of the clock tree (about 0.14 ns on
the top at the slow corner), which the chip gives up. For the outputs sign-off
credits the clock path that the launch shares with that register, which
brings its reference to within about 0.03 ns of the mean.

``budgets/dmu_top_GRADE.rst`` lists the top's port budgets by port group, with
the periods, the means and the slack of the routed top at that grade.
``budgets/dmu_slice_GRADE.rst`` lists the slice's budgets with the slack of the
routed slice alone, and the slack at the pins of each of the four placements
in the routed top, timed with the slice's views.

Checking the views
~~~~~~~~~~~~~~~~~~

``make handoff-check`` loads the folder in ``openroad`` as a chip team would.
For each grade, at every corner and in each mode, it times each level twice
under the hand-off constraints: as its LEF and the mode's timing view in a
wrapper with its ports, and as its netlist with its parasitics (the top with
the slice's LEF and timing view of the same mode). Each of the two is timed
first with the driver that the constraints name (``sg13g2_buf_2``) and then
with ``sg13g2_buf_1`` on every input, because a weaker driver charges a pin's
lumped wire more slowly. The check fails on any of these:

* a file that is missing, empty, or differs from its manifest entry, and a
  constraints file that still uses the sign-off helper;
* a GDS whose one top cell differs from its LEF in name or size, or a top GDS
  without the slice merged into each placement;
* a session that cannot read its views, a LEF and a Liberty view whose pins
  differ, a driver with loads but no parasitics, constraints that do not name
  exactly one driving cell, and a port without a clock, a constant, or both a
  ``-min`` and a ``-max`` delay;
* with either driver, a port whose setup or hold slack in the mode's timing
  view exceeds the netlist's by more than 0.015 ns (an optimistic view) or
  falls short of it by more than 0.080 ns (a pessimistic view), or that only
  one of the two times (clock ports, and ports under an exception such as
  ``rst_n``, need only be timed in both);
* a pin of a slice placement that is not connected, or that the top does not
  time although the slice's view times it and no constant holds it.

The check prints, for each level, grade, mode, corner and driver, the largest
optimistic and the largest pessimistic difference with its port, and keeps
that table in ``check/summary.tsv``. Every port beyond a bound is listed with
its figures.

Both grades give the same differences at every port, because the period
moves the view's and the netlist's slack alike. The slice's views agree with
its netlist to 0.0027 ns optimistic and 0.0040 ns pessimistic with either
driver, in both modes and at every corner. The top's largest differences are
these, in ns, with the port and the side (release 3.4's views, check run of
its release build):

===== ====== ================ =============================== ===============================
mode  corner driver           optimistic                      pessimistic
===== ====== ================ =============================== ===============================
func  slow   ``sg13g2_buf_2`` 0.0029 hold ``scan_out[10]``    0.0124 setup ``scan_out[10]``
func  slow   ``sg13g2_buf_1`` 0.0016 hold ``scan_out[6]``     0.0101 setup ``scan_out[10]``
func  fast   ``sg13g2_buf_2`` 0.0016 setup ``pix_data[38]``   0.0032 setup ``scan_out[10]``
func  fast   ``sg13g2_buf_1`` 0.0015 hold ``scan_out[6]``     0.0032 setup ``scan_out[10]``
func  typ    ``sg13g2_buf_2`` 0.0020 hold ``scan_out[6]``     0.0043 setup ``scan_out[10]``
func  typ    ``sg13g2_buf_1`` 0.0020 hold ``scan_out[6]``     0.0043 setup ``scan_out[10]``
shift slow   ``sg13g2_buf_2`` 0.0046 setup ``presetn``        0.0124 setup ``scan_out[10]``
shift slow   ``sg13g2_buf_1`` 0.0039 setup ``presetn``        0.0101 setup ``scan_out[10]``
shift fast   ``sg13g2_buf_2`` 0.0021 setup ``presetn``        0.0032 setup ``scan_out[10]``
shift fast   ``sg13g2_buf_1`` 0.0021 setup ``presetn``        0.0032 setup ``scan_out[10]``
shift typ    ``sg13g2_buf_2`` 0.0030 setup ``presetn``        0.0043 setup ``scan_out[10]``
shift typ    ``sg13g2_buf_1`` 0.0028 setup ``presetn``        0.0043 setup ``scan_out[10]``
===== ====== ================ =============================== ===============================

Every top port's buffer stands at its pin and its first register behind it,
so the views need no correction, and no port is listed beyond the optimistic
bound. The raw resets pass the reset gates, which join them with
``test_mode``; both modes hold ``test_mode`` constant, and the open timer
gives a gate's output the slowest edge of all its arcs, the held input's
included, where the views' writer prices only the live arcs. Each reset
gate's ``test_mode`` input is therefore driven from a buffer beside the gate,
with an edge no slower than the gate's live inputs (top floorplan
description, Timing ECO and hand-off), and the two agree on ``presetn`` and
``rst_n``. In the shift mode the open timer also prices the arc from each
gate's synchronized release, which ``test_mode`` leaves without effect, and
reads the gates' output edges up to 0.125 ns slower than the views'
writer; no port's slack moves by more than the 0.0046 ns above.

``make handoff-check-bad`` runs the check at the slow corner on five copies
of the folder in ``build/handoff_check``, each with a manifest of its own and
one fault: a setup arc of the slice's functional slow view moved by 0.1 ns
(pessimistic), the same for its shift slow view, a setup arc of the top's
functional slow view made 0.03 ns faster (optimistic), the output delays of
one port group removed from the top's 137 MHz functional constraints, and the
top's LEF left out. Each copy is checked in the mode of its faulty file, at
the 137 MHz grade for the constraints and at 160 MHz for the others. It passes
only when the check fails on each copy with the message that the fault calls
for. An arc fault counts only when the check names the altered pin with the
constraints' own driver, since ``sg13g2_buf_1`` can take other ports beyond the
bounds by itself.

Changes from release 3.3
------------------------

Release 3.4 is release 3.3's layout with five buffers added on the routed
top, one at the ``test_mode`` input of each reset gate (top floorplan
description, Timing ECO and hand-off), signed off at both grades. RTL,
outline, signal pins, register map, ``ID`` (0x444D5503), port budgets and
the slice's layout are release 3.3's:

* ``presetn``'s shift-mode recovery now reads at most 0.0046 ns more slack in
  the top's view than in its netlist (slow corner), and no port is listed
  beyond the hand-off check's 0.015 ns (Hand-off views above).
* Every other cell of the top stands where it stood, but one delay cell
  shifted by 0.48 um; 12 nets are routed again. The top's timing, power and
  static drop are release 3.3's within 0.002 ns, 0.01 mW and 0.01%.
* Changed in the drop: 16 of the 52 files, the top's GDS, LEF, netlist,
  parasitics and timing views, and the four budget tables. The top's
  constraints and the slice's 24 files have release 3.3's bytes; the LEF's
  pins are unchanged (``make lef-check``).

Both drops' manifests, file by file (``make handoff-manifests``, on release
3.4's drop from its release build):

.. include:: handoff_manifests_3_4.rst

Changes from release 3.2
------------------------

Release 3.3 changes the top's power grid on one layer and is a new layout of
the top on release 3.2's slice, with release 3.2's RTL, outline, signal pins,
register map and ``ID`` (0x444D5503), signed off at both grades:

* The two TopMetal2 straps of each pair stand 5.0 um apart, not 2.0 um, as the
  kit's rule TM2.bR asks beside lines wider than 5.0 um (Power feed below).
  Width, pitch, count and the feed points' x stay; the straps' centre lines
  are at y = 7.41 + 37.8 k um (VDD) and 18.41 + 37.8 k um (VSS), where they
  were at 7.34 and 15.34. The LEF's supply pins move with them.
* The top's cells stand elsewhere, since the new straps change its global
  placement. The routed ECO now copies a section's reset gate beside
  registers far from it (top floorplan description, Timing ECO and hand-off);
  in this layout it copied one.

============ ============== ================================== ========================
grade        ``clk``        power on the workload (168 Hz at   power at 240 Hz, a line
                            160 MHz), slice / top with slices  every 271 clocks
============ ============== ================================== ========================
160 MHz      6.25 ns        23.99 / 132.31 mW                  release 3.2's: 31.18 /
                                                               164.09 mW
137 MHz      7.30 ns        20.40 / 112.67 mW                  not run
============ ============== ================================== ========================

* The top's static drop on VSS rose to 1.18% at 160 MHz (1.00% at 137 MHz),
  within 1.5%: the first VSS strap no longer lies over the band's TopMetal1
  straps, which the grid step joins to it only in the three gaps (Power feed
  below). Plan the chip's VSS feed for this figure.

* Unchanged: the top's outline and every signal pin of both levels, by name,
  direction, layer and shape (``make lef-check`` against release 2.1's pin
  tables); the port budgets; the hand-off's files and their names; the
  slice's layout and its files in the drop.
* Changed in the drop: 28 of the 52 files, the top's 24 and the four budget
  tables. The slice's 24 files have release 3.2's bytes.
* In release 3.3's drop ``presetn``'s shift-mode recovery read 0.066 ns more
  slack in the top's view than in its netlist at the slow corner, over the
  0.060 ns that the hand-off check then allowed it, and the check failed on
  that port; release 3.4 mends it (Changes from release 3.3).
* Spares: 280 spare cells and 120 ties a level, as before; the top's at new
  places (``doc/spares.rst``); none is used.

Both drops' manifests, file by file (``make handoff-manifests``, on release
3.3's drop from its release build):

.. include:: handoff_manifests_3_3.rst

Changes from release 3.1
------------------------

Release 3.2 mends one fault of release 3.1's top and is a new layout of the
top on release 3.1's slice, with release 3.1's outline, pins, register map and
``ID`` (0x444D5503), signed off at both grades:

* A halo goes only to the line of the same number in the neighbouring stream
  (specification, Halo and output order). Release 3.1's slices 1 to 3 gave a
  dropped line's left halo to the next line when the stream to their west was
  late by more than the gap after the dropped line, so that line's group 0 was
  wrong. The top now numbers each stream's lines within its frame and sends a
  slice a halo only for its own line, the right halo held until that line
  starts. Within the permitted skew every line that a slice completes takes
  its own halos.

============ ============== ================================== ========================
grade        ``clk``        power on the workload (168 Hz at   power at 240 Hz, a line
                            160 MHz), slice / top with slices  every 271 clocks
============ ============== ================================== ========================
160 MHz      6.25 ns        23.99 / 132.09 mW                  31.18 / 164.09 mW
137 MHz      7.30 ns        20.40 / 112.48 mW                  not run
============ ============== ================================== ========================

Plan the chip's supply for the 240 Hz figure at the 160 MHz grade.

* Unchanged: the top's outline and every pin of both levels, by name,
  direction, layer and shape (``make lef-check`` against release 2.1's pin
  tables); the port budgets; the power feed points; the hand-off's files and
  their names; the slice's layout and its files in the drop.
* Changed in the drop: 28 of the 52 files, the top's 24 and the four budget
  tables, which also give the top's slack at each slice port. The slice's 24
  files have release 3.1's bytes.
* Spares: 280 spare cells and 120 ties a level, as before; the top's at new
  places (``doc/spares.rst``); none is used.

Both drops' manifests, file by file (``make handoff-manifests``, on release
3.2's drop from its release build):

.. include:: handoff_manifests_3_2.rst

Changes from release 3.0
------------------------

Release 3.1 mends two faults of release 3.0's RTL and is a new layout of both
levels, with release 3.0's outline, pins, register map and ``ID``
(0x444D5503), signed off at both grades:

* An APB access that ``rst_n`` meets ends with ``apb_slverr``, reads 0 and
  has no effect, unless the reset is asserted less than two ``pclk`` cycles
  before the edge at which ``apb_ready`` is sampled high, when the access
  completes with the register's value from before the reset (interface
  description, Where requests meet). Release 3.0 could end such an access
  OKAY up to three cycles before its end, a read with data 0.
* Every slice takes a dropped line's right halo for that line. Release 3.0's
  slice 3 gave a dropped line's pixel 269 to the next line as its pixel 270.

============ ============== ================================== ========================
grade        ``clk``        power on the workload (168 Hz at   power at 240 Hz, a line
                            160 MHz), slice / top with slices  every 271 clocks
============ ============== ================================== ========================
160 MHz      6.25 ns        23.99 / 129.83 mW                  31.18 / 161.88 mW
137 MHz      7.30 ns        20.40 / 110.55 mW                  not run
============ ============== ================================== ========================

Plan the chip's supply for the 240 Hz figure at the 160 MHz grade.

* Unchanged: the top's outline and every pin of both levels, by name,
  direction, layer and shape (``make lef-check`` against release 2.1's pin
  tables); the port budgets; the power feed points; the hand-off's files and
  their names.
* Changed in the drop: every file, since both layouts are new.
* Spares: 280 spare cells and 120 ties a level, as before, at new places
  (``doc/spares.rst``); none is used.

Both drops' manifests, file by file (``make handoff-manifests``, on release
3.1's drop from its release build):

.. include:: handoff_manifests_3_1.rst

Changes from release 2.1
------------------------

Release 3.0 is a new layout of both levels with release 2.1's function,
register map and ``ID`` (0x444D5503), built for the 160 MHz grade and signed
off at both grades:

============ ============== ================================== ========================
grade        ``clk``        power on the workload (168 Hz at   power at 240 Hz, a line
                            160 MHz), slice / top with slices  every 271 clocks
============ ============== ================================== ========================
160 MHz      6.25 ns        23.53 / 127.25 mW                  30.69 / 159.07 mW
137 MHz      7.30 ns        20.00 / 108.35 mW                  not run
============ ============== ================================== ========================

The 240 Hz figures are the project's own (the sign-off's power analysis on a
bench with a line every 271 clocks); the top's is its own cells' 36.33 mW and
four slices at 30.69 mW. Plan the chip's supply for the 240 Hz figure at the
160 MHz grade.

* Unchanged: the top's outline and every pin of both levels, by name,
  direction, layer and shape (``make lef-check`` against release 2.1's pin
  tables); the port budgets, which are the requirements' own at both grades;
  the power feed points; the function on every port, with two timing
  differences inside that no port's protocol sees: a coefficient beat reaches
  the ring two clocks after it is accepted (one more than before), so
  ``RING`` counts it a clock later, and an APB access that starts a ``pclk``
  cycle or more after a ``rst_n`` pulse in test mode is served where release
  2.1 could end it with ``apb_slverr``.
* Changed in the drop: every file, since the layout is new. The LEFs differ
  from release 2.1's only in the pins' antenna figures. The constraints and
  budget tables now come for each grade, with the grade in their names
  (Hand-off views); release 2.1's names without a grade are gone. One set of
  timing views serves both grades, and the views carry no per-port
  correction.
* The top's merged GDS holds each standard cell once (release 2.1's held the
  slice's copies on top of the kit's, with the same geometry).
* Spares: as in release 2.0, 280 spare cells and 120 ties a level, placed by
  query off the scan chains and the clock tree (``doc/spares.rst``); none is
  used.

Both drops' manifests, file by file (``make handoff-manifests``, on release
3.0's drop from its release build):

.. include:: handoff_manifests_3_0.rst

Changes from release 2.0
------------------------

Release 2.1 is release 2.0 with one change at the top, made with spare cells
on release 2.0's routed top, so that only wires and vias differ:

* Registers: an access to an address that the register table does not list
  ends with ``apb_slverr`` high, reads 0 and changes no register, in the
  cycle in which a listed access would end; ``ID`` reads 0x444D5503
  (interface description, Registers and APB accesses). Accesses to listed
  registers, and writes to ``ID`` and ``RING``, end as before.
* Spares used: eight of the top's spine spares, four NOR, one NAND and three
  inverters, in the clusters at x = 2,055 to 2,812 um beside the APB bridge
  and the register read multiplexer (``runs/eco_spares_release_2_1.rst``).
  They reuse four of the layout's own address decodes. The top has 272
  of its 280 spare gates and flip-flops left; the slice keeps all of its own.
* Unchanged: the slice's GDS, LEF, netlist and parasitics, byte for byte;
  every cell of the top, its place and orientation, the fill, the pins, the
  outline, the clock tree, the power grid and its feed points, the port
  budgets, and the top's LEF, byte for byte. 19 nets of the top carry new
  wires, and no other net's wire moved.
* Changed in the drop: the top's GDS, netlist, parasitics and timing views;
  the slow corner's plain-SDC delays of the top, whose mean clock arrival
  moved by 1 ps (3.054 against 3.053 ns for ``clk``, 0.869 against 0.868 ns
  for ``pclk``) with the coupling of the new wires; the budget tables, whose
  slack columns follow the routed layouts. Every level's timing views are now
  corrected where the router's model read more slack than the netlist
  (Checking the views), so the slice's six Liberty files differ from release
  2.0's by that correction while its GDS, LEF, netlist, parasitics and
  constraints are release 2.0's files.
* Timing and power: the top's sign-off slack is +0.364 ns setup and
  +0.063 ns hold (release 2.0: +0.367 and +0.063 ns); the new ``clk`` path
  from the held address through the ID term keeps +0.386 ns in the router's
  timer (+0.645 ns before). Power on the workload is 103.77 mW for the top
  with four slices, as in release 2.0.

Both drops' manifests, file by file (``make handoff-manifests``):

.. include:: handoff_manifests_2_1.rst

Changes from release 1.1
------------------------

Release 2.0 has release 1.1's function, registers, ports and outline, and
draws about 57% of its power. It is a new layout of both levels from gated
RTL (specification, Clock gating): new netlists, placement, clock trees and
routing, with spare cells for later metal-only ECOs. A chip built on release
1.1's views takes release 2.0's in their place without a change of its own
floorplan, power feed or constraints:

* Unchanged: the outline of both levels, every pin's shape, layer and place
  and the pin order; both LEF files line for line apart from the pins'
  antenna figures, which follow each layout's own wires (``make lef-check``
  compares them with release 1.1's); the power grid and its feed points; the
  port budgets (the ``arrives by`` and ``leaves by`` columns of the budget
  tables); the 20 scan chains, their ports and lengths.
* Changed in each view: the GDS, netlists, parasitics and timing views of
  both levels, and the plain-SDC delays, which count from the mean clock
  arrival. The slice's insertion delay at its clock pin is 1.492 ns at the
  slow corner and 0.606 ns at the fast one (1.372 and 0.559 ns in release
  1.1); the top's trunk takes it into account, and the top's port registers
  are clocked within 0.18 ns of their mean.
* New in the drop: timing views of the shift mode for both levels at each
  corner (``*_shift_slow.lib`` and so on), so that the chip can time the scan
  ports at 25 MHz; ``scan_en`` and ``test_mode`` are held at 1 in that mode, so
  the views have no arcs on them.
* Power on the testbench's workload at 7.30 ns (sign-off runs
  ``slice_full`` and ``topbe_full``): 19.95 mW a slice (35.83 mW in release
  1.1) and 103.77 mW for the top with its four slices (180.86 mW), of which
  23.97 mW in the top's own cells (37.53 mW). Leakage is 0.007 mW a slice.
  The power of each cell kind and unit is in ``runs/power_release_2_0.rst``.
* Spares: 400 cells a level (280 spare gates and flip-flops with their 120
  tie cells), 5,226 um2 a level, 0.06 uW of leakage and 0.29 mW on the
  workload, almost all of it the clock pins of the 40 spare flip-flops, which
  take the clock as leaves of the tree. The slice's spares stand in 16
  clusters in each lane fence and 8 over the crossbar, the top's in 40 along
  the spine. Each cluster holds two inverters, a NAND, a NOR, a multiplexer,
  a buffer and a flip-flop, inputs tied, outputs open, off the scan chains.

.. include:: spares.rst

Both drops' manifests, file by file (``make handoff-manifests``):

.. include:: handoff_manifests.rst

Changes from release 1.0
------------------------

Release 1.1 holds a black emitter at code 0 and reads 0x444D5502 from ``ID``
(specification, Correction; interface description, Registers). It is an ECO on
release 1.0's routed layout, so a chip built on release 1.0's views can take
release 1.1's in their place without a change of its own floorplan, power or
constraints:

* Unchanged: the outline, every pin's shape, layer and place, and the pin
  order of both levels (the sign-off's ``[frozen]`` table); both LEF files,
  byte for byte; the power grid and its feed points; the clock trees and the
  scan chains (20 chains, same lengths); the port budgets; and the place of
  every cell of release 1.0, none of which moved.
* Changed in the slice: the fan-in cones of the 48 code registers, 552 gates
  taken out and 893 put in (the new cone and its repair buffers), 1,707 nets
  routed again, all inside the slice's outline. Its GDS, netlist, parasitics
  and timing views change with them. The least slack of a port group moves
  by at most 0.069 ns (``rst_n``, +0.570 ns at the slow corner, the reset's
  wires passing the rerouted cones).
* Changed at the top: the fan-in cones of bits 1:0 of the APB read data, 16
  gates taken out and 381 put in, 666 nets routed again, in the spine. The
  merged GDS also takes the new slices. The mean clock arrival of the top's
  registers, from which the plain-SDC budgets count, moved by 0.010 ns at the
  slow corner (2.934 to 2.944 ns), so each input and output delay of the
  hand-off constraints moves by the same amount; the budgets themselves are
  those of release 1.0. The least slack of a port group moves by at most
  0.109 ns (the APB inputs, +6.078 ns at the slow corner).

Release 1.0's and 1.1's drops were built by ``make handoff`` of their
release commits and checked by ``make handoff-check``.

Outline and pins
----------------

The macro is 10,009.92 x 706.86 um, placed R0 with its origin at the south-west
corner, and all its edges lie on the 0.48 um site and 3.78 um row grid. The four
slices stand in a row along the south edge, 20.16 um apart at a pitch of
2,505.12 um (top floorplan description, Outline), so each slice sits over the
latch columns of its quarter of the panel.

============ ======== ====================================================================
edge         layer    pins
============ ======== ====================================================================
north        Metal4   ``pix_*`` of slice k over slice k, ``coef_data[64k+63:64k]`` over
                      slice k, ``scan_in[4k+3:4k]`` and ``scan_out[4k+3:4k]`` over slice k,
                      ``clk`` at the centre (x = 5,004.96 um), the handshake, ``rst_n``,
                      ``scan_en`` and ``test_mode`` beside it, 0.96 um apart
south        Metal4   ``code_data[48k+47:48k]`` and ``code_strobe[k]`` under slice k
west         Metal3   ``pclk``, ``presetn`` and ``apb_*``, 0.84 um apart from the top of the
                      spine down
any          Metal3/4 ``scan_in[19:16]``, ``scan_out[19:16]``, beside their chains' end flops
============ ======== ====================================================================

Pins over a slice stand at the x of the slice pin that they feed, about 3.1 um
apart. The exact places are in the LEF of the hand-off.

Signals use Metal2 to TopMetal1 over the whole macro, and the slices use
Metal1 to Metal5 and TopMetal1 inside their outlines. TopMetal2 carries only
the macro's supply straps, so the chip routes no signal over the macro. The
chip's own wires end at the pins on the macro's edge.

Power feed
----------

The supplies are VDD and VSS at 1.2 V. The macro's supply pins are its
TopMetal2 straps, which run east to west over the full width: 6.0 um wide, VDD
and VSS 5.0 um apart (the kit's rule TM2.bR for lines wider than 5.0 um), one
pair every 37.8 um, the first pair's centre lines at y = 7.41 um (VDD) and
18.41 um (VSS) over the band under the slices (19 VDD and 19 VSS straps). They reach the slices'
TopMetal1 straps by TopVia2 wherever two straps of one net cross, and the top's
own rails through TopMetal1.

The chip must feed every TopMetal2 strap of the macro at points no more than
302.4 um apart along it, the first within 151.2 um of the strap's west end
(33 points a strap), for example by pad or bump openings on the straps. The
top's sign-off measures the static drop from exactly these points, and the
slices' sign-off from the crossings of the slices' straps with the top's
straps:

=============================== ============ ============ ==================
drop (static), release 3.4      VDD          VSS          at
at 160 MHz
=============================== ============ ============ ==================
top, with each slice's current  0.47%        1.18%        132.3 mW
inside a slice                  0.07%        0.07%        24.0 mW a slice
=============================== ============ ============ ==================

The top's VSS figure is release 3.4's worst point (as release 3.3's), in the
band under slice 3: the band's TopMetal1 straps end at the slices' edge,
below the first VSS strap, so the band's VSS rails are fed through the three
gaps (release 3.2, whose first VSS strap lay over those straps, read 0.43%).

The two drops add, and each is within its 1.5% of the supply. A chip grid fed
more sparsely than this is not covered by these figures.

Requirements on the chip
------------------------

* The latch array's strobe counter must be cleared by ``rst_n``. The engine
  sends strobes in whole lines of 135 from reset on (a line start that comes
  while 255 lines of zero codes are owed gives none), so a counter that keeps
  its value across ``rst_n`` is misaligned for good.
* After ``rst_n`` or ``CTRL.RESYNC``, the decompressor must restart at the mark
  (``coef_frame_start``) of the first pixel frame that the engine accepts, or
  of an earlier frame. The engine cannot tell frames apart by their marks.
* The frame buffer must leave all four streams idle together for at least 32
  clocks after ``rst_n`` is released, as the vertical blanking does, so that
  the engine can arm pixel acceptance.
* ``scan_en`` and ``test_mode`` must be 0 in functional operation.
* ``rst_n`` and ``presetn`` may be asserted at any time and are released
  through the engine's own synchronizers.

Clocks and timing
-----------------

``clk`` (160 MHz at 6.25 ns or 137 MHz at 7.30 ns) enters at the north edge centre and ``pclk``
(50 MHz) at the west end. The two clocks are asynchronous, and every crossing
between them is synchronized inside the macro. ``clk`` runs along the spine as
a balanced trunk to the four slices and to eight taps of the spine's own
registers (top floorplan description, Clock tree). The chip drives each clock
port from one buffer and adds no skew between the macro's ports.

The routed top's clock report (``make top-final``, extracted wires) gives
these arrivals from the clock port (release 3.2):

=========================================== ============== ==============
figure                                      slow corner    fast corner
=========================================== ============== ==============
mean arrival, top's ``clk`` registers       3.31 ns        1.32 ns
``clk`` port registers, farthest from mean  0.178 ns       0.075 ns
slice registers (pin plus insertion), from  -0.178 to      -0.068 to
the top's mean                              -0.090 ns      -0.028 ns
mean arrival, ``pclk`` registers            0.37 ns        0.16 ns
=========================================== ============== ==============

The port budgets are those of the specification's limits and count from the
mean clock arrival at the top's own registers: pixel inputs 2.9 ns,
coefficient inputs 3.3 ns, ``coef_ready`` 3.3 ns, codes 2.6 ns, APB 9 ns each
way, all with a minimum of 0 ns. The hand-off constraints give the same
budgets as plain delays from the clock port (Hand-off views above).

If you time the strip flat with the slices, the register nearest the mean of
all registers lies inside a slice, later than the top's own mean at the fast
corner, and the reference of the output budgets moves with it. The layout
allows for that shift. Its ``clk`` outputs are repaired to 0.20 ns more hold
than their budgets ask, and the flat run of the signed-off layouts shows no
negative slack in any path class, mode or corner (release 3.4, run
``flat_timing_34`` at 6.25 ns: least setup +0.039 ns at the inputs
(``rst_n``) and +0.103 ns at the registers, least hold +0.062 ns at the
inputs in shift mode and +0.080 ns at the registers; release 3.2, run
``flat_timing_32`` at 6.25 ns: least setup +0.103 ns and least hold +0.080 ns,
both at the registers; release 3.1, run ``flat_timing_31``: +0.103 ns at the
registers and +0.066 ns at the inputs in shift mode; release 2.0, run
``flat_timing_20``: least setup +0.310 ns at the inputs and least hold
+0.061 ns at the registers; release 1.1, ``flat_eco_2``: +0.063 ns and
+0.059 ns; release 1.0: +0.109 ns and +0.063 ns). The
``pclk`` ports see no such shift, because ``pclk`` reaches only the APB
bridge.

Every coefficient read takes four clocks from a bank's address register to
the lane's operand register. The least setup and hold slack of those four
cycles, for each bank of each slice over both modes and corners of the flat
run, is for release 3.4 at 6.25 ns (run ``flat_timing_34``):

.. include:: flat_worst_release_3.4_f160.rst

and at 7.30 ns:

.. include:: flat_worst_release_3.4_137.rst

for release 3.2 at 6.25 ns (run ``flat_timing_32``):

.. include:: flat_worst_release_3.2_f160.rst

and at 7.30 ns:

.. include:: flat_worst_release_3.2_137.rst

for release 2.0 (run ``flat_timing_20``):

.. include:: flat_worst_release_2.0.rst

for release 1.1 (run ``flat_eco_2``):

.. include:: flat_worst_release_1.1.rst

whose crossbar column of banks 2 and 3 took each capture register's scan
successor as a crossbar register (the ECO record traces it; the flat script
now takes only registers reached at their data pin),

and for release 1.0 (run ``flat_timing_9``):

.. include:: flat_worst_release_1.0.rst

The four slices give the same figures, since they are one layout. The
functional-mode tables by corner are in the run record of the flat runs.

Resets and start-up
-------------------

``rst_n`` resets the core and ``presetn`` the APB bridge. Both may be asserted
at any time, asynchronously, and are released through the macro's own
synchronizers, two clocks of their own clock after the pin rises. In shift
mode (``test_mode`` at 1) the synchronizers are bypassed, so that the tester
controls the resets directly. The APB bridge's answers in each ``pclk`` cycle
after ``presetn`` is released are given in the interface description (APB
port).

Test
----

=============== ================================== =========================== =========
chains          ports                              clock                       length
=============== ================================== =========================== =========
0 to 15         ``scan_in[4k+3:4k]``,              ``clk``, inside slice k     984 each
                ``scan_out[4k+3:4k]``
16 to 18        ``scan_in[18:16]``, ``scan_out``   ``clk``, the spine          1,091 each
19              ``scan_in[19]``, ``scan_out[19]``  ``pclk``, the APB bridge    92
=============== ================================== =========================== =========

``test_mode`` at 1 bypasses the reset synchronizers, and ``scan_en`` at 1
shifts and opens every clock gate. Both must be 0 in functional
operation. The chains are timed for shift at 25 MHz on both clocks (the
sign-off's ``shift`` mode, 40 ns period), driven from one tester source. No
chain ends on a synchronizer's first stage. The project's scan shift
simulation loads a random pattern into all 20 chains of the routed netlist
(with the slices' routed netlists inside) at 25 MHz from unknown flops and
reads it back unchanged at every ``scan_out`` (``make checks``). The SRAMs'
BIST ports are tied inactive, and memory test is not part of this macro.

What was not checked at the top
-------------------------------

The top's DRC runs the kit's main rules. The kit's extra rules were run once
on release 1.1's merged top, slices included, and did not finish within the
stated 170 minutes: four of their six parts (96 rules, the latch-up rules
among them) finished with no marker, and two parts, 181 outputs among them,
did not (ECO record). On release 2.0 they run on the top with the signed-off
slice as a black box, under time-outs of 210 and then 300 minutes, which
ended both runs: the main rules and four parts finished with no marker, and
parts 0 and 4 (the latch-up rules LU.c and LU.c1) did not finish (run record
of release 2.0). The slice's sign-off applies them to every slice shape,
so the top's own cells and wires are the part that these rules have not
fully covered. Metal density fill was not
inserted at either level and is left to the chip, whose fill must respect the
macro's TopMetal2 straps.
