Release 3.1: two RTL mends in a new layout of both levels
=========================================================

Release 3.1 is release 3.0 with two mends of its RTL, laid out again at both
levels with release 3.0's flow, outline, pins and register map, and signed
off at both grades. ``ID`` still reads 0x444D5503.

The mends
---------

=================================== ============================================================================
fault of release 3.0                mend
=================================== ============================================================================
an APB access that ``rst_n`` met in the bridge tests its view of the ``clk`` side before the synchronized
its last three ``pclk`` cycles      acknowledge, and the read data register has no reset; only a reset in the
ended OKAY, a read with data 0      last two ``pclk`` cycles lets the access complete, with the register's value
slice 3 took a dropped line's       the slice counts the beats of every line start, dropped ones included, and
pixel 269 as the next line's right  takes the right halo after the 135th beat by that count, as the top counts
halo                                the beats for the halo that it sends
=================================== ============================================================================

The testbench gained ``apb_rst_sweep`` (652 reads and writes of
``FRAME_LINES`` with ``rst_n`` swept in 0.5 ns steps over the end of the
access, 12 ns and 400 ns pulses, every phase of ``clk`` against ``pclk``) and
``halo_drop`` (310 trials of a line of 125 to 134 beats cut by a dropped line
and followed after 1 to 31 idle clocks by the next), and ``apb_reset`` now holds
every access that ``rst_n`` meets to the interface's rule, reads included. On
release 3.0's RTL the new checks fail, for example::

   ERROR presetn: rst_n sweep, 12 ns pulse at phase 3: read of 00c with rst_n 20.48 ns before apb_ready: completed with read data 00000000, the register held 00000a23
   ERROR apb_reset: rst_n trial 11: read of 034 with rst_n 34.98 ns before apb_ready: completed with read data 00000000, the register held 0f3e0941
   ERROR halo_drop: slice 3 frame 0 line 4 group 134: expected 8f99436d9709, got 3ec3b96d9709

(release 3.0's bridge and pixel input in a copy of the RTL, Verilator, both
grades). On the mended RTL both pass at 6.25 and 7.30 ns:

============= ======= =====================================================================
run           grade   result
============= ======= =====================================================================
apb_rst_sweep 6.25 ns 652 accesses at 5 phases: 324 completed (``rst_n`` -0.02 to 39.98 ns
                      before ``apb_ready`` was sampled), 328 with ``apb_slverr`` (40.48 to
                      59.98 ns before)
apb_rst_sweep 7.30 ns the same counts and leads at 73 phases
halo_drop     both    no error in 284,240 and 284,365 clocks
============= ======= =====================================================================

A probe with one stream late found a third case that the mends do not cover,
kept as the run ``halo_skew`` and listed in ``tb/pending``: when the stream to
the west of slice k (1 to 3) is s clocks late and line B starts b clocks after
the dropped line D's last beat, with b < s and B taken, slice k receives D's
left halo after B has started, and B takes it, so group 0 of B is wrong (81
codes in the run). The slice pairs a left halo with the open line, and at the
slice a halo that arrives in the clock after B's start cannot be told from
slice 0's own pixel 0, which comes in the clock after each line start, so no
change inside the slice alone mends it; it needs the top to time slice 0's
left halo from the 135th beat as for the other slices, a change of the halo
protocol left to a later release. The right halos of slices 0 to 2 gave no
wrong code at any lag.

Layout
------

The mended RTL went through release 3.0's flow unchanged first. Each later
run kept the changes before it:

============= ================================ ============ ============ ============
run           change                           slice setup  top setup    flat setup
                                               6.25 ns      6.25 ns      6.25 ns
============= ================================ ============ ============ ============
layout_31a    the mended RTL alone             +0.054 ns    -0.012 ns    -0.013 ns
layout_31b    the top's ECO run twice          +0.054 ns    +0.018 ns    -0.010 ns
layout_31c    the band under the slices kept   +0.054 ns    +0.033 ns    -0.010 ns
              clear of the spine's logic
layout_31d    the slice's ECO timed with each  +0.142 ns    +0.260 ns    +0.103 ns
              corner's capacitance, setup
              repaired to 0.10 ns (release)
============= ================================ ============ ============ ============

Slice and top setup are the sign-off's (slow corner, functional mode), the
flat figure the least over every class of the flat run.

In layout_31a the top missed on
``u_pixel_dist.g_section[1].frame_start_2`` to
``u_line_timing.slice_avail[10]``, whose last buffer drove a 310 fF wire to a
register 600 um away in the band under ``u_slice2``::

     1  309.6112    0.3686    0.2731    8.2050 v rebuffer11440/X (sg13g2_buf_4)
                    0.6991    0.3232    8.5282 v u_line_timing.slice_avail[10]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                             -0.5249    8.5164   library setup time
                                       -0.0118   slack (VIOLATED)

The top's ECO had left the router's timer at +0.254 ns, but routing the 3,448
touched nets again gave +0.009 ns. A second pass of the ECO on the first
pass's routed result, with its own extraction, now repairs what the reroute
moves (layout_31b: 571 nets routed again, +0.192 ns in the router's timer).
The path stayed, because global placement had put 70 cells of the line
timing and the coefficient loader, 16 of them registers, into the band under
the slices, 600 um from the rest of their logic, next to the crowded strip
centre. A placement blockage over the band now lasts through both global
placements and is removed before repair, and the top's floorplan check fails
on any cell there but buffers, delay cells, antenna diodes, ties, fill and
decap (it fails on layout_31b's DEF with 70 cells and passes on release 3.0's
and on layout_31c's and layout_31d's).

The flat run then missed inside a slice
(``u_slice1/g_lane[2].u_render.second_product_q[17]``, -0.010 ns), where the
slice's own sign-off read +0.054 ns. The slice's routed ECO had timed the
nominal extraction at both corners, while sign-off takes the slow corner's
capacitance at 1.12 times and the fast one's at 0.88, so it read +0.206 ns and
repaired no setup. It now scales the extraction as sign-off does and repairs
setup to 0.10 ns, because the flat design reads a slice's own paths up to
0.07 ns worse than the slice's sign-off (0.041 ns in release 3.0, 0.064 ns in
layout_31c). It started from +0.041 ns and 29 slew and capacitance misses at
the scaled slow corner and ended at +0.119 ns with none, routing 262 nets
again; the slice's sign-off reads +0.142 ns. The top, rebuilt on the new
slice's views, ended its two ECO passes at +0.213 ns in the router's timer
and reads +0.260 ns at sign-off.
