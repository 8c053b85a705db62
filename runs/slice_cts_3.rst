slice_cts_3: a bound on the tree's skew
=======================================

The slice's first tree was built with the stock settings of the first placement
flow (``CTS_CLUSTER_SIZE`` 8, ``CTS_BUF_DISTANCE`` 100, no bound on skew). The
tree builder then spends skew on data paths, and the tree came out with almost
a nanosecond between its earliest and latest register:

::

   [WARNING CTS-0916] -distance_between_buffers is taken as 151.2 um. Less would only make the tree deep.
   [INFO CTS-0901]  Latency 776.2 - 1633.9 ps, skew 857.7 ps, largest slew at a register 98.4 ps

Sign-off holds the registers on port paths within 500 ps of the mean arrival
(3% of the period or 500 ps, the slice holding macros), and the slice's port
budgets count from that mean, so such a spread puts the ports at the mercy of
where the builder chose to skew. The tree was built again from the same
placement with a bound of 200 ps and of 100 ps, and the distance setting was
dropped, since the builder chooses its own.

==================================== =============== ============ ============
figure                               no bound        200 ps       100 ps
==================================== =============== ============ ============
latency at the registers (ps)        776 to 1,634    1,251 to     1,422 to
                                                     1,451        1,533
spread by the timer, derated (ps)    ..              335          259
bank 0: A_CLK / capture clock (ns)   1.111 / 1.691   1.314 /      1.493 /
                                                     1.471        1.582
setup WNS after repair, slow (ns)    +0.867          +0.873       +0.877
hold buffers                         280             579          686
==================================== =============== ============ ============

With 100 ps the builder keeps to the families of ``sg13g2_buf_1`` and warns
that these add 29% to the latency, and the setup repair that follows moved the
tree again (1.536 to 1.764 ns), so the bound bought nothing. 200 ps is kept.
In every variant the SRAM clock arrives ahead of the clock of the read-capture
registers beside it, by 100 to 160 ps with the bound, which is the direction
that cycle 2 of the read pipeline needs. The tree's cost is in hold buffers,
most of them on the SRAM data inputs, whose hold requirement is large at the
fast corner.

The bound is an option of the router's own tree command, so it stands with the
tools (``SLICE_CTS_ARGS``) and is handed to the flow as ``CTS_ARGS``.
