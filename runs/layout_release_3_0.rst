Release 3.0: the layout base for 160 MHz
========================================

Release 3.0 lays out both levels again from RTL with release 2.1's function,
built for ``clk`` at 6.25 ns and signed off at 6.25 ns and 7.30 ns on the same
GDS. The trial of release 2.1's RTL at 6.25 ns (``runs/trial_160.rst``) and a
flat run of release 2.1's routed netlists and parasitics at 6.25 ns named the
path classes that miss; each was fixed at its cause before closure on the
layout.

Before: release 2.1 at 6.25 ns
------------------------------

Release 2.1's routed netlists and sign-off parasitics, timed flat with its own
constraints at 6.25 ns (the flat timing script, the same session as the
release's flat run, period changed):

========= ====== ================ ============================================
mode      class  setup / hold ns  where
========= ====== ================ ============================================
func slow regs   -0.615 / +0.192  cycle 4 of the read, banks 1 and 3 (-0.42
                                  ns), banks 0 and 2 (-0.03 ns); SRAM read
                                  cycle +0.185 ns
func slow inputs -0.925 / +0.317  ``coef_valid`` into the loader's beat
                                  registers
func fast regs   +3.457 / +0.061
shift     regs   -0.615 / +0.192  the same paths under the shift mode's
                                  functional crossing bound
========= ====== ================ ============================================

What changed
------------

============================== ===========================================================================
cause                          change
============================== ===========================================================================
cycle 4 of the read            slot select moved into cycle 3, into a word register per lane fenced with
                               its lane (specification, Read pipeline)
SRAM read cycle                capture registers and the registers that drive the address, data and
                               enable pins fixed beside each pin, in seven rows along the pin edge
``coef_valid`` enable          pin registers on every edge, ``coef_ready`` from a register, a skid entry
mark into the line timing      both numbers compared, the mark chooses last
APB held fields                bound of two core periods less 0.5 ns, from the handshake, with an
                               assertion; the trees' skew measured at 0.36 ns (below)
first cells far from pins      every top port's buffer fixed at its pin, its register behind it with room
                               for hold buffers; the slice's code registers over their pins
bridge's stale view (B1, V1)   the core reset clears it, one ``pclk`` flop resamples it
duplicated cells in the GDS    the merge takes the slice's GDS with the kit's cells emptied
============================== ===========================================================================

After: sign-off
---------------

The four sign-off runs of the working build, whose layouts the release build
repeats byte for byte (``runs/release_3_0.rst``), give these worst paths by
mode and corner (``make worst-paths``):

.. include:: worst_paths_release_3_0.rst

The flat runs of both levels together (``make flat-timing``, run
``flat_timing_30``) show no negative slack in any class at either grade. At
6.25 ns the least setup slack is +0.049 ns (registers, inside slice 3, the
working configuration's anchors into a correction lane's segment register,
0.04 ns under the slice's own run) and the least hold +0.065 ns (inputs,
shift); the read pipeline's least is +0.299 ns, the SRAM read cycle of bank 0.
At 7.30 ns the least setup slack is +1.099 ns and the read pipeline's +1.349
ns.

At the slice the least setup slack at 6.25 ns is +0.090 ns, from the working
configuration's anchors in the centre to a correction lane's segment
registers at its fence. At the top it is +0.380 ns, inside the line timing.
The read pipeline by bank, with the SRAM read cycle, is in the flat tables of
both grades (``runs/flat_timing_release_3.0_f160.rst`` and
``runs/flat_timing_release_3.0_137.rst``).

Each SRAM's clock arrives 0.15 to 0.21 ns before its first read-capture
register at the slow corner (1.35 to 1.37 ns against 1.53 to 1.56 ns, the
slice's routed check), so the macro is clocked early as the plan asks, and
the address cycle keeps +4.3 ns. No further skew was put in: the read cycle
meets with +0.30 ns in the flat run.

The held APB fields' bound assumes that the skew between the ``pclk``
registers of the held fields and of the request, and between the request's
first synchronizer stage and the ``clk`` registers that read the fields, stays
within 0.5 ns. On the routed top at the slow corner the held fields and the
request are clocked at 0.36 to 0.40 ns, the first stage at 2.91 to 3.22 ns
and the reading registers at 2.90 to 3.26 ns, so the two skews add up to at
most 0.04 + 0.32 = 0.36 ns.

Cells and area
--------------

================================== =========== ===========
figure                             release 2.1 release 3.0
================================== =========== ===========
slice cells, synthesis at 6.25 ns  21,563      21,567
slice registers                    3,937       3,929
slice cell area, sign-off          490,895 um2 506,600 um2
top cells, synthesis at 6.25 ns    9,717       10,667
top registers                      3,388       3,906
top cell area, sign-off            369,499 um2 414,540 um2
================================== =========== ===========

Synthesis counts are the synthesizer's own at 6.25 ns, release 2.1's from the
trial; the cell areas are the sign-off runs' (release 2.1's top is its ECO'd
top, ``top_eco``).

The top gains 517 registers: the 256 coefficient pin registers, the 256 of
the skid entry, and the handshake's pin and skid flags. The slice's area grows
by the input registers' hold buffers at the SRAM pins and the wider lanes.

Power
-----

Power by cell kind and unit at both grades, release 2.1's runs beside
(``make power-table``): ``runs/power_release_3_0.rst``. The clock tree by
level and cell (``make clock-power``): ``runs/clock_power_release_3_0.rst``.

At the same clock (137 MHz) the top's clock tree rose from 7.21 to 8.08 mW
(9.44 mW at 160 MHz), with 84 more tree cells (824 to 908), 161 more
``sg13g2_inv_16`` and 12 more ``sg13g2_buf_16`` at the trunk's taps, while
the slice's fell from 4.01 to 3.67 mW with 191 fewer tree buffers. What moved
the top is its 518 new registers: the 256 coefficient pin registers stand
under their pins along the whole north edge and the 256 skid registers at the
centre, so the trunk drives more and longer leaves, and the port registers
fixed at the pins take leaves of their own at the strip's ends. In release
2.0 the top's tree had risen from 6.95 to 7.21 mW with the gate copies at the
trunk taps; those stay (80 gate cells in 3.0).

At 240 Hz, a line every 271 clocks, the project's own runs
(``make power-240hz``, the sign-off's power analysis on a bench generated from
the locked one) give 30.69 mW for the slice and 36.33 mW for the top's own
cells. The top run counts the slices only by their Liberty views, which hold
no power, because the slice's 240 Hz run is a partial run; with four slices at
30.69 mW the top draws 159.07 mW at 240 Hz.

Pictures
--------

``doc/images/dmu_slice_routed.png`` and ``doc/images/dmu_top_routed.png``
(``make pictures``), drawn from the release layouts' merged GDS.

Not done
--------

The presetn recovery in the shift mode reads up to 0.051 ns more slack in
the top's view than in its netlist and is listed in the hand-off check. The
order of the raw reset and the synchronized release at each section's reset
gate was checked after the release commit, on its layouts (``make
top-reset-order``, least margin 6.36 ns).
