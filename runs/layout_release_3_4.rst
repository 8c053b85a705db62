Release 3.4: sharp edges at the reset gates' held inputs
=========================================================

Release 3.4 is release 3.3 with five buffers added on the routed top, one at
the ``test_mode`` input of each reset gate, in a scripted stage after the
timing ECO. RTL, constraints, outline, pins, register map, ``ID``
(0x444D5503), the slice's layout and every other cell and wire of the top
are release 3.3's, but one delay cell that legalization shifted by 0.48 um
and the 12 nets routed again.

The fault
---------

On release 3.3's drop ``make handoff-check`` failed on one port:
``presetn``'s recovery in the shift mode read 0.0659 ns more slack in the
top's view than in its netlist at the slow corner (``sg13g2_buf_2``; 0.0653 ns
with ``sg13g2_buf_1``), over the 0.060 ns that the check then allowed that
listed port; 0.0345 ns typical and 0.0185 ns fast. Every other port was
within 0.0029 ns.

The worst path runs from ``presetn`` through its input buffer to the bridge's
reset gate ``_07178_`` (``sg13g2_o21ai_1``: A1 ``test_mode``, A2 the bridge
domain's synchronized release, B1 the raw reset), then through six buffers and
inverters and ``_13691_`` to the recovery check of
``u_apb_bridge.u_core_sync.meta_q``. Timed on release 3.3's hand-off netlist
and parasitics (slow corner, shift constraints) by the open timer that the
check uses and by the router's timer, which writes the views, every delay on
the path agrees but the two after the gate: the open timer read the gate's
falling output edge at 0.281 ns, the router's timer at 0.133 ns, and from the
next two stages on the path was 0.065 ns slower (arrival at the synchronizer
11.874 against 11.810 ns). The view's setup arc at the port's edges gave
1.336 ns where the netlist needs 1.403 ns from ``presetn`` to ``pclk``.

The 0.281 ns is the edge of the gate's arc from A1, not from B1 (0.135 ns).
Both modes hold ``test_mode`` constant, and the open timer still prices the
arc from a held input and gives the output the slowest edge of all its arcs;
the router's timer prices only the arcs that the constants leave live. A1's
net had a 1.10 ns edge: both modes hold ``test_mode`` by case analysis, and
repair passes over a constant net, so the branches of its tree kept edges of
up to 1.18 ns at the slow corner (the router's own edge repair, at 0.75 ns,
lifts the case analysis of ``scan_en`` only).

Where it occurs
---------------

The edge of every cell output was read by both timers on the hand-off's
netlists and parasitics at the slow corner, in both modes, and compared. On
release 3.3's top, 9 pins that switch differ by more than 5 ps in the shift
mode and 7 in the functional mode, all of them the five reset gates
(``_06964_``, ``_06966_``, ``_06968_``, ``_07178_`` and the ECO's copy
``eco_reset_gate_0``) and the cells that they drive; each of the five has
``test_mode`` on A1, with edges of 0.108 to 1.153 ns. No other standard cell
with a switching output has a held input, and the slice's views have no arc
from ``test_mode`` or ``scan_en``. On the slice, no pin differs in the shift
mode and one in the functional mode (``_04737_/Y``, 0.010 ns, the router's
timer the slower). Release 3.2's and earlier layouts were not examined for
this cause; release 3.0's record put that release's 0.051 ns down to a weak
inverter pair on the same path.

The mend
--------

``flow/top/held_inputs.tcl`` finds every gate with an input held constant in
either mode and an output that is not, reads the held input's edge and the
slowest edge of the gate's live inputs with the case analysis lifted, and
puts an ``sg13g2_buf_2`` beside the gate to drive a held input that is slower.
It skips an input that its own buffer already drives.

================ ================================================ =============================
run              change                                           result (6.25 ns)
================ ================================================ =============================
held_34a         the step inside the ECO's first pass, after its  the first pass buffered four
                 repairs                                          inputs (the copy's new net had
                                                                  no extracted wire yet), the
                                                                  second the fifth; both passes
                                                                  routed other wires than
                                                                  before, and the router's
                                                                  timer read +0.003 ns where
                                                                  release 3.3 reads +0.183 ns;
                                                                  not kept
held_34b         a stage of its own on the second pass's routed   five buffers, 12 nets routed
                 result (``flow/top/held_eco.tcl``)               again, no DRC violation; the
                                                                  router's timing release 3.3's
================ ================================================ =============================

In ``held_34b`` the stage read these edges at the slow corner and added a
buffer at each:

=========================== ========= ================ ======================
held input                  edge (ns) live inputs (ns) buffer
=========================== ========= ================ ======================
``_06964_/A1``              0.412     0.085            ``eco_held_014516``
``_06966_/A1``              0.108     0.081            ``eco_held_114517``
``_06968_/A1``              0.335     0.058            ``eco_held_214518``
``_07178_/A1``              1.100     0.098            ``eco_held_314519``
``eco_reset_gate_0/A1``     1.155     0.472            ``eco_held_414520``
=========================== ========= ================ ======================

The ECO's second pass now writes ``6_0_eco_second``, and the stage writes
``6_1_fill``, which the final stage reads; the two ECO passes are release
3.3's. The stage routed again the five buffers' nets, the five ``test_mode``
branches they now load and the two nets of a delay cell (``hold11928``) that
legalization shifted by 0.48 um. The router's routed timing of the final
stage is release 3.3's to the picosecond in both modes at both corners (func
slow setup +0.183 ns, fast hold +0.111 ns; shift fast hold +0.063 ns).

On the new hand-off, the open timer reads ``_07178_``'s falling output edge at
0.139 ns (the router's timer 0.132 ns) and ``presetn``'s path 0.003 ns slower
than the router's timer. The functional mode's edges agree at every pin. In
the shift mode the open timer still prices the arc from A2, which
``test_mode`` = 1 leaves without effect, and the five gates' output
edges read up to 0.125 ns slower than the router's timer (``_06968_/Y``
0.298 against 0.173 ns); no port's slack moves by more than 0.0046 ns.

Hand-off check
--------------

``make handoff-check`` passes on the working build's drop, at both grades, in
both modes, at every corner, with both drivers, every port held to 0.015 ns
(no port listed): the top's largest optimistic difference is 0.0046 ns
(``presetn``, shift, slow, ``sg13g2_buf_2``; 0.0039 ns with ``sg13g2_buf_1``,
0.0030 ns typical, 0.0021 ns fast), and every other top port is within
0.0029 ns optimistic and 0.0124 ns pessimistic, as in release 3.3. The slice's
figures are unchanged. The same check on a copy of release 3.3's drop fails
on ``presetn`` at 0.066 ns against 0.015 ns. ``make handoff-check-bad``
caught all five planted faults.

Sign-off
--------

``make top-signoff`` on the working build gave SIGNOFF PASS on
``dmu_top_f160`` and ``dmu_top`` (31 checks each, lock, levels and record
compared; setup +0.111 ns at 6.25 ns and +1.161 ns at 7.30 ns, hold
+0.062 ns, power 132.31 and 112.67 mW, as release 3.3 but for setup at
6.25 ns, +0.109 ns there). The release build's
figures are in ``runs/release_3_4.rst``.
