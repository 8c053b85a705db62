top_spine: spine height and placement density
=============================================

The slice grew to 619.92 um, and the top was placed with its abstract at spine
heights of 30 to 36 rows and several placement densities, then routed globally
without a clock tree. The same netlist and abstract were used throughout, and
the third column says whether the reset synchronizers were already placed next
to their reset pins.

========== ======== ============= ========================= ============== ==========
spine rows density  synchronizers over adjusted capacity    edges short of WNS (ns)
                    placed                                  tracks
========== ======== ============= ========================= ============== ==========
30         0.55     no            29,002                    792            -0.289
30         0.75     no            18,954                    164            +0.652
34         0.55     no            8,851                     0              -0.346
34         0.55     yes           13,344                    65             +0.320
34         0.75     yes           8,260                     50             +0.589
36         0.75     no            5,461                     0              +0.537
========== ======== ============= ========================= ============== ==========

The overflow sits over the centre, where the line timing and the coefficient
loader work, and over the register block, and it falls steadily with the spine
height. 312 to 327 nets cross the centre, against about 240 in the plan, which
is why 30 rows are too few (see the top floorplan description, Spine height).
34 rows are kept, at a density of 0.75.

The placed WNS moves by up to a nanosecond between neighbouring settings,
and the worst paths are then in ``u_line_timing`` (``slice_avail``, ``hold``,
``passed``), whose logic is within 0.04 ns of the clock by synthesis. A region
that held the line timing's registers at the centre made it worse (-4.28 ns)
and was dropped. A seed of the placer changed nothing, so the spread comes from
the settings themselves, and each figure above is one run.
