slice_route_5: routed ECO, routed checks and the whole sign-off run
=================================================================

Repairs before detailed routing work on estimated wires, so the last misses show
only once the routes are extracted. The flow now has a stage of its own after
the fill cells, ``5_4_eco`` (``flow/slice/eco.tcl``), which extracts the routed
slice, times it at both corners with the flow's constraints, and counts the
ends and pins that miss: setup under 0, hold under 0.05 ns, and every slew,
load and fanout limit (the flow's slew limit is 0.6 ns, ``slice_route_3``). A
clean route passes through unchanged. Otherwise the fill cells are taken out,
``repair_design`` and ``repair_timing`` run on the extracted wires, the cells
are legalized, the wires of every net whose cells are new, resized or moved are
removed, and those nets are routed again before the rows are filled anew.

On ``slice_route_4`` the stage found eight slews over the flow's limit, all on
long wires, and on the RTL of commit e3d3c6f again eight:

::

   eco: before, setup 0.633 ns, hold 0.087 ns, 8 limit misses
   eco: 86 nets to route again
   eco: after, setup 0.634 ns, hold 0.107 ns, 0 limit misses

   eco: before, setup 0.646 ns, hold 0.065 ns, 8 limit misses
   eco: 271 nets to route again
   eco: after, setup 0.585 ns, hold 0.086 ns, 0 limit misses

The router ends both rounds with no violation, and the stage takes a few
seconds.

Routed checks
-------------

``make slice-routed-check`` times the final database at each corner in a
session of its own and holds two things that sign-off does not: every SRAM's
clock must reach ``A_CLK`` no later than the clock of its first read-capture
register, and the four cycles of the read must meet setup and hold by bank. On
the routed slice the SRAM clock is 0.18 to 0.21 ns ahead at the slow corner and
0.09 to 0.11 ns at the fast one. The check was seen to fail on a copy of the
routed slice with three delay cells put into the clock of bank 0's SRAM:

::

   routed: FAIL bank 0: A_CLK arrives at 3.343 ns, after its first read-capture register (1.627 ns)
   routed: FAIL bank 0: cycle 1 misses, 5.894 / -1.522 ns
   routed: FAIL bank 0: cycle 2 misses, -0.509 / 6.468 ns

Sign-off
--------

The first whole run (``slice_full_1``, on ``slice_route_4`` with the ECO) passed
every layout and timing check, DRC and LVS, and failed three others:

::

   fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": ctl_line_base[0], test_mode
   fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   error run: runs/signoff.csv has no row for dmu_slice: run once with --record, and commit it

Both inputs are ports of the interface that the slice does not read: every
coefficient slot starts at an even ring address, so bit 0 of the line base is
always 0, and the slice holds no reset synchronizer for ``test_mode`` to bypass.
They are listed under ``[[allow]]`` with those reasons. The mutants are the
bench's, which tests the slice through the top, and pass with the bench's
newer runs. The second whole run (``slice_full_2``), on the RTL of commit
e3d3c6f, ends in ``SIGNOFF PASS dmu_slice: 28 passed`` after 22 minutes on six
cores, and its figures are recorded in ``runs/signoff.csv``.

====================================== =============== ===============
figure (sign-off)                      slice_full_1    slice_full_2
====================================== =============== ===============
setup WNS func, slow / typ / fast (ns) +0.605 / +1.109 +0.560 / +1.106
                                       / +1.366        / +1.339
hold WNS func, fast / typ / slow (ns)  +0.069 / +0.145 +0.056 / +0.114
                                       / +0.273        / +0.176
port register skew, slow (ns)          0.088           0.074
clock latency, slow (ns)               1.64            1.28
IR drop, worst rail (%)                0.05            0.05
cell area (um2)                        517,099         517,314
DRC markers, LVS                       0, clean        0, clean
mutants caught (all)                   24 of 30        26 of 30
====================================== =============== ===============

Shift mode has the same hold slack and at least 8.6 ns of setup slack. The
flat timing script, run on the slice alone from this run's netlist and
parasitics, finds the four cycles of the read met in every bank, the least
setup slack 0.717 ns (bank 2, from the crossbar registers at the slow corner)
and the least hold slack 0.042 ns.
