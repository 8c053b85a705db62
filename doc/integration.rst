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

============= ==========================================================
folder        files
============= ==========================================================
``dmu_top``   ``dmu_top.gds`` (the four slices merged), ``dmu_top.lef``,
              ``dmu_top.v``, ``dmu_top_CORNER.lib``,
              ``dmu_top_CORNER.spef``, ``dmu_top_MODE_CORNER.sdc``
``dmu_slice`` the same files for the slice
``budgets``   ``dmu_top.rst`` and ``dmu_slice.rst``
============= ==========================================================

CORNER is ``slow``, ``fast`` or ``typ`` and MODE is ``func`` or ``shift``.
The folder ``work`` beside them holds the logs and measurements of the build
and is not part of the hand-off.

The parasitics come from the flow's own extraction of the routed database
with the kit's nominal rules (with Via3 at 20 ohm, as in the routed timing),
scaled for each corner by ``flow/top/spef_scale.py`` as sign-off and the
flow's routed timing take them: 1.12 times the capacitance at the slow corner,
0.88 at the fast corner and 1.0 at the typical corner. The timing views are
written one corner a session, from that corner's parasitics and its functional
constraints without ``set_driving_cell``. They model the functional mode.
The functional constraints take hold off the raw resets, so the top's view has
no hold check on ``rst_n`` and ``presetn``, although in shift mode, where
``test_mode`` bypasses the reset synchronizers, both reach registers
directly. You time shift mode on the netlist with its parasitics.

The project's constraints give each port budget against the mean clock
arrival at the level's own registers, through the sign-off command's helper.
The hand-off constraints state the same budgets as plain SDC numbers, so that
they load in any timer. Every input and output delay counts from the edge of
its clock at the clock's port. An input delay is the budget plus the mean
arrival, and an output delay the budget less it. The mean is measured on the
routed layout with the corner's parasitics, midway between the early and the
late arrival at each rising-edge register of the level, with blocks, macros
and clock gates left out. Because it differs from corner to corner, each file
holds for one mode at one corner, and its header lists the means it was
written with. Clocks, case analysis, derates, uncertainty, loads and
exceptions are copied as the constraints give them, and
``set_propagated_clock`` is added for the routed trees.

Sign-off counts a budget from the register nearest the mean, at its early
arrival for a ``-min`` delay and its late arrival for a ``-max`` delay. For
the inputs the mean lies between the two, so the hand-off numbers ask no more
of the block than sign-off checked, and the ``-max`` input delays are earlier
than sign-off's by half the derated spread of the clock tree (about 0.14 ns on
the top at the slow corner), which the chip gives up. For the outputs sign-off
credits the clock path that the launch shares with that register, which
brings its reference to within about 0.03 ns of the mean.

``budgets/dmu_top.rst`` lists the top's port budgets by port group, with the
means and the slack of the routed top. ``budgets/dmu_slice.rst`` lists the
slice's budgets with the slack of the routed slice alone, and the slack at the
pins of each of the four placements in the routed top, timed with the slice's
views.

Checking the views
~~~~~~~~~~~~~~~~~~

``make handoff-check`` loads the folder in ``openroad`` as a chip team would.
At every corner and in each mode it times each level twice under the hand-off
constraints: as its LEF and timing view in a wrapper with its ports, and as
its netlist with its parasitics (the top with the slice's LEF and timing
view). It fails on any of these:

* a file that is missing, empty, or differs from its manifest entry, and a
  constraints file that still uses the sign-off helper;
* a GDS whose one top cell differs from its LEF in name or size, or a top GDS
  without the slice merged into each placement;
* a session that cannot read its views, a LEF and a Liberty view whose pins
  differ, a driver with loads but no parasitics, and a port without a clock, a
  constant, or both a ``-min`` and a ``-max`` delay;
* in the functional mode, a port whose setup or hold slack in the timing view
  differs from the netlist's by more than the tolerance below, or that only
  one of the two times (clock ports, and ports under an exception such as
  ``rst_n``, need only be timed in both);
* a pin of a slice placement that is not connected, or that the top does not
  time although the slice's view times it and no constant holds it.

============= ========= ==========================================================
level         tolerance reason
============= ========= ==========================================================
``dmu_slice`` 0.015 ns  the view follows the slice's own timing to a few ps
``dmu_top``   0.060 ns  the view lumps the wire from each port to its first cell
                        into the port's capacitance, and the long APB wires at the
                        west end move their slack by up to about 0.045 ns
============= ========= ==========================================================

``make handoff-check-bad`` runs the check at the slow corner in the
functional mode on three copies of the folder in ``build/handoff_check``, each
with a manifest of its own and one fault: a setup arc of the slice's slow view
moved by 0.1 ns, the output delays of one port group removed from the top's
constraints, and the top's LEF left out. It passes only when the check fails
on each copy with the message that the fault calls for.

Requirements on the chip
------------------------

* The latch array's strobe counter must be cleared by ``rst_n``. The engine
  sends exactly 135 strobes a line from reset on, so a counter that keeps its
  value across ``rst_n`` is misaligned for good.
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

``clk`` enters at the north edge centre and ``pclk`` at the west end. The
port budgets are those of the specification's limits and count from the mean
clock arrival at the port registers: pixel inputs 2.9 ns, coefficient inputs
3.3 ns, ``coef_ready`` 3.3 ns, codes 2.6 ns, APB 9 ns each way. The two clocks
are asynchronous. In mode ``shift`` both run at 25 MHz with ``test_mode`` and
``scan_en`` at 1.

The mean clock arrival that the budgets count from is that of the top's own
registers (2.876 ns slow, 1.189 ns fast, in the top's sign-off). Timed flat
with the slices, the register nearest the mean of all registers lies inside a
slice, 0.15 ns later at the fast corner, which takes that much from the
output ports' hold budget (flat timing record: -0.006 ns at ``scan_out[16]``
against +0.045 ns or more in the top's sign-off). A chip-level flat run should
take the reference from the top's registers, or allow for that shift.

Power
-----

The top's supplies are its TopMetal2 straps, which carry power only. The
static drop limit of 3% per rail is split into 1.5% inside each slice and 1.5%
in the top, because the drops of the two levels add. The top's drop is
measured from feed points along its TopMetal2 straps, which model the chip's
rails.

Test
----

The engine has 20 scan chains: four in each slice (``scan_in[4k+3:4k]`` for
slice k), three for ``clk`` in the top (16 to 18) and one for ``pclk`` (19).
No chain ends on a synchronizer's first stage. The SRAMs' BIST ports are tied
inactive and memory test is not part of this block.
