top_clock_2: the slices balanced at their mean register
=======================================================

The first balance set each slice pin so that the slice's latest register, by
``max_clock_tree_path`` in its view, met the mean arrival of the top's
registers. The hierarchical sign-off passed with it, but the flat timing of
the top with the four routed slices did not::

   flat: func slow worst setup 0.065 hold -0.033
   flat: func fast worst setup 2.6 hold -0.052
   u_pixel_dist.data_1[57]$_DFF_P_/D (sg13g2_sdfrbpq_1)    1.33    1.28   -0.05 (VIOLATED)

The failing ends were the top's pixel input registers, whose budget has a
minimum delay of 0 ns from the mean clock arrival. In the flat design that
mean is taken over the slices' 15,600 registers as well as the top's 3,243,
and with the slices balanced at their latest register, the slices' registers
arrive on average earlier than the top's; the mean moved 0.18 ns earlier at
the fast corner than the top's own. The slice's own budgets count from the
mean arrival at its registers, so the right point to balance is that mean.

The balance now takes the middle of the view's ``min_clock_tree_path`` and
``max_clock_tree_path`` as the slice's insertion delay. The slice's views
changed between the two runs as well (its insertion at the slow corner went
from 1.44 to 1.59 ns at the latest register to 1.00 to 1.24 ns), so the two
runs differ in both.

=========================================== ================ ================
figure                                      latest register  mean register
=========================================== ================ ================
insertion taken, slow / fast                1.585 / 0.692 ns 1.119 / 0.482 ns
mean arrival, top's registers, slow         3.24 ns          2.77 ns
flat worst setup, functional, slow          +0.065 ns        +0.250 ns
flat worst hold, functional, fast           -0.052 ns        +0.061 ns
flat worst hold, shift, fast                -0.105 ns        +0.050 ns
read pipeline, least setup / hold           0.812 / 0.042 ns 0.786 / 0.061 ns
=========================================== ================ ================

The first column is from the sign-off run ``topbe_full`` and the slice's run
of the same views; the second from the flow's own extraction of both levels,
scaled to the corners as sign-off scales them, since the slice's sign-off run
was being repeated at the time.
