release_2_0: release 2.0 from a clean checkout
===============================================

Release 2.0 is commit ee67e94. A fresh clone of it, with ``build`` linked to
an empty folder, was built, signed off and handed off by these commands::

   make signoff THREADS=4 SIGNOFF_CORES=6
   make handoff THREADS=4
   make handoff-check THREADS=4
   make handoff-check-bad THREADS=4
   signoff run signoff/dmu_slice.toml --release -j 6 --out build/signoff/slice_release
   signoff run signoff/dmu_top.toml --release -j 6 --out build/signoff/top_release

``make signoff`` built both levels from the gated RTL, signed off the slice
and then the top, and ran the project's own checks, and ended with
``signoff: every level signed and every own check run`` after 31 minutes 16
seconds. ``make handoff`` wrote the 38 hand-off files and their manifest in
53 seconds, ``make handoff-check`` passed in 5 minutes 47 seconds and ``make
handoff-check-bad`` in 3 minutes 15 seconds.

============================== ==========================================================
step                           result
============================== ==========================================================
both levels                    GDS, DEF, LEF, netlists and the slice's Liberty byte for
                               byte those of the working build, whose runs
                               ``slice_full`` and ``topbe_full`` are recorded in
                               ``runs/signoff.csv``
slice sign-off                 ``SIGNOFF PASS dmu_slice: 30 passed`` (lock and record
                               compared, power goal met at 19.95 mW)
top sign-off                   ``SIGNOFF PASS dmu_top: 31 passed`` (lock and record
                               compared, the slice's passing run taken, power goal met
                               at 103.77 mW)
flat timing                    ``flat: PASS, 64 rows, no negative slack in any class``;
                               report byte for byte that of ``flat_timing_20``
scan shift                     4 slice chains and 20 top chains pass
four-state reset               every control output and clock gate known after reset at
                               both levels
gated clocks                   49 gates in the slice and 92 at the top, every group
                               within 0.3 ns of its clock's ungated registers
equivalence                    the slice after global placement equal to the RTL
floorplan checks               PASS on the routed slice and the routed top
hand-off                       38 files in ``build/handoff``, manifest byte for byte that
                               of the working build; both LEFs equal release 1.1's apart
                               from the antenna figures (``make lef-check``)
hand-off check                 ``check: PASS``; largest port-slack difference 0.0080 ns
                               in the slice (tolerance 0.015), 0.0625 ns in the top's
                               functional views (0.070) and 0.0717 ns in its shift
                               views (0.080)
hand-off check, spoiled inputs the check failed on each of the four faults with the
                               expected message
release bars                   ``signoff run --release``: ``SIGNOFF PASS dmu_slice: 30
                               passed`` and ``SIGNOFF PASS dmu_top: 31 passed``, no bar
                               failed
============================== ==========================================================

The sign-off excerpts of the two runs are ``runs/signoff_slice_2_0.rst`` and
``runs/signoff_top_2_0.rst``. ``.ci/run`` passed in another clean clone of the
same commit, with an empty environment and ``HOME``, in 14 minutes 16 seconds.

Rebuilt on a replaced machine
-----------------------------

The build machine was replaced after the release, with an empty build
folder. At commit 2aa016a, which holds release 2.0's RTL, flow, constraints
and sign-off configurations unchanged, the same commands gave:

============================== ==========================================================
step                           result
============================== ==========================================================
``make signoff``               27 minutes 17 seconds at ``THREADS=4 SIGNOFF_CORES=6``;
                               ``SIGNOFF PASS dmu_slice: 30 passed`` and ``SIGNOFF PASS
                               dmu_top: 31 passed``, lock and record compared; every own
                               check passed (flat run ``flat: PASS, 64 rows, no negative
                               slack in any class``, 4 and 20 scan chains, equivalence
                               after placement, floorplan checks)
flat table                     ``make flat-tables`` wrote the same slacks in every row;
                               only the run's name in the headings differed
``make handoff``               the 38 files' manifest byte for byte the release's:
                               ``make handoff-manifests`` left
                               ``doc/handoff_manifests.rst`` unchanged
``make handoff-check``         ``check: PASS`` in 5 minutes 9 seconds
``.ci/run``                    in a clean clone of 2aa016a, with an empty environment
                               and ``HOME``: ``ci: all checks passed`` in 12 minutes
                               14 seconds
============================== ==========================================================

So the layouts, views and sign-off figures of release 2.0 repeat on the new
machine at the pinned thread count.
