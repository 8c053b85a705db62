Release 3.3: the top's TopMetal2 straps spaced for the wide-line rule
=====================================================================

Release 3.3 is release 3.2 with the top's power grid changed on one layer and
the top laid out again with it. RTL, constraints, outline, pins, register map,
``ID`` (0x444D5503) and the slice's layout are release 3.2's.

The fault
---------

The top's TopMetal2 straps run in pairs, VDD then VSS, 6.0 um wide, a pair
every 37.8 um over the full 10,009.92 um width. In release 3.2 the two straps
of a pair stood 2.0 um apart. The kit's recommended rule TM2.bR asks for 5.0 um
beside a TopMetal2 line wider than 5.0 um where two lines run side by side for
more than 50 um, so every one of the 19 pairs broke it, over its whole length.

The sign-off DRC did not show it. The kit's deck checks TM2.bR as a shielded
separation between all TopMetal2 and its wide part; a wide strap is part of
both layers, and its own edge shields the gap beside it. Run on release 3.2's
merged top (a build of commit c9145ca on this machine, whose top GDS has the
SHA-256 of release 3.2's drop), the kit's deck with table ``topmetal2`` and the
recommended rules reported no marker in its deep mode (1 min 47 s) nor in its
flat mode (19 min 44 s).

The project's own rule
----------------------

``signoff/rules/wide_metal.drc`` checks TM2.bR as a transparent separation,
so every facing pair of edges counts, and reports each gap once. The sign-off
configurations of both levels run it (``[decks] own``; item
``own/wide_metal``). On release 3.2's top it reports the 19 gaps, at x =
5004.96 um and y = 11.34 + 37.8 k um (``python3 tests/wide_metal_rule.py --gds
... --top dmu_top``, 14 s)::

   wide_metal_rule: FAIL, dmu_top: 19 TM2.bR markers, at (5004.96, 351.54), (5004.96, 427.14), (5004.96, 502.74) um and more

``make rules-check`` (also in CI) draws six small layouts and fails unless the
rule marks exactly the three that break TM2.bR: wide pairs 2.0 and 4.9 um
apart and a wide line beside a narrow one over 60 um are marked; a wide pair
5.0 um apart, 5.0 um lines 2.0 um apart and a wide line beside a narrow one
over 50 um are not. On a copy of the rule with the kit's shielded separation
(not committed) it fails, 2 of 6 cases: that form marks the wide line beside
the narrow one but neither wide pair.

The new grid
------------

The straps of a pair are now 5.0 um apart, with width (6.0 um), pitch
(37.8 um), count (19 a net) and metal share (32%) as before. A pair of 17 um
does not fit the 15.12 um band under the slices, so the grid step places the
first pair centred between the core's lower edge and the lowest end of the
slices' TopMetal1 straps (read from the slice's pins, 3.15 um above the
slice's edge), and it crosses none of them: centre lines at y = 7.41 um (VDD)
and 18.41 um (VSS), then every 37.8 um. The feed points of the top's sign-off
move with the straps (``make top-sources``).

The slice's sign-off sources are the crossings of its straps with the top's,
in its own coordinates now y = 26.31 + 37.8 k um (VDD) and 37.31 + 37.8 k um
(VSS). Release 3.2's configuration put them 3.0 um off the straps' centre
lines, on their upper edges. ``power_sources.py check-top`` (``make
top-slice-sources-check``, part of ``make top-final``) now holds every point
to the centre line of a strap of its net on the routed top, for all four
slices, and asks a point at every crossing; with release 3.2's configuration on
release 3.2's top it fails::

   power_sources: FAIL, VDD: 495 points of signoff/dmu_slice.toml off the top's straps (first ['["TopMetal1", 100.08, 104.84]']), 495 crossings without a point (first ['["TopMetal1", 100.08, 101.84]'])

The layout
----------

A build of the unchanged flow on this machine gave release 3.2's top byte for
byte (run ``base_build_33``). With the new grid, the floorplan and the first
global placement without ports are the same, but global placement with the
ports (its third stage) ends elsewhere: only the supply straps, their pins and
their TopVia2 differ at its input, and with the supply pins moved back to
their old places it ends as with the new ones, so the TopMetal2 and TopVia2
shapes themselves change it. From there on the top is a new layout (run
``layout_33a``): 18,203 of its 20,982 cells that are not fill stand elsewhere
or are new.

Its routed result met every check but one. Sign-off read the recovery of
``rst_n`` at ``u_pixel_dist.g_section[3].line_start_2`` and ``frame_start_2``
at -0.115 ns against the bound of two periods at 6.25 ns (run
``top_signoff_33a``; the router's timer read +0.019 ns). ``rst_n`` enters at
the north edge centre (x = 5005 um), runs 3.5 mm east along the spine to
section 3's reset gate (x = 8554 um, over slice 3), and the gate's output runs
2.2 mm back west to those two registers of the stage towards the centre (x =
6338 um), 70 buffers in all. Release 3.2 had placed them 540 um further east.
The ECO's setup repair ended within 0.01 ns of zero on that path, after its
second pass's slew repair had cost it 0.3 ns.

================ ======================================================= =====================
run              change                                                  result (6.25 ns)
================ ======================================================= =====================
eco_effort_33    higher effort of the ECO's setup repair                 unchanged, not kept
eco_copy_33b     a copy of the reset gate at the two registers' centre,  recovery met; a
                 in both passes                                          register path -0.616
                                                                         ns (cells crowded)
eco_copy_33c     the copy in the emptiest square near the registers,     -0.374 ns (the second
                 in both passes                                          pass copied again)
eco_copy_33d     the copy by the first pass alone, before its repairs    router +0.185 ns,
                                                                         sign-off +0.097 ns
================ ======================================================= =====================

The release build of ``eco_copy_33d``'s commit (a3a4036) failed one check:
the copy took its inputs other than the raw reset from the gate's own nets,
one of which is ``test_mode``'s net into slice 3, and sign-off read a
0.930 ns edge at ``u_slice3/test_mode`` against 0.75 ns at the slow corner of
both grades; repair passes over that constant net. Each input of a copy now
comes from the net of its signal's buffer tree, of the same polarity, whose
driver stands nearest (commit 95a086c, run ``eco_copy_33e``).

The kept step (``flow/top/reset_gates.tcl``, top floorplan description, Timing
ECO and hand-off) copied section 3's gate (``_06968_``) and its inverter for
the two registers, asked for at (6276.4, 639.6) um and legalized to (6274.6,
627.5) um, fed from the raw reset's buffer tree at ``rebuffer7864`` (x = 6310
um), and took out three buffers that then drove nothing. The logic
is unchanged; sign-off's equivalence and RTL checks compare it.

Sign-off
--------

The release build (``runs/release_3_3.rst``) gave SIGNOFF PASS on all four
configurations. The top's figures, with release 3.2's beside them:

================================== ================== ==================
figure                             release 3.2        release 3.3
================================== ================== ==================
setup, func, slow, 6.25 ns         +0.270 ns          +0.109 ns
setup, func, slow, 7.30 ns         +1.320 ns          +1.161 ns
setup, shift, slow, 6.25 ns        +4.005 ns          +4.513 ns
hold, func, fast                   +0.089 ns          +0.089 ns
hold, shift, fast                  +0.089 ns          +0.062 ns
power, top with slices, 160 MHz    132.09 mW          132.31 mW
power, top with slices, 137 MHz    112.48 mW          112.67 mW
static drop, VDD, 160 MHz          0.47%              0.47%
static drop, VSS, 160 MHz          0.43%              1.18%
cells after synthesis              10,867             10,867
placed cells (sign-off's count)    --                 21,116
================================== ================== ==================

The least setup slack at 6.25 ns is now the raw reset's recovery at
``u_pixel_dist.slice_line_start[0]``, 4.8 mm from section 0's gate; it met
the ECO's margin of 0.25 ns when the first pass chose the registers to copy
for, so no copy was made for it, and the second pass makes none. The flat runs (``flat_timing_33``) show no negative slack: at 6.25 ns the
least setup is +0.041 ns in the inputs class (``rst_n``) and +0.103 ns among
registers, the least hold +0.062 ns (inputs, shift) and +0.080 ns
(registers).

The static drop on VSS rose to 1.18% at 160 MHz (1.00% at 137 MHz), within
the limit of 1.5%, at ``hold13320`` in the band under slice 3 (9164.84,
3.99 um). The band's TopMetal1 straps end at the slices' lower edge (18.90
um). In release 3.2 the first VSS strap (12.34 to 18.34 um) lay over them and
the grid step joined them with 128 TopVia2 arrays; the new one (15.41 to 21.41
um) reaches past their ends, and the step joined it only at the three gap
pairs (3 arrays), so the band's VSS rails are fed along Metal1 from the gaps.
That was found in the release runs and not mended: a first pair that fits
the 15.12 um band (straps of 5.0 um at 5.0 um spacing, 26% of the area in
TopMetal2) would be a new layout. It stays open.
