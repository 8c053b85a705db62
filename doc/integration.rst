Integration notes
=================

The engine is handed over as one hard macro, ``dmu_top``, with the four
slices inside it. It sits between the frame-buffer and decompressor strip in
the north and the latch array in the south. This page lists what the chip
around it must provide and what it gets. Ports and registers are in the
interface description, sizes and pin sides in the floorplan descriptions.

Hand-off views
--------------

``make handoff`` builds the views below from a clean checkout. None of them is
committed.

======================== ====================================================
view                     file
======================== ====================================================
GDS                      ``build/dmu_top/final/dmu_top.gds`` (slices merged)
LEF                      ``build/dmu_top/final/views/dmu_top.lef``
Liberty                  ``build/dmu_top/final/views/dmu_top_{slow,fast,typ}.lib``
netlist                  ``build/dmu_top/final/dmu_top.v``
parasitics               ``build/dmu_top/final/views/dmu_top_{slow,fast,typ}.spef``
constraints              ``constraints/dmu_top_func.sdc``,
                         ``constraints/dmu_top_shift.sdc``
slice abstract and model ``build/dmu_slice/final/dmu_slice.lef``,
                         ``build/dmu_slice/final/dmu_slice_{slow,fast,typ}.lib``
======================== ====================================================

The Liberty views are written one corner a session from the constraints
without their driving cells, so that each carries its own corner's delays.
Both levels' GDS files are written without dates, so a rebuild of an
unchanged layout gives the same file.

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
registers (2.876 ns slow, 1.189 ns fast, in the top's sign-off). If you time
the strip flat with the slices, the register nearest the mean of all
registers lies inside a slice, 0.148 ns later at the fast corner, and the
reference of the output budgets moves with it. The layout allows for that
shift. Its ``clk`` outputs are repaired to 0.20 ns more hold than their
budgets ask, and timed flat they hold at least +0.215 ns in both modes. The
``pclk`` ports see no such shift, because ``pclk`` reaches only the APB
bridge.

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
