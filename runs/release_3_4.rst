Release 3.4 build
=================

Release 3.4 is commit 0a9c5e8. Its build ran in one clean clone of that
commit, with ``build/`` linked to an empty folder, at ``THREADS=4``:

* ``make signoff THREADS=4 SIGNOFF_CORES=4`` (92 min 34 s, beside CI and the
  release-bar runs): both layouts built from RTL, both levels signed off at
  both grades, and the own checks of ``make signoff``.
* ``make handoff``, ``make handoff-check`` and ``make lef-check``, after it.
* ``signoff run --release`` on all four configurations, each with its own
  output folder.

The slice's GDS is release 3.3's byte for byte. The top's GDS, DEF and
netlist are the working build's byte for byte (GDS SHA-256 e0af1950...), and
the held-input stage logged the same five buffers and 12 nets as there.

======================== =============================================================
item                     result
======================== =============================================================
slice, 160 MHz           SIGNOFF PASS ``dmu_slice_f160``: 30 passed, record compared
slice, 137 MHz           SIGNOFF PASS ``dmu_slice``: 30 passed, record compared
top, 160 MHz             SIGNOFF PASS ``dmu_top_f160``: 31 passed, record compared,
                         levels taken from ``slice_f160``
top, 137 MHz             SIGNOFF PASS ``dmu_top``: 31 passed, record compared, levels
                         taken from ``slice_full``
DRC                      both levels: the kit's rules and the project's own TM2.bR
                         (``own/wide_metal``), no marker
timing, slice            160 MHz: setup +0.142 ns, hold +0.080 ns; 137 MHz: setup
                         +1.013 ns, hold +0.080 ns (release 3.3's layout)
timing, top              160 MHz: setup +0.111 ns (func, slow, register path
                         ``u_coef_load.skid_valid`` to ``input_data[80]``), +4.512 ns
                         (shift); hold +0.089 ns (func, fast), +0.062 ns (shift,
                         fast); 137 MHz: setup +1.161 ns (func), +5.562 ns (shift),
                         hold as at 160 MHz
power                    160 MHz: slice 23.99 mW, top with four slices 132.31 mW;
                         137 MHz: slice 20.40 mW, top 112.67 mW
static IR drop           top: VDD 0.47%, VSS 1.18% at 160 MHz (VSS 1.00% at 137 MHz);
                         slice: 0.074% and 0.063%
function                 bench 16 runs at each grade, gate-level simulation of both
                         levels' netlists; mutants slice 27/30 and 19/20, top 26/30
                         and 17/20
flat runs                no negative slack at either grade; at 6.25 ns least setup
                         +0.039 ns (inputs: ``rst_n``), +0.103 ns (registers), least
                         hold +0.062 ns (inputs, shift) and +0.080 ns (registers);
                         read pipeline +0.427 ns setup, +0.102 ns hold; at 7.30 ns
                         least setup +1.153 ns
own checks               scan shift of both levels (24 chains), four-state reset of
                         both levels, slice equivalence, gated-clock report,
                         floorplan checks of both levels, the top's port wires (785
                         ports, 0 over), GDS cells (194 kit cells as in the kit),
                         reset order (least margin 6.10 ns), the wide-line rule on
                         the merged top (no marker) and on its six test layouts, the
                         slice's supply points on the top's straps: all pass
======================== =============================================================

Excerpt of the 160 MHz top's run (``runs/signoff_top_f160_3_4.rst`` has every
check)::

    PASS  drc          4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS dmu_top_f160: 31 passed; not applicable: frozen, rebuilt, faults

The least setup slack at 6.25 ns is no longer the raw reset's recovery at
``u_pixel_dist.slice_line_start[0]`` (release 3.3: +0.109 ns), whose way
through section 0's reset gate now has a sharp edge at the gate's held
input, but a register path of the coefficient loader at +0.111 ns
(``runs/worst_paths_release_3_4.rst``). The flat runs, timed by the router's
timer, which never priced the held input's arc, read the inputs class
0.002 ns lower than release 3.3 (+0.039 against +0.041 ns, the same
``rst_n`` path).

Hand-off (same clone): ``make handoff`` wrote the 52 files with the
manifest of the working build, 16 of them changed from release 3.3's drop
(the top's GDS, LEF, netlist, three parasitics and six views, and the four
budget tables; ``make handoff-manifests``). ``make handoff-check`` passed
(35 min 53 s) at both grades, in both modes, at every corner and with both
drivers, with no port listed: its table (``check/summary.tsv``) is the
working build's byte for byte, the top's largest optimistic difference
0.0046 ns (``presetn``, shift, slow, ``sg13g2_buf_2``), every other top port
within 0.0029 ns optimistic and 0.0124 ns pessimistic, and the slice's within
0.0027 and 0.0040 ns. ``make lef-check`` passed: both LEFs have release 1.1's
sums without antenna lines (the top's with its supply shapes moved back by
release 3.3's change) and every pin of release 2.1's tables (326 and 836).

``make handoff-check-bad`` ran on the working build's drop, whose manifest is
the release clone's line for line, and caught all five planted faults.

Release bars: ``signoff run --release`` passed on all four configurations in
the release clone, each with its own output folder: ``dmu_slice_f160`` and
``dmu_slice`` with 30 checks, ``dmu_top_f160`` and ``dmu_top`` with 31,
nothing open; the kit's extra DRC rules were not run, since the release holds
over 10,000 cells (a note of the runs).

Not run on this release: the 240 Hz power runs, ``make prove-mutants``,
``make mutant-replay``, ``make release-crosscheck-netlists`` and the kit's
extra DRC rules at the top.

``.ci/run`` passed in a clean clone of commit 32bc3c6, whose checks are the
release commit's (the commits between change a make file's record names, the
drop manifest that the next drop is compared with, and documents), with an
empty environment and ``HOME``, in 39 min 28 s (beside the release build).
