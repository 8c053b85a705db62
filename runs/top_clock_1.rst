top_clock_1: own trunk, taps and the slice balance
==================================================

The stock tree was built from the clock pin over the whole 8.9 mm strip, with
the four slice pins among the 3,175 sinks. It came out 27 to 51 buffers deep,
with 3.6 to 4.6 ns of insertion, 1 ns of skew and a 3.1 ns edge at one
leaf, and the port budgets, which count from the mean arrival, then failed
by the length of the tree::

   [INFO CTS-0102]  Path depth 27 - 51
   [INFO CTS-0901]  Latency 3638.1 - 4626.0 ps, skew 987.9 ps, largest slew at a register 3142.7 ps

The tree is now designed from the data flow (top floorplan description,
Clock tree): a trunk of equal segments from the pin to one node over each
pair of slices, one over each slice and two taps per slice, the slice pins
driven from the node over them, the spine's registers moved to the nearest
tap, and the tree builder run on the eight tap nets and ``pclk`` alone
(``-clk_nets``, clusters of eight, and a skew bound of 80 ps that the tools' make
include passes).

Three trials decided the details, each judged after the tree with placement
wires at the slow corner:

=============================================== ============= ==========================
trial                                           tap trees     insertion after balance
=============================================== ============= ==========================
555 um segments, buffer distance 100 um         0.41-0.80 ns  2.66 ns
1110 um segments, buffer distance 100 um        not recorded  2.47 ns
1110 um segments, default buffer distance       0.34-0.48 ns  2.37 ns
=============================================== ============= ==========================

Each trunk stage costs about 0.17 ns of cell delay and only 0.02 ns of wire,
so the longer segments save three stages. The buffer distance of 100 um made
the tap trees of far-spread registers twice as deep as the others, and the
default evens them out.

A slice's registers are clocked later than its pin by its insertion delay,
1.44 to 1.59 ns at the slow corner in the routed slice's views, so the
slice pin must be reached that much before the spine's registers. The
balance step adds delay cells ahead of each tap (and of each slice driver
if it were early) until all twelve points lie within about 0.1 ns of the
latest. A first version read the insertion from the view with a regular
expression that Tcl made lazy, took 1.0 ns for 1.44 ns, and balanced
0.44 ns short; the clock report caught it.

A trunk buffer and its output net first had the same name. Sign-off's
extraction check then found no parasitics for the 25 trunk nets, since a SPEF
name map holds one entry for both; the nets now end in ``_out``.

Result
------

On the routed top, with sign-off's parasitics (``signoff run ... --only
parasitics,slack,clocks,electrical --out build/signoff/topbe_timing``): clocks
PASS, 16 of 16. Figures from the project's clock report
(``make top-final``, reports ``6_final_clock_*.rpt``) and from sign-off:

=========================================== ============= =============
figure                                      slow          fast
=========================================== ============= =============
mean arrival at the top's ``clk`` registers 3.24 ns       1.29 ns
``clk`` port registers, farthest from mean  0.128 ns      0.044 ns
slice pin plus insertion, from the mean     -0.10 to      0.00 to
                                            -0.03 ns      +0.04 ns
sign-off ``clock_skew_ns``                  0.255 ns
sign-off ``port_skew_ns``                   0.128 ns
sign-off ``clock_slew_ps`` (typical)        55 ps
=========================================== ============= =============

The eastern slices' pins arrive about 0.07 ns earlier than the western ones,
because the router took the eastern trunk on other layers. That stays within
the 0.5 ns that sign-off allows behind macros. The check of the report was
seen to fail on a tree without the balance (slices 0.74 ns after the mean).
