top_line_timing: the line walk a clock ahead
============================================

The line timing chose each stream's coefficient line by walking the list of
lines in series: for each of four entries it picked the entry by the list
head, compared its twelve-bit number with the stream's next line number, and
only then knew whether to go on. Synthesis left it 0.03 to 0.07 ns of slack,
and at placement its slack moved from +0.6 to -1.8 ns between neighbouring
settings, because the stream flags that start the walk come from the
sections above the slices, across the spine. The worst path after synthesis
ran from the list head in the loader to the hold counters, 27 cells deep::

   Startpoint u_line_timing.line_count[36]$_DFFE_PN0P_/CLK
   Endpoint u_line_timing.hold[13]$_DFFE_PN0P_/D, slack -2.0114   (ideal clocks, before repair)

The walk is now judged for all four entries at once, and only its last
choice waits for the stream flags:

* Each entry keeps, for each stream, two registered bits: its number lies
  below, or equals, the number that the stream's next line will have. When
  a line start steps that number on by one, below takes in equal and equal
  is compared afresh with the number after it, which is an equality test of
  two registers. A frame start sets the number to 1, and an entry that the
  loader opens is compared in full with the number it will meet, from the
  loader's registers (``new_line``, ``new_entry``, ``new_number``).
* The first marked line and the first line that stops the walk are found by
  priority over the four entries, for a frame start and for another line
  start side by side, and the stream flags pick one at the end, with the
  chosen line's base and words present.
* The loader's count of words present is a register. It equals the old sum
  of the words and the two delayed write strobes, one clock ahead.
* The pixel gate, open once the streams have been idle for 32 clocks, is a
  register of its own instead of a compare of the idle counter.

The stream number is kept as the number of the next line (``wanted``),
saturating at 4095, with the row parity beside it. A slice that finds no
line now gets base 0 instead of the base of entry 0, which it ignores. What
the ports see is unchanged.

Checks
------

The testbench passes on the new RTL
(``signoff run signoff/dmu_top.toml --only lock,design,bench -j 4 --out
build/signoff/topbe_bench``: bench 15 of 15, ``code_clocks`` 135,
``coef_clocks`` 270). A bounded model check compared the loader and the line
timing of commit fd26dbe with the new ones, side by side on the same inputs,
with every output equal after reset (the base only where a line is chosen).
Both copies had the idle count cut to 2 and the line to 4 words, so that
lines start, complete, are abandoned and are freed within the depth. It
passed 12 clocks deep; a copy with the frame start's choice dropped failed at
clock 7. The model and its settings were kept in the build folder, not in the
project.

Results
-------

Placed with the slice's early abstract unless the last column says
otherwise, setup at the slow corner with ideal clocks.

================================== ========= ======== ============== ===========================
run                                density   top WNS  line timing    worst end of line timing
================================== ========= ======== ============== ===========================
before (fd26dbe)                   0.75      +0.101   about +0.1     ``slice_avail``
after                              0.75      +0.955   +1.465         ``hold[22]``
after                              0.65      +0.977   +1.069         ``hold[61]``
after                              0.85      +0.258   +0.258         ``status[9]``
after, routed slice's views        0.75      +0.313   +0.822         ``status[9]``
================================== ========= ======== ============== ===========================

At a density of 0.85 the worst end is the skew flag, whose register the
placer pulls toward the register block at the west end; that path is wire,
not logic. The top has 10,114 cells after synthesis (3,335 registers),
against 9,507 (3,263 registers) before, and the synthesis estimate still
closes to within a few picoseconds because it trades spare time for area.
