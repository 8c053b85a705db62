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

Outline and pins
----------------

The macro is 10,009.92 x 691.74 um, placed R0 with its origin at the south-west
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
and VSS 2.0 um apart, one pair every 37.8 um, the first pair centred on the
band under the slices (19 VDD and 18 VSS straps). They reach the slices'
TopMetal1 straps by TopVia2 wherever two straps of one net cross, and the top's
own rails through TopMetal1.

The chip must feed every TopMetal2 strap of the macro at points no more than
302.4 um apart along it, the first within 151.2 um of the strap's west end
(33 points a strap), for example by pad or bump openings on the straps. The
top's sign-off measures the static drop from exactly these points, and the
slices' sign-off from the crossings of the slices' straps with the top's
straps:

============================= ============ ============ ==================
drop (static)                 VDD          VSS          at
============================= ============ ============ ==================
top, each slice's current     @TOPVDD      @TOPVSS      @TOPPOWER mW
inside a slice                @SLVDD       @SLVSS       @SLPOWER mW a slice
============================= ============ ============ ==================

The two drops add, and each is within its 1.5% of the supply. A chip grid fed
more sparsely than this is not covered by these figures.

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

``clk`` (137 MHz, 7.30 ns) enters at the north edge centre and ``pclk``
(50 MHz) at the west end. The two clocks are asynchronous, and every crossing
between them is synchronized inside the macro. ``clk`` runs along the spine as
a balanced trunk to the four slices and to eight taps of the spine's own
registers (top floorplan description, Clock tree). The chip drives each clock
port from one buffer and adds no skew between the macro's ports.

The routed top's clock report (``make top-final``, extracted wires) gives
these arrivals from the clock port:

=========================================== ============== ==============
figure                                      slow corner    fast corner
=========================================== ============== ==============
mean arrival, top's ``clk`` registers       @CLKSLOW ns    @CLKFAST ns
``clk`` port registers, farthest from mean  @SKEWSLOW ns   @SKEWFAST ns
slice registers (pin plus insertion), from  @SLSLOW ns     @SLFAST ns
the top's mean
mean arrival, ``pclk`` registers            @PCLKSLOW ns   @PCLKFAST ns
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
negative slack in any path class, mode or corner (least setup @FLATSETUP ns,
least hold @FLATHOLD ns). The ``pclk`` ports see no such shift, because
``pclk`` reaches only the APB bridge.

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

The top's DRC runs the kit's main rules. The kit's extra rules ran for over two
hours on the strip without finishing, so they were not run at the top; the
slice's sign-off applies them to every slice shape, and the top's own cells
and wires are checked with the main rules only. Metal density fill was not
inserted at either level and is left to the chip, whose fill must respect the
macro's TopMetal2 straps.
