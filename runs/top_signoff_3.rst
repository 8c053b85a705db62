top_signoff_3: the whole sign-off with one-cut via stacks
=========================================================

The layout of ``top_route_2`` (rail-to-TopMetal1 via stacks one cut wide, no
gcell edge short of tracks), built with ``make top-place top-final`` from the
working tree over commit fa9b7c8, was signed off whole::

   signoff run signoff/dmu_top.toml -j 4 --out build/signoff/topbe_full3

It took 53 minutes and ended ``SIGNOFF OPEN``: 27 checks passed, ``frozen``,
``rebuilt`` and ``faults`` had nothing to judge, and the four that did not pass
are the rows of ``signoff/pending``: the off-grid Metal1 pins that the kit's
SRAM draws inside the slices (drc, a 'tool:' row), the slice's GDS that no run
of its own has judged since it was written again (lvs and levels), and the
missing row of ``runs/signoff.csv`` (record).

=============================== ============== ============== ==================
figure                          topbe_full2    topbe_full3    limit or target
=============================== ============== ============== ==================
setup, functional, slow         +0.241 ns      +0.592 ns      at least 0
hold, functional, fast          +0.075 ns      +0.105 ns      at least 0
hold, shift, fast               +0.048 ns      +0.075 ns      at least 0
clock latency (mean, slow)      2.72 ns        2.74 ns
clock skew, top registers       0.248 ns       0.211 ns
port skew                       0.181 ns       0.112 ns       0.300 ns
clock slew (typical)            53 ps          57 ps          150 ps
static drop                     0.28%          1.01%          1.5%
router violations               0              0              0
placed cells                    17,313         17,054
cell area                       336,085 um2    330,627 um2
wire                            2.62 m         2.60 m
=============================== ============== ============== ==================

Every mode and corner meets (setup at the typical corner +2.01 ns functional
and +3.71 ns shift, hold +0.19 ns both). The static drop rose from 0.28% to
1.01%, because the rails now reach TopMetal1 through one cut column at each
strap instead of a full array; it is within the top's share of 1.5%, but an
estimate, since without a slice run on the present GDS the slices' own current
is left out. A second cut column is the next step if the slices' current
brings it near the limit. The flat timing of this layout meets in both modes
(``flat_timing``).
