eco_1_1: the functional ECO of release 1.1 on release 1.0's routed databases
=============================================================================

Release 1.1 changes two things after hand-off. A black emitter (rendered level
0) is sent as code 0 whatever its coefficient, where release 1.0 sent
clamp(0 + offset, 0, 4095), and ``ID`` reads 0x444D5502 instead of
0x444D5501. Both are patches in ``eco/``, applied by ``make eco-tree`` to a
copy of the tree in ``build/eco/tree``: the RTL (``slice_black_level.patch``,
``top_engine_id.patch``), and the model, its cases and the bench
(``model_black_level.patch``, ``testbench.patch``). The frozen sources and
release 1.0's scripts are unchanged, and make still rebuilds release 1.0's
routed databases from them, byte for byte (checked on the top after the one
comment change in its constraints).

The ECO is the stage ``7_*`` of ``eco.mk`` on each level's final database of
release 1.0 (``6_final.odb``). Each level is synthesized from the patched
RTL with release 1.0's script and settings. ``flow/eco/cone_patch.py`` reads
the fan-in cone of each changed register in that netlist, back to registers,
macros and ports, whose names the layout keeps, and writes it as plain
commands (``build/eco/LEVEL/cone_patch.tcl``). ``flow/eco/patch.tcl`` then,
in one session on the routed database: takes the fill out, creates the cone's
gates and nets, moves each changed register's D pin to its new cone, sweeps
every gate that drives nothing (with any antenna diode on its net), gives
each new gate the nearest place that a removed gate of its fence left within
30 um of the mean of its connections (else that mean, clamped into its
fence), legalizes the new gates with every other cell locked, reroutes the
touched nets incrementally and fills again. ``flow/eco/repair.tcl`` then
repairs the functional mode (stage ``7_2``) and the shift mode (``7_3``),
each in a session of its own with only that mode's constraints, on wires
extracted in yet another session at each corner's capacitance. Every cell of
release 1.0 is locked and marked don't-touch there, so the repair sizes and
buffers the new cone alone. Release 1.0's final steps (``6_final``, GDS merge,
views) then run on the result.

The changed registers were read off the RTL change: the slice's 48
``u_code_out.code_data`` registers, which take the correction lanes' codes,
and bits 1:0 of the bridge's ``read_data``, where the ID constant changed.
No register was added, so no scan chain or clock tree changed.

Cones and sweep
---------------

====== ================ ============== ============ ============= ================
level  changed          cone gates     cone inputs  gates removed nets routed by
       registers        copied                                    the patch
====== ================ ============== ============ ============= ================
slice  48               516            122          552           638
top    2                194            64           16            271
====== ================ ============== ============ ============= ================

The slice's old cone (552 gates, 120 of them repair buffers of release 1.0)
was wholly its own, so the sweep took all of it. The top's old cone shares
its address decoding with the other 30 read-data bits, so only 16 gates died.
The patched netlist is resynthesized as a whole and its gates are shaped
differently from release 1.0's even where the RTL is the same: of the slice's
516 cone gates, 26 have a gate of the same structure in release 1.0's
netlist, so the cone is copied whole rather than matched.

The slice's new gates took removed gates' places and moved 2,373 um in all
in legalization, 75.6 um at most (11 gates that the fence's edge pushed out
more than 12 rows); the top's moved 1,810 um in all, 32.6 um at most.

Repairs, one mode a session
---------------------------

Slack in ns from the router's timer on the extracted wires at the corner's
capacitance (``flow/eco/timing.tcl``), least over the design and into the
changed registers (the correction lanes' last stage in the slice, the APB
read path at the top):

====== =========================== ================== ==================
level  stage                       setup, slow        into the changed
                                   (whole design)     registers, slow
====== =========================== ================== ==================
slice  release 1.0                 +0.382             +0.512
slice  7_1 cone copied, routed     -2.963             -2.963
slice  7_2 functional repair       +0.248             +0.248
top    release 1.0                 +0.272             +0.742
top    7_1 cone copied, routed     -9.315             -9.315
top    7_2 functional repair       +0.148             +0.148
====== =========================== ================== ==================

The copied cones come from synthesis without the wires, so both missed
before repair. The slice's functional repair added 71 buffers for edges and
303 for setup and resized 33 of the new gates (407 cells added or resized, 642
nets routed again); the top's added 187 cells (157 for setup, 28 for edges, 2
for fanout) and resized 93 new gates (360 nets). The shift sessions found both
levels within their margins (setup +8.46 ns and hold +0.064 ns in the slice,
hold +0.104 ns at the top) and changed nothing. The router left no violation
in any stage.

Runs that decided the settings (``flow/eco/settings.mk``):

* The first copies named the slice's lane gates without escaping the
  brackets of their module path (``g_lane[0].u_correct.eco_10``), where the
  netlist's names read ``g_lane\[0\]...`` in DEF. Extraction then lost 848
  nets, the router's timer read the slice +0.68 ns into the code registers,
  and sign-off failed ``parasitics`` (848 of 34,313 nets) and could not run
  ``power`` and ``ir`` (run ``slice_eco_1``). The names now carry the
  escapes, and all three pass.
* Aimed at 0.1 ns, the slice's setup repair stopped at +0.015 ns in its own
  timer and +0.055 ns routed, where release 1.0's cone had +0.51 ns; the path
  is 30 gates deep. Aimed at 0.3 ns it reached +0.18 ns and +0.25 ns routed.
  The setup buffers left two routed edges at 0.773 ns against 0.75 ns
  (sign-off ``electrical`` failed in run ``slice_eco_2``); repairing edges
  with 20% in hand, before and after setup, cleared them.
* At the top the repair first set the read path apart as too far behind
  (-7.09 ns after repair, from -9.32 ns). With the router's high effort and
  the 0.75 ns edge limit that the 1.0 top's own ECO used, it reached +0.03 ns
  in its timer and +0.14 ns routed. Aimed at 0.3 ns it ended 0.19 ns short,
  and with 20% of the edge limit in hand 0.90 ns short, so the top keeps
  0.1 ns and no margin on edges.
* Edge repair also buffers release 1.0's own nets that no new cell joins,
  where their edges lie within its margin of the limit. The first edge
  repair now leaves those nets alone. The one after setup still runs free,
  since holding them there too left 281 routed edges of the new cone over
  the limit, and it buffers seven such nets in the slice and five at the top
  (a trace of every repair buffer's tree on the final databases). One of the
  slice's is on the reset's buffer chain: in the flat run it takes the
  recovery slack of ``rst_n`` into slice 0's bank 3 from +0.150 to
  +0.063 ns, the least input slack of the flat design. They are listed as a
  weakness in the README.

Before and after, each mode and corner (``make eco-timing``: release 1.0's
final database and the ECO'd one, one mode and corner a session), least
setup / hold slack in ns over the whole level and into the changed registers:

====== ===== ====== ================= ================= ================= =================
level  mode  corner whole, 1.0        whole, 1.1        changed, 1.0      changed, 1.1
====== ===== ====== ================= ================= ================= =================
slice  func  slow   0.382 / 0.229     0.248 / 0.229     0.512 / 1.004     0.248 / 0.964
slice  func  fast   1.258 / 0.067     1.282 / 0.064     4.556 / 0.347     4.437 / 0.329
slice  shift slow   8.413 / 0.229     8.453 / 0.229     33.212 / 1.004    32.948 / 0.964
slice  shift fast   9.258 / 0.067     9.282 / 0.064     37.256 / 0.347    37.137 / 0.329
top    func  slow   0.272 / 0.334     0.148 / 0.337     0.742 / 0.672     0.148 / 0.684
top    func  fast   2.365 / 0.102     2.358 / 0.103     4.828 / 0.241     4.494 / 0.247
top    shift slow   0.742 / 0.334     0.148 / 0.337     0.742 / 0.673     0.148 / 0.684
top    shift fast   4.828 / 0.102     4.495 / 0.103     4.828 / 0.241     4.495 / 0.247
====== ===== ====== ================= ================= ================= =================

At both levels the changed registers' paths now set the least setup slack at
the slow corner: the slice's correction lanes' last stage has 0.25 ns where
it had 0.51 ns, and the top's read path 0.15 ns where it had 0.74 ns (the read
path is held by its 7.30 ns bound from ``pclk`` to ``clk`` in both modes, so
shift mode reads the same figure). Hold is unchanged within 0.014 ns.

ECO figures at sign-off
-----------------------

The sign-off configurations ``signoff/dmu_slice_eco.toml`` and
``signoff/dmu_top_eco.toml`` compare each level with release 1.0's final DEF
(``[frozen]``: pins, pin order, outline and placement at both levels, and the
clock tree at the top), with the removed gates as the only exceptions
(written by ``flow/eco/frozen_except.py`` from each ECO's ``removed.txt``,
``make eco-frozen``). Their goals were set from the cones before the layout
runs: at most twice the copied cone added, at most release 1.0's cone
removed, at most four nets a copied gate rerouted, and no cell of release 1.0
moved.

====== ============= ============= ============= ============= ==============
level  cells added   cells removed cells resized cells moved   nets rerouted
====== ============= ============= ============= ============= ==============
slice  890 (1,032)   552 (552)     0             0 (0)         1,697 (2,064)
top    381 (388)     16 (195)      0             0 (0)         666 (776)
====== ============= ============= ============= ============= ==============

Goals in parentheses. Sign-off counts a new gate that the repair resized as
added, not resized: no cell of release 1.0 was resized.

Picture
-------

.. image:: ../doc/images/dmu_slice_eco.png

The ECO'd slice drawn from its merged GDS (``make eco-picture``): the new
cones and their repair cells in red, at the foot of each lane fence (green),
where the lanes' last registers are, and along the capture band of the centre
column, where the code registers are.

Verification of the change
--------------------------

The 1.1 bench (``eco/testbench.patch``, described in the testbench's README)
checks every lane's black emitters with positive, zero and negative offsets in
both row parities, a level-1 emitter with a positive offset in each parity,
and the ``ID`` read, in the edges run, and judges every emitter at level 0 or
1 on its own in any run where a code is wrong. Its 12 runs pass on the patched
RTL at both levels (sign-off ``bench``), and on the ECO'd netlists
(``gatesim``, 24 of 24 at each level).

``make eco-crosscheck`` crosses the benches and the designs, and fails unless
both crossings fail as they should. On the RTL, and on the routed netlists of
both releases (``make eco-crosscheck-netlists``, 50 s on the layouts of commit a2fb535), each top with its
slice's netlist, the counts of failing checks were, by run:

=========== ======================== ========================
run         1.0 bench, 1.1 netlists  1.1 bench, 1.0 netlists
            black / ID / other       black / ID / other
=========== ======================== ========================
workload    6 / 0 / 0                8 / 0 / 0
edges       40 / 0 / 0 (limit)       39 / 1 / 0 (limit)
skew        6 / 0 / 0                8 / 0 / 0
commit      40 / 0 / 0 (limit)       0 / 0 / 40 (limit)
resync      10 / 0 / 0               14 / 0 / 0
apb_reset   0 / 6 / 0                0 / 6 / 0
presetn     2 / 1 / 0                2 / 1 / 0
cutline     8 / 0 / 0                10 / 0 / 0
core_reset  4 / 0 / 0                4 / 0 / 0
underrun    5 / 0 / 0                6 / 0 / 1
backtoback  40 / 0 / 0 (limit)       40 / 0 / 0 (limit)
shortline   4 / 0 / 0                6 / 0 / 0
=========== ======================== ========================

Every check of the 1.0 bench that fails on release 1.1 is a black emitter or
the ``ID`` read. The 41 other failures of the 1.1 bench on release 1.0 are its
commit run, whose checks do not label black emitters, and one code of the
underrun run. Runs marked (limit) stop at 40 errors, so later checks in them
are not classified. The RTL crossing gave 165 black-emitter and 7 ``ID``
failures of the 1.0 bench and no other, and 143 black-emitter and 8 ``ID``
failures of the 1.1 bench.

Sign-off also plants three faults in the new logic of the patched tree and
needs the bench to fail on each (``[[fault]]`` in the ECO configurations): the
black rule dropped (caught: code 0x00e for a black emitter with offset 14),
widened to level 1 (caught: code 0 for a level-1 emitter with offset 82), and
release 1.0's ``ID`` at the top. The draw of mutants took none in the new
lines, so these faults stand in for mutants of the new logic.

Equivalence: sign-off proves each ECO'd netlist equal to the patched RTL's
synthesized netlist register by register (``equiv``: 3,936 of 3,936 registers
in the slice), and against the patched RTL (``rtl``), in the ECO
configurations.

Sign-off and the project's checks
---------------------------------

Whole runs, lock compared and figures recorded (excerpts in
``runs/signoff_slice_eco.rst`` and ``runs/signoff_top_eco.rst``):

* ``signoff run signoff/dmu_slice_eco.toml -j 6 --record --out
  build/signoff/slice_eco_4``: SIGNOFF PASS, 31 checks; setup +0.288 ns
  (slow), hold +0.059 ns (fast), IR 0.06% and 0.05% at 35.8 mW, mutants
  29/30 and 18/20, coverage 99.8% and 98.7%, DRC with the extra rules and LVS
  clean, faults 2 of 2 caught, 17 min 28 s.
* ``signoff run signoff/dmu_top_eco.toml -j 6 --record --out
  build/signoff/top_eco_2``: SIGNOFF PASS, 32 checks; setup +0.151 ns (slow),
  hold +0.091 ns (fast, shift), IR 0.39% and 0.43% at 180.9 mW, mutants 28/30
  and 19/20, coverage 99.7% and 98.8%, main-rule DRC and LVS clean with the
  signed-off slice as a black box, ``levels`` taking ``slice_eco_4``, fault 1
  of 1 caught, 10 min 21 s.

The project's own checks on the same layouts (``make eco-own-checks``): scan
shift through the slice's 4 chains and the top's 20, four-state reset at both
levels, the routed slice's floorplan check (52.6% utilization, regions 52.8%,
51.0% and 53.7%, fences 56.8% and 57.1%) and the top's (14.2:1, gaps 20.16 um),
the slice's LEF equal to release 1.0's, and the flat run (``flat_eco_2``,
``runs/flat_timing.rst``). All pass.

The hand-off of release 1.1 (``make handoff``) passed ``make handoff-check``:
largest port-slack difference between view and netlist 0.0030 ns in the slice
(tolerance 0.015 ns) and 0.0235 ns at the top (tolerance 0.060 ns).

Requirement 6's crossbar cycle
------------------------------

In the flat runs' tables by bank and slice, the crossbar column of banks 2
and 3 fell at the slow corner from +0.581 to +0.294 ns and from +0.934 to
+0.336 ns (``flat_timing_9`` for release 1.0, ``flat_eco_2`` for release 1.1,
the same in all four slices). Neither 1.1 figure is the crossbar cycle. The
flat script takes that column from every register that the bank's
read-capture registers reach in one clock. The capture registers are scan
flops, so the set also holds their successors on the scan chain, which they
reach at ``SCD``. Although the functional constraints hold ``scan_en`` at 0,
the setup check at ``SCD`` is still timed. For bank 2 these successors include
``g_lane[1].u_correct.offset_q[1]``, for bank 3 the same register of lane 2,
and from there the worst path runs through the new black-level cone into
``u_code_out.code_data``, the slice's changed registers. Bank 2's release 1.0
figure came the same way from the old cone, while bank 3's was a true
crossbar path.

The loss is therefore the new cone's own slack, which the slice's repair left
at about +0.29 ns (``slice_eco_4``, setup +0.288 ns). Apart from the two
registers, every cell on both 1.1 paths is the ECO's, 24 cone gates and 18
repair buffers and inverters for bank 2, and 24 and 22 for bank 3. Between
the same registers the old cone read +1.517 and +1.715 ns. The worst path of
the column in slice 0 at the slow corner, in ns (capture latency without the
period, reconvergence credit 0.201 or 0.202 ns in every row):

==== ============= ================================= ======= ======= ===== ===== =====
bank run           worst path of the column          launch  capture data  setup slack
                                                     latency latency path
==== ============= ================================= ======= ======= ===== ===== =====
2    flat_timing_9 lane 1 ``interpolated_q[0]`` to   3.325   2.954   5.864 0.465 0.581
                   ``code_data[15]``, old cone,
                   25 cells
2    flat_eco_2    lane 1 ``offset_q[1]`` to         3.356   2.969   6.249 0.353 0.294
                   ``code_data[21]``, new cone,
                   42 cells
3    flat_timing_9 ``high_word_q[56]`` to lane 0     3.177   2.954   5.738 0.386 0.934
                   ``step_q[6]``, crossbar,
                   17 cells
3    flat_eco_2    lane 2 ``offset_q[1]`` to         3.311   2.963   6.245 0.352 0.336
                   ``code_data[29]``, new cone,
                   46 cells
==== ============= ================================= ======= ======= ===== ===== =====

The crossbar cycle itself, from ``u_gather.low_word_q`` (banks 0 and 2) and
``u_gather.high_word_q`` (banks 1 and 3) into the lanes' ``step_q``, lost less,
from +0.932 to +0.876 ns for the low word and from +0.934 to +0.789 ns for the
high word. No ECO cell is on it, and its nets are routed the same in both
releases' DEF. The ECO's new wires run beside some of them, and their
coupling is the loss. The high word's worst path, from ``high_word_q[49]`` to
lane 0's ``step_q[6]``, read +0.997 ns in release 1.0:

=============================== ======== ======== ==================================
stage                           1.0 (ns) 1.1 (ns) net, total capacitance 1.0 / 1.1
=============================== ======== ======== ==================================
launch latency                  3.176    3.190
capture latency                 2.954    2.959
``_2887_`` (``sg13g2_nand2_2``) 0.335    0.369    ``_0888_``, 57.4 / 66.2 fF
``_3510_`` (``sg13g2_a21oi_1``) 0.451    0.550    ``_1511_``, 26.1 / 34.2 fF
``_3517_`` (``sg13g2_a21o_1``)  0.319    0.351    slower input edge from ``_1511_``
``load_slew9720``               0.276    0.294    ``net9720``, 36.4 / 40.9 fF
the other 13 stages             4.294    4.303
library setup time              0.388    0.395
slack                           0.997    0.789
=============================== ======== ======== ==================================

In the 1.1 extraction, 14.0 fF of ``_0888_`` couples to nets that the ECO
added (mostly ``net12334`` and ``net12655``, repair nets of the code
registers and of lane 1's cone), 17.9 fF of ``_1511_`` (``eco_net_105`` and
``eco_net_185`` of lane 1's cone) and 6.0 fF of ``net9720`` (``net12370``,
behind the repair's new buffer on lane 1's ``offset_q[1]``). Part of that
replaces ground capacitance, so the totals grow by less. The low word's path
(``low_word_q[1]`` to lane 3's ``step_q[7]``) lost 0.056 ns the same way,
0.029 ns of it at ``_09473_``, whose net ``_01451_`` gained 2.9 fF beside the
new repair net ``net12638``.

Neither loss comes from the top. The top's ECO moves the slice's clock by at
most 0.01 ns (``clock_pair_0_3`` +0.005 ns), alike at both ends of these
paths, and the slice timed alone on its own sign-off parasitics
(``slice_full_6``, ``slice_eco_4``) gives every slack above to the
picosecond. The flat runs read the intended runs (``top_signoff_9`` with
``slice_full_6``, ``top_eco_2`` with ``slice_eco_4``), and the slice netlists
that they link hold the same cells and nets as those runs' layouts. At the fast corner bank 3's column
(+4.737 to +4.422 ns) is the code registers' path in both releases too.

``flow/eco/trace_path.tcl`` reads one release flat, or the slice alone with
``TRACE_NETLIST=none``, at one corner (``TRACE_CORNER``, slow by default). For
each bank in ``TRACE_BANKS`` it parts the registers that the capture
registers reach into those reached at ``D`` (crossbar) and at ``SCD`` only
(scan), and writes the worst path of each group with
``report_checks -format full_clock_expanded -fields {slew cap input_pins
fanout}`` into ``TRACE_OUT``, as well as any named pair in ``TRACE_PATHS``
(name, start and end register, below the slice). It reads release 1.1's
runs unless told otherwise, and fails on a missing input (seen with a SPEF
name that does not exist) or on more than 100 drivers without parasitics.
From the project root, with the router's command of ``tools/tools.mk`` and
four threads::

   TRACE_BANKS="2 3" TRACE_OUT=build/eco/trace_path $(PLACE_ROUTE_COMMAND) flow/eco/trace_path.tcl

For release 1.0, set ``TRACE_NETLIST`` to ``build/signoff/top_signoff_9/layout/final.v``,
``TRACE_BLOCK_NETLIST`` to ``build/dmu_slice/final/dmu_slice.v``, and
``TRACE_SPEF`` and ``TRACE_BLOCK_SPEF`` to the corner's SPEF of
``top_signoff_9`` and ``slice_full_6``. On release 1.1 it prints (report
file names left out)::

   trace: slice 0 bank 2, 64 capture registers
   trace: crossbar  64 registers, slack 0.876 ns, u_slice0/u_gather.low_word_q[1]$_DFF_P_/Q -> u_slice0/g_lane[3].u_correct.step_q[7]$_DFF_P_/D
   trace: scan      64 registers, slack 0.294 ns, u_slice0/g_lane[1].u_correct.offset_q[1]$_DFF_P_/Q -> u_slice0/u_code_out.code_data[21]$_DFF_PN0_/D
   trace: slice 0 bank 3, 64 capture registers
   trace: crossbar  64 registers, slack 0.789 ns, u_slice0/u_gather.high_word_q[49]$_DFF_P_/Q -> u_slice0/g_lane[0].u_correct.step_q[6]$_DFF_P_/D
   trace: scan      64 registers, slack 0.336 ns, u_slice0/g_lane[2].u_correct.offset_q[1]$_DFF_P_/Q -> u_slice0/u_code_out.code_data[29]$_DFF_PN0_/D

A later ECO made with the same scripts will move this column whenever its
logic lies behind a scan successor of a capture register, so read the
column's crossbar group in the trace before you take it for cycle 4. Its
repair also holds every release cell don't-touch and aims only at the
changed registers, so what its new wires take from release paths beside
them (0.21 ns here on a crossbar path) is not repaired, and it shows in the
ECO's timing only once it sets the level's least slack. Compare those paths
before and after.

The flat script is unchanged, so its crossbar column still takes in the
scan successors, and the paragraph on release 1.1 in ``runs/flat_timing.rst``
still reads +0.294 ns as cycle 4 of bank 2. Hold was not traced.

The kit's extra DRC rules at the top
------------------------------------

The kit's extra rules had never run at the top, since a whole run leaves them
out above 10,000 cells. They were run once on the ECO'd top, in the background
from early in the session, with a time-out of 170 minutes stated before the
start::

   timeout 170m signoff run signoff/dmu_top_eco_drc.toml --only drc -j 6 --out build/signoff/top_eco_extra_drc

The run took the top's merged GDS of commit a2fb535's layout (SHA-256
``0e4bacc47ee9...``, DEF ``a8a33831cd9e...``, the release's), and, since the
ECO'd slice had no passing run of its own when it started, it checked the
slices and their SRAMs inside it too. It did not finish: the time-out ended it
after 170 minutes (exit 124), with no verdict from the sign-off command. By
then:

============================ ============== ====================================================
deck                         state          markers
============================ ============== ====================================================
extra rules, parts 1, 2, 3   finished       none (96 rules, among them LU.a and LU.d, the
and 5                                       latch-up rules of the whole layout)
extra rules, parts 0 and 4   not finished   each had run 170 minutes on one core; part 0 holds
                                            181 of the extra rules' outputs
main rules, front end        finished       none
main rules, wells            finished       none
main rules, back end         finished       16,384 ``metal1_pin_Offgrid``, every one inside one
                                            of the 16 SRAM placements (``make drc-macros-top
                                            TOP_DRC_RUN=build/signoff/top_eco_extra_drc``:
                                            ``16384 of 16384 markers read, 0 outside every
                                            macro``), the kit's SRAM cells that the slice's
                                            own run takes as black boxes
============================ ============== ====================================================

Two earlier starts of the same run were stopped when the top's layout changed
under them (``top_eco_extra_drc_try1`` and ``_try2``); in the second, part 1
had finished with no marker after 53 minutes.
