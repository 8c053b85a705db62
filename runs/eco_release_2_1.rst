Release 2.1: metal-only ECO at the top
======================================

Release 2.1 ends an APB access to an unlisted address with ``apb_slverr``
and reads 0x444D5503 from ``ID`` (interface description, Registers and APB
accesses). The RTL change is ``eco/top-unlisted-address.patch``: the bridge
decodes its held address against the register map (``dmu_addr_map``) and
raises the error with the acknowledged response, and ``ID_VALUE`` takes
version 3. The change was made on release 2.0's routed top
(``build/dmu_top/results/.../6_final.odb`` as ``make signoff`` builds it),
with spare cells alone. The slice is release 2.0's, byte for byte.

How the change was made
-----------------------

``flow/eco/spare_map.py`` simulates every net of release 2.0's routed netlist
that the held address alone drives, over all 1,024 words, and finds that the
layout already decodes what the change needs: the configuration registers
(``_00514_``), words 0 to 3 (``_00551_``), word 4 (``_00566_``) and word 0
(``_00552_``). The register map of the patched RTL, synthesized alone, is the
OR of the first three, and ID's new bit 0 is an OR of word 0 into bit 0 of
the register read data at the load multiplexer of
``u_apb_bridge.read_data[0]`` (pin ``_06720_/A1``). The error register's next
state becomes its old one OR the ready register's next state with an unlisted
word, since ready rises on every response and only the acknowledged one
changes. The ready net already drives eight loads, the fanout limit, so the
change takes its inverse from ahead of its inverter (``_00315_``). The
synthesizer maps the result onto the spare kinds alone (``tools/spare_map.tcl``)
and the script checks the mapped gates over all 1,024 words: eight gates,
four NOR, one NAND and three inverters.

``flow/eco/spare_pick.py`` gives each gate a spare of its kind: first the
nearest to the cells that it joins, then moves, and trades between two gates,
that shorten the touched nets, release 2.0's nets and the new nets into the
ID bit's read path counted five times. Stage ``7_1_spares``
(``flow/eco/spare_eco.tcl``) joins the spares on release 2.0's final
database, routes the 19 touched nets again and nothing else, checks the whole
routing and goes through the main flow's final steps. The spares, their
functions and wire are in ``runs/eco_spares_release_2_1.rst``.

.. figure:: ../doc/images/dmu_top_eco_spares.png

   The spine from x = 1,950 to 3,050 um over slices 0 and 1 (blue, below), drawn
   from the ECO'd top's merged GDS by ``make eco-picture``: the spine's cells
   (orange), clock gates (yellow), spare cells left (cyan) and the eight spares
   that the ECO used (red), in the clusters beside the bridge (west) and the
   register read multiplexer (east).

Three trials decided the choices:

====================== ============================================== ========================================
trial                  result                                         change that followed
====================== ============================================== ========================================
route with the         48 nets with new wires, 29 of them untouched   mark every other net special while the
router's defaults      neighbours moved to make way (a clock net      touched nets are routed: 19 nets, none
                       among them); dont_touch on those nets changed  other
                       nothing
nearest spare, the     electrical fails: two pins at 2.539 and 2.532  take ready ahead of its inverter, keep
ready net itself       ns of slew (at most 2.507) on a 670 um NOR-    the decode's gates apart from the
                       driven net, and the ready inverter at fanout 9 registers' terms, and choose spares by
                       (at most 8)                                    the touched nets' length
length-driven choice,  passes, but the ID term's gates stood 125 um   count release 2.0's nets and the ID
all nets counted once  east of the read multiplexer: setup +0.231 ns  path's new nets five times, with trades:
                       on the ID path, the top's least                +0.364 ns
====================== ============================================== ========================================

Timing
------

The router's timer on extracted wires, one mode and corner a session, release
2.0's database against release 2.1's (``make eco-timing``). The ID path is
the ``clk`` path into ``u_apb_bridge.read_data[0]``, held to 7.30 ns from the
``pclk`` address; the error is the ``pclk`` decode into
``u_apb_bridge.slverr_q``, on a 20 ns period.

===== ====== ===================== ===================== ============= =============
mode  corner whole design setup /  whole, after          ID path setup error setup /
             hold, before (ns)     (ns)                  before/after  hold, after
===== ====== ===================== ===================== ============= =============
func  slow   +0.380 / +0.275       +0.372 / +0.275       +0.645/+0.386 +13.66/+1.049
func  fast   +2.447 / +0.103       +2.439 / +0.103       +4.839/+4.752 +17.61/+0.371
shift slow   +0.432 / +0.171       +0.372 / +0.171       +0.645/+0.386 +33.66/+1.049
shift fast   +4.742 / +0.070       +4.725 / +0.070       +4.839/+4.752 +37.61/+0.371
===== ====== ===================== ===================== ============= =============

Sign-off (``top_eco``, the whole run): setup +0.364 ns (func, slow, the
coefficient inputs as in release 2.0), +0.435 ns in shift; hold +0.063 ns
(shift, fast), +0.084 ns in func. Release 2.0's top read +0.367 and +0.063 ns.
Power on the workload is 103.77 mW for the top with four slices, as in
release 2.0: the eight spares switch only with APB accesses.

Sign-off
--------

``signoff run signoff/dmu_top_eco.toml --record`` (run ``top_eco``):
SIGNOFF PASS, 32 checks passed, record not applicable since the run recorded.
Excerpt::

    PASS  frozen       6 of 6 items passed
    PASS  goals        8 of 8 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    figures: power_mw=103.77 setup_slack_ns=0.36352 hold_slack_ns=0.062955
    SIGNOFF PASS dmu_top_eco: 32 passed; not applicable: rebuilt, record

The ``[frozen]`` table holds release 2.0's final DEF with ``base_layers``,
``placement``, ``pins``, ``pin_order``, ``outline`` and ``clock_tree``: 0
changes each. cells_added, cells_removed, cells_resized and cells_moved are 0
against goals of 0; nets_rerouted is 19. Coverage of the patched top is
99.8% of lines and 99.2% of branches; mutants 26 of 30 and 17 of 20, the
draw taking mutant 16 in ``dmu_addr_map`` (caught). The two planted faults,
word 0x01D taken out of the map and ID version 2, each fail the bench.

Own checks: scan shift through the top's 20 chains with the slices' inside
passes with all 3,388 scan flops of release 2.0's top on the chains (no spare
joins a chain; the spare flip-flops stay unused); the four-state reset check passes, with
``apb_slverr`` known after each reset and ``ID`` read as 0x444D5503 from the
netlist; the top floorplan check passes. The flat run of the ECO'd top with
release 2.0's slices (``flat_timing_21``) has no negative slack in any class,
least setup +0.307 ns (inputs) and hold +0.061 ns, requirement 6 +0.630 /
+0.061 ns (``runs/flat_timing_release_2.1.rst``).

Both releases' benches on both releases' routed netlists (``make
eco-crosscheck-netlists``, each top with the slice's netlist): release 2.0's
bench on release 2.1 fails only at ``ID`` reads (apb_reset 6, edges 1,
presetn 1) and at the 10 unlisted words that its reset run reads, and passes
the other nine runs; release 2.1's bench on release 2.0 fails (apb_reset
stops at the error limit with 10 ``ID`` reads and 30 unlisted accesses without
an error). Release 2.0's top netlists still pass the main line's locked bench
(``signoff run signoff/dmu_top.toml --only lock,bench,gatesim``: bench 16 and
gate-level simulation 24 items pass), and the ECO'd netlists pass the patched
bench in the whole run's gate-level simulation (24 items).

The layout session's route check (a whole ``-check_only`` pass after every
net is ordinary again) was seen to fail: with one used spare moved by 960 nm
it reported 31 violations. ``spare_map.py`` was seen to fail on ID pins given
for the wrong bit, and ``spare_pick.py`` on a prefix that names no spare of
the needed kinds.

Not done: the held nets keep their wires, but the router leaves the clock
nets' non-default spacing to the fixed wires beside them at 29 places (a
warning, not a violation; sign-off's routing check holds such nets to the
LEF's spacing). The ECO reuses four of release 2.0's decode nets, which gain
up to 195 um of wire each; their timing is in the table above.
