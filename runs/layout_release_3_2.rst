Release 3.2: the halos tied to their lines, in a new layout of the top
======================================================================

Release 3.2 is release 3.1 with one mend of the top's RTL, the top laid out
again with release 3.1's flow, and both levels signed off at both grades. The
slice's RTL, flow and layout are release 3.1's. Outline, pins, register map
and ``ID`` (0x444D5503) are unchanged.

The fault and the mend
----------------------

In release 3.1 the top sent pixel 269 of stream k - 1 to slice k after the
135th beat of every line, dropped or not, and the slice paired a left halo
with the line it had open. When the stream to the west was late by more than
the gap after a dropped line D, slice k had already taken the next line B
when D's halo came, gave it to B (group 0 of B wrong) and dropped B's own. A
right halo was paired by its clock alone as well. The slice cannot tell two
halos apart by their clock, so release 3.2 pairs them in the top, where every
stream's line numbers are known (commit 50074fb; specification, Halo and
output order):

* The line timing keeps each stream's latest line number within its frame,
  modulo 64, and for each boundary between neighbouring streams whether one
  of them has had a frame start that the other has not had yet (for at most
  32 clocks).
* A left halo goes to slice k only if slice k's latest line start before that
  clock has the halo's number in the same frame. It travels on a path as long
  as the pixels' (pixel 269 taken from stage 3 of the section to the west), so
  it meets a line start made in the clock that chose it, which the slice pairs
  with the line before; the halo of a dropped or cut line is dropped.
* A right halo goes to slice k at the line start of stream k + 1 if slice k's
  latest line, that clock's start included, has its number; otherwise the
  section keeps pixel 0 and the centre sends it with slice k's line start of
  that number, within 32 clocks and before stream k + 1's next line start.
* Slice 0's own pixel 0 and slice 3's own pixel 269 go as before; the slice
  and its ports are unchanged.

The mend adds 72 flip-flops and one clock gate to the top after synthesis
(3,978 flip-flops and 57 gates; 3,058 flip-flops behind gates).

Testbench
---------

``halo_skew`` sweeps one stream late by 1 to 31 clocks, each stream in turn,
gaps from two clocks below the lag to one above it and A of 125 to 134 beats in
turn (480 trials), in frames of 65 lines with 8 frame trials that put D last
in a frame and B on the frame start. On release 3.1's RTL it fails (the bench
stops at 40 errors), for example::

   ERROR halo_skew: slice 1 frame 2 line 0 group 0: expected b5bb5873a756, got b5bb5870a722
   ERROR halo_skew: slice 2 frame 3 line 0 group 0: expected 14d1185a052d, got 14d11859d52a
   ERROR halo_skew: slice 3 frame 5 line 0 group 0: expected 916987101089, got 91698710608e

On the mended RTL it passes at 7.30 ns (440,565 clocks) and 6.25 ns (440,503
clocks), with the rest of the list, in Verilator. It is in the design's run
list again, after shortline in its entry. Probes on copies of the mended RTL
(not committed):

================================================== ======================================
change                                             halo_skew
================================================== ======================================
frame flags off (every boundary in one frame)      fails, 8 errors, the frame trials
left halo sent without its number                  fails, 40 errors
late right halo never sent                         fails, watchdog (line not received)
right halo sent at every line start of the stream  passes
to the east, without its number
================================================== ======================================

The last probe passes because, within the permitted skew, a line that a
slice completes started at least 135 clocks after the line before it, so no
other line's right halo can reach it, as in release 3.1; it differs only where
the streams carry different line starts. This is reasoned, not proved.

The lockstep benches now apply the mend to release 2.1's copy as well (0
mismatches, three seeds at each level), and ``make gate-faults`` counts 57
gates in the top.

Layout
------

One new run of the top through release 3.1's flow, unchanged, on release
3.1's slice views (``layout_32a`` in ``runs/runs.csv``). The router's timer
after the two ECO passes read, at 6.25 ns:

===== ====== ============ ============
mode  corner setup        hold
===== ====== ============ ============
func  slow   +0.265 ns    +0.355 ns
func  fast   +1.818 ns    +0.107 ns
shift slow   +3.914 ns    +0.231 ns
shift fast   +5.650 ns    +0.088 ns
===== ====== ============ ============

Sign-off read +0.270 ns setup (func, slow) and +0.089 ns hold at 6.25 ns, and
+1.320 ns setup at 7.30 ns; the worst path stays in the coefficient loader
(``u_coef_load.head[1]`` to ``held[10]``, ``runs/worst_paths_release_3_2.rst``).
The new paths, read with the open timer on the routed top with sign-off's
slow-corner parasitics at 6.25 ns: into ``halo_right_send`` +0.952 ns, into
``right_held`` +0.662 ns, into ``halo_left_send`` +1.806 ns, into
``halo_number`` +1.679 ns, into the sections' ``right_4`` +5.008 ns, and into
the left halo valids and their gates' enables +1.546 ns and +1.176 ns. Against
release 3.1's top: 10,867 cells after synthesis (10,471), cell area 431,034
um2 (418,544), 2.62 m of wire (2.50 m), power 132.09 mW at 160 MHz (129.83)
and 112.48 mW at 137 MHz (110.55).

The band under the slices holds only buffers, delay cells, antenna diodes,
ties, fill and decap, the port wires pass (785 ports, 0 over), and the flat
runs show no negative slack at either grade (``flat_timing_32``): at 6.25 ns
least setup +0.103 ns (registers, inside a slice, as in release 3.1) and hold
+0.080 ns (registers, fast), read pipeline +0.427 ns setup and +0.102 ns hold;
at 7.30 ns least setup +1.153 ns.

The slice in the top's bench
----------------------------

The slice is tested through the top's bench, and the top now never sends it a
right halo before its line start nor a left halo in the clock in which a line
start waits for group 0. The slice's rules for those cases stay (specification,
Halo and output order), but the top no longer reaches them: the slice's
coverage reads 99.56% of lines and 96.94% of branches (100.0% and 99.1% in
release 3.1), the lines and branches of the early right halo uncovered, and
its mutant 26 (``!left_used`` stuck at 1 in ``u_pixel_in``), which release
3.1's bench caught, survives. A test of the slice alone would
reach them; the top's bench cannot.
