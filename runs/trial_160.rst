Trial of release 2.1's RTL at 6.25 ns
======================================

Before any change for the 160 MHz grade, release 2.1's RTL (the main line at commit 2a219ed) was
synthesized and placed at 6.25 ns, with the functional constraints' period changed from 7.30 ns
and nothing else: the same slice budgets (inputs 4.5 ns, outputs 2.0 ns before the edge), the top's
port budgets as the requirements give them, scan flops, clock gates, OCV and uncertainty in. The
slice went on through its clock tree and the flow's repair after it; the top was placed against
release 2.0's routed slice views and also taken through its tree. The worst slack by path class
comes from ``flow/common/path_list.tcl`` and ``flow/path_classes.py`` (slow corner for setup,
fast for hold), and the read pipeline by bank from the slice's own check
(``make slice-placed-check``).

Synthesis's estimate met 6.25 ns with 0.07 ns to spare at the slice (21,563 cells; the latest path
in the correction lane's scaling multiply) and 0.02 ns at the top (9,717 cells; from the loader's
mark into the line timing).

Slice
-----

At placement, ideal clocks, setup at the slow corner:

================================ ======== ===========================================================
class                            worst    worst path
================================ ======== ===========================================================
lane to code output              +0.238   ``g_lane[2].u_correct.interpolated_q[0]`` to ``u_code_out.code_data[25]``
rendering lane product           +0.245   ``g_lane[1].u_render.tap_colour_q[1]`` to ``first_product_q[17]``
SRAM read cycle (2)              +0.271   ``g_bank[0]`` ``A_DOUT[17]`` to ``read_data[17]``
correction lane                  +0.380   ``distance_q[2]`` to ``position_q[0]``
rendering lane sum               +0.977
================================ ======== ===========================================================

With the clock tree and the flow's repair after it, the read pipeline by bank (setup / hold, slow
corner, wires estimated):

==== ========= ========= ======= ============== ============== ============== ==============
bank A_CLK     capture   ahead   1 address      2 SRAM read    3 capture      4 crossbar
==== ========= ========= ======= ============== ============== ============== ==============
0    1.322     1.467     0.145   4.065 / 0.192  0.311 / 4.779  3.983 / 0.459  0.807 / 0.451
1    1.265     1.454     0.189   3.808 / 0.198  0.359 / 4.731  3.990 / 0.449  0.929 / 0.215
2    1.336     1.468     0.132   3.903 / 0.113  0.295 / 4.777  4.263 / 0.516  0.367 / 0.165
3    1.283     1.450     0.167   3.954 / 0.192  0.327 / 4.761  4.117 / 0.430  0.290 / 0.209
==== ========= ========= ======= ============== ============== ============== ==============

No class misses at placement, with the tree. Release 2.1's routed slice lost 0.3 to 0.6 ns on the
long paths between placement and sign-off (cycle 4 of banks 1 and 3 was +0.90 ns routed at
7.30 ns), so at 6.25 ns the cycle-4 paths of banks 1 and 3 are expected at about -0.15 ns routed,
and the SRAM read cycle at +0.2 to +0.4 ns. These two are the slice's limiting cycles.

Top
---

=================================== ========== ========== =========================================================
class                               placement  with tree  worst path (with tree)
=================================== ========== ========== =========================================================
coefficient inputs to loader        -0.408     -0.280     ``coef_valid`` to ``u_coef_load.input_data[193]`` (82 endpoints)
coefficient loader                  -0.460     +0.202     ``u_coef_load.head[0]`` to ``held[10]``
pixel distributor                   -0.279     +0.306     ``g_section[3].valid_2`` to ``u_line_timing.status[4]``
into slices (synchronized reset)    -0.200     +0.360     ``u_core_reset.u_sync.q`` to ``u_slice2/rst_n``
core reset release at the ends      +0.122     -0.023     ``u_core_reset.u_sync.q`` to ``east_release``
APB held fields to the clk side     +0.102     +0.358     ``u_apb_bridge.held_addr[7]`` to ``read_data[26]``
=================================== ========== ========== =========================================================

Placement is judged with ideal clocks and before the flow's repair after the tree; the tree's own
repair closed all but two classes. The coefficient inputs miss at their cause: ``coef_valid`` (3.3 ns
into the cycle) forms the accept with ``coef_ready``, which enables 256 beat registers. The held APB
fields pass here only because the trial kept the bound of one core period with ideal latencies;
release 2.1's routed top read +0.39 and +0.50 ns on these paths at 7.30 ns, about -0.66 and -0.55 ns
at 6.25 ns.

Changes made for them
---------------------

============================== ===========================================================================
class                          change
============================== ===========================================================================
cycle 4 (crossbar to lane)     slot select moved into cycle 3, word register per lane at its fence
SRAM read cycle                capture and input registers fixed beside the macro's pins
coefficient inputs             pin registers on every edge, ``coef_ready`` from a register, skid entry
APB held fields                bound derived from the handshake: two core periods less 0.5 ns
core reset release             left to the flow's repair; judged at routing
============================== ===========================================================================

The trial's databases were not kept in the project; its commands were the main flow's targets
with the period changed in copies of the two functional constraint files.
