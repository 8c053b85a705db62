Demura engine specification
===========================

The demura engine sits between the frame buffer and the source-driver latches
of a 1080 x 2400 RGBG OLED panel refreshed at up to 144 Hz. It takes four
quarter-width pixel streams, renders every emitter from three neighbouring
pixels of its colour, adds a per-emitter offset interpolated between four
gray-level anchors, and sends 12-bit codes to the latches. The kit is IHP
SG13G2, the core clock ``clk`` runs at 137 MHz (7.30 ns), and the APB clock
``pclk`` at 50 MHz, asynchronous to it.

The engine is one slice partition, ``dmu_slice``, hardened once and placed
four times (``u_slice0`` in the west to ``u_slice3`` in the east), under the
top level ``dmu_top``, which holds the shared logic. Ports and registers are
listed in the interface description (``doc/interface.rst``). The floorplan and
its sizes are derived in the floorplan description (``doc/floorplan.rst``).

Panel geometry
--------------

Each slice serves one quarter of the panel width: 270 pixels, 540 emitters.
A pixel x of a line holds two emitters, 2x and 2x+1. Four emitters 4c to 4c+3
form column group c, so a slice has 135 groups (c = 0 to 134), and group c
belongs to pixels 2c and 2c+1.

Every emitter is rendered from three pixels of its own colour. Group c takes
its taps from the window of pixels 2c-1, 2c, 2c+1 and 2c+2 of its slice's
line, window positions 0 to 3. Pixel -1 is the left halo, which is pixel 269
of the stream to the west, and pixel 270 is the right halo, pixel 0 of the
stream to the east. At the panel edges the top supplies the edge pixel itself:
slice 0's left halo is its own pixel 0, and slice 3's right halo is its own
pixel 269.

Rendering
---------

The shared-emitter map gives, for each row parity and each lane l (emitter 4c+l
of the group), three fields:

============ ===== =====================================================
field        bits  meaning
============ ===== =====================================================
slot         2     which of the group's four coefficients the lane takes
colour       2     0 red, 1 green, 2 and 3 blue
base         1     window position of the first tap (0 or 1)
============ ===== =====================================================

Lane l of group c takes the three 10-bit samples a, m, n of its colour from
window positions base, base+1 and base+2. With the colour's weights w0, w1 and
w2 (unsigned 8-bit), the rendered level is

.. math::

   S = w_0 a + w_1 m + w_2 n, \qquad v = \min(4095, \lfloor (S + 32) / 64 \rfloor)

so that weights that sum to 256 map a flat 10-bit input onto the 12-bit code
scale (1023 gives 4092). The row parity is that of the line's number within
its frame (line 0 is even).

The reset map is the standard RGBG layout. On even rows the lanes are red,
green, blue and green with bases 0, 0, 1, 1; on odd rows blue, green, red and
green with the same bases. Slots follow the lane number.

Correction
----------

A coefficient is four signed 8-bit offsets o0 to o3 (bits 8j+7 to 8j for
offset j), one at each gray-level anchor A0 to A3 of the emitter's colour
(12-bit, unsigned). The segments between anchors have stored reciprocals R0 to
R2 (16-bit, unsigned), which software sets to about 65536 / (A(s+1) - A(s)).
No divider is built. The offset at level v is found as follows.

1. If v >= A3, the offset is o3.
2. Otherwise the segment s is 2 if v >= A2, else 1 if v >= A1, else 0.
3. t = v - A(s) if v >= A(s), else 0 (only segment 0 can have v < A0).
4. f = min(4095, floor(t * R(s) / 16)), the position within the segment in
   units of 1/4096.
5. d = o(s+1) - o(s), and the offset is o(s) + floor((d * f + 2048) / 4096),
   with floor towards minus infinity.

The code is then clamp(v + offset, 0, 4095). The exception is a black emitter
(v = 0), which is sent as code 0 whatever its coefficient, so that an emitter
that the frame leaves dark stays dark. Anchors out of order are not rejected:
the steps above still define the result. A coefficient that is missing (see
Coefficient storage) counts as four zero offsets, so the code is v.

Release 1.0 applied the clamp at v = 0 as well, so a positive offset lifted a
black emitter (v = 0 with o0 = +5 gave code 5).

Coefficient stream
------------------

Coefficients arrive from the decompressor on a 256-bit valid/ready bus. A beat
is accepted in a cycle in which ``coef_valid`` and ``coef_ready`` are both
high. It carries one 64-bit word for each slice (bits 64k+63 to 64k for slice
k), and a word holds two coefficients, the low half first. A line of
coefficients is 270 beats. Its words 2c and 2c+1 hold group c: slots 0 and 1
in word 2c, slots 2 and 3 in word 2c+1. ``coef_frame_start`` marks the first
beat of line 0 of a frame.

After a reset of the ``clk`` domain, and after software requests a
resynchronization (``CTRL.RESYNC``), beats are accepted and dropped until a
marked beat arrives. From a marked beat on, the stream is counted in lines of
270 beats, numbered from 0 within the frame, and the next mark is expected on
the first beat of line ``FRAME_LINES``. A marked beat anywhere else sets
``STATUS.COEF_ALIGN``, abandons the line being loaded and starts line 0 of a
new frame. An unmarked beat where a mark was expected also sets
``STATUS.COEF_ALIGN``, and counting goes on past ``FRAME_LINES``. A
resynchronization request abandons the line being loaded as well.

The engine cannot tell which frame a mark belongs to. After a reset or a
resynchronization, the decompressor must therefore start at the mark of the
first pixel frame that the engine will accept (see Pixel acceptance), or of an
earlier one.

Coefficient storage
-------------------

Each slice stores its words in four banks, each a 256 x 64 single-port SRAM
(RM_IHPSG13_1P_256x64_c2_bm_bist). The banks form a ring of 1024 words: ring
address g lies in bank g mod 4 at row (g / 4) mod 256, and the ring holds
3.79 lines. Each line of the stream takes consecutive ring addresses,
starting where the previous line ended, so the first line after reset starts at
0 and, while no line is abandoned, line n at 270n mod 1024. A line abandoned
after w words keeps those w words until it is freed, and the next line starts
after them. Every line starts at an even address, because 270 is even and the
top abandons a line only after an even number of words or pads it to one, so
the two words of a group always lie in one bank pair, {0,1} or {2,3}, and the
pairs alternate from group to group.

The top keeps a list of the lines in the ring (at most four): each has its
slot, its number within its frame, whether it carried the mark, and whether it
is complete, still loading or abandoned. A beat is accepted only when its
word cannot overwrite a word of a line that is not yet freed; otherwise
``coef_ready`` is low. Every slice writes exactly one word for each accepted
beat. Writes never back-pressure the bus.

Line matching
-------------

Each stream counts its own pixel lines from its frame start (P = 0, 1, ...).
When stream k's line P starts, the top chooses the coefficient line for slice
k by walking the list from the oldest line that slice k has not yet passed:

* an abandoned line is passed;
* after a pixel frame start, until a marked line is found, unmarked lines are
  passed (they belong to an earlier frame); a marked line ends this search and
  is then treated as line 0 of the current frame;
* a line numbered below P is passed (the coefficients came late);
* a line numbered P is chosen;
* a line numbered above P, or a marked line once the search has ended, stops
  the walk with no line chosen (it belongs to a later line or frame).

A slice with no line chosen renders the whole line with zero offsets and sets
its ``STATUS.UNDERRUN`` bit. A chosen line that is still loading is used as
far as it has arrived: a word counts as present four clocks after its beat
has been sent to the slices, and a group whose word is not present when the
group's read is issued takes zero offsets for the two coefficients in that
word and sets ``STATUS.UNDERRUN``. The late beats are still accepted and
written, so that the stream stays aligned.

A slice reports the end of each line on ``stat_line_done`` once it will issue
no more reads for it, whether the line ended normally (after group 0's read),
was cut short or was dropped: exactly one report for each line start, in
order. A line is freed, and its words made available to the
loader, when every slice has passed it or reported the end of its use of it.
So slices need not run in lockstep, and a line that one slice still reads is
never overwritten.

Read pipeline
-------------

Every coefficient read takes exactly four clocks from the bank address
register to the lane operand register, for every bank and placement:

===== ================================ ======================================
cycle from                             to
===== ================================ ======================================
1     bank address register (centre)   SRAM address, data and control pins
2     SRAM clock                       read-capture register beside the bank
3     read-capture register            crossbar input register (centre), with
                                       the bank pair selected
4     crossbar input register          lane operand register, slot selected
===== ================================ ======================================

A group's read takes both banks of its pair in one cycle. Writes wait in a
two-entry queue for each bank and are written in a cycle in which the bank is
not read. Group 134 and group 0 read the same bank pair in two consecutive
reads, and no other pair is read twice running, so a write waits at most two
cycles. The pixel samples are delayed to meet the coefficient at the lane.

Halo and output order
---------------------

A slice issues group c (1 to 133) once the beat holding pixel 2c+2 has
arrived, group 134 once its last beat and the right halo are present, and
group 0 after group 134 once the left halo is present. It holds pixels 0 to 2
of the line until then. The top extracts the halos from the streams and sends
the left halo on a path exactly one register longer than the slice's own pixel
path, so with aligned streams group 0 follows group 134 in the next clock. A
halo that arrives before the slice can use it is held until its group is
issued.

The slice pairs each halo with a line by the clock in which it arrives at the
slice's ports, so that no pairing outlasts a line:

* A right halo that arrives 1 to 32 clocks after the latest line start, or in
  the clock after that line's 135th beat, belongs to that line unless the line
  already has one. This holds in the clock of the next line start as well.
  Slice 3 receives its own pixel 269 in the clock after the 135th beat.
* Any other right halo is held for the next line start. That line takes the
  held halo if it arrived at most 32 clocks before, and otherwise a right halo
  that arrives in the clock of the line start. A newer right halo replaces a
  held one, and a held one that the line start does not take is dropped.
* A left halo belongs to the open line, and is dropped if no line is open or
  that line is cut. A left halo that arrives in the clock of a line start
  belongs to the line before. In the clock that a line start waits for group
  0, the line before takes the left halo if it has none, and the new line
  takes it otherwise. Slice 0 receives its own pixel 0 in the clock after its
  line start.

While the four streams carry the same line starts, and those of neighbouring
streams lie within 31 clocks of each other, every line that a slice completes
therefore takes its own halos, whatever happened to the lines before it.

Every line gives exactly 135 strobes on ``code_strobe``, in the order 1, 2,
..., 134, 0. The latch array under each slice counts strobes into its column
groups and must have its counter cleared by ``rst_n``.

A line start that arrives before the open line has issued group 0 cuts that
line short. With aligned streams and no blanking between lines, the left halo
arrives in the clock after group 134, so a line start in that clock waits one
clock for it before it cuts the line. The slice then

1. drops the beats of the line that started early,
2. sends the cut line's missing groups as zero codes, one group a clock, in
   the normal order,
3. sends 135 zero codes for the dropped line, and
4. resumes with the next line start.

A further line start while zero codes are still owed drops that line too and
adds 135 to the owed count. Beats after the 135th of a line are dropped. All
of these set the slice's ``STATUS.ALIGN`` bit. A stream whose line start comes
more than 16 clocks after the first of the four for the same line sets
``STATUS.SKEW`` and that slice's ``STATUS.ALIGN``. A frame start is a line start
as well.

Note that a cut line in one stream also costs the slice to its east its left
halo, so that slice sends group 0 as a zero code and drops its next line.

Configuration
-------------

The configuration (weights, anchors, reciprocals and the emitter map) is
written over APB into staging registers in the top. Writing 1 to
``CTRL.COMMIT`` copies the staging set into every slice's shadow copy over the
``cfg_`` bus, a register stage per slice. Once every slice holds the whole
set, the commit is ready. The next frame start moves the shadow copies into the
working set in every slice: the first stream's frame start of a frame decides,
and the top marks that frame's start in all four streams with ``pix_commit``.
While the frame starts of the four streams are being passed to the slices, no
transfer is sent on the ``cfg_`` bus: the window lasts 20 clocks from the
first stream's frame start at the top's inputs, which covers the permitted
skew of 16 clocks and the path to the slices. So every slice renders every
frame with exactly the same working set, and a set written before the first
frame takes effect at the first frame. ``CTRL.COMMIT`` reads 1 from the
request until the frame start that applies it. A read or write of a
configuration register during a transfer waits (``apb_ready`` low) until the
transfer has ended. In each slice the map, the weights and the anchors with
their reciprocals switch to the new set when the first group of the new frame
reaches the stage that uses them, so groups of the last line of the old frame
that are still in flight finish with the old set.

Pixel acceptance
----------------

After ``rst_n`` is released, the top drops every pixel beat until all four
streams have been idle (``pix_valid`` low) at the same time for 32 clocks,
which is longer than the permitted skew of 16. Each stream is then accepted
from its next frame start. So all four slices start on the same frame.

Resets
------

``rst_n`` resets the ``clk`` domain: the slices, the staging registers, the
ring, the line list and the status flags. While it is asserted
``coef_ready`` is low, pixel beats are dropped and ``code_strobe`` is low. An
APB access while the ``clk`` domain is in reset completes with
``apb_slverr`` high and has no effect.

``presetn`` resets the APB bridge alone. It changes nothing in the ``clk``
domain: pixels, coefficients and codes carry on, and the registers keep their
values. An access that ``presetn`` interrupts either completes as issued or has
no effect, because the bridge holds the request's address, data and direction
in flip-flops without reset until the ``clk`` side has seen the request fall.

Both resets are asserted asynchronously and released through a two-stage
synchronizer in their own domain. With ``test_mode`` high the synchronizers
are bypassed, so that scan can control the resets.

Throughput
----------

Each slice processes two pixels, one column group, a clock. With aligned
streams a line takes 135 clocks from the first to the last code strobe, both
counted, of the 387 clocks of a line at 144 Hz, and a line of coefficients is
accepted in 270 clocks while the ring has room. The testbench's workload run
measures both (``FIGURE code_clocks`` and ``FIGURE coef_clocks``).

Lane count
----------

``LANES`` of ``dmu_slice`` sets the emitter lanes of a slice at half a pixel a
lane a clock. The ports carry two pixels and four codes a slice a clock, so
only ``LANES = 4`` meets the throughput of a line in 135 clocks with the
stated interface: two lanes would take 270 clocks a line, and six lanes would
need three pixels a clock, which the streams do not deliver. Neither was
built, because the port widths of requirement 2 fix the lane count. ``LANES =
4`` is used.

The trial synthesis gave 25,087 cells for the slice (3,925 registers) and
9,583 for the top outside the slices (``slice_synth_3`` and the top's first
synthesis in the run records), against 15,500 and 9,000 planned. The slice's
planned size is therefore corrected to 25,000 cells, within the limit of
31,000. Most of the difference lies in the configuration, which a slice holds
three times (shadow copy, working set, and the set of each pipeline stage) so
that a commit is exact at every frame start, about 1,240 registers, and in the
load-enable multiplexers of registers that hold their value, since the kit has
no flip-flop with an enable.

Test and clocking
-----------------

Every flip-flop is scan-replaced. The chains follow the clock domains: four in
each slice, three for ``clk`` and one for ``pclk`` in the top, shifted at
25 MHz in mode ``shift`` with ``test_mode`` and ``scan_en`` held at 1. No
chain ends on a synchronizer's first stage. Idle lanes and the read-capture
registers are clock-gated through ``dmu_clock_gate``, whose test enable is
``scan_en``. The SRAMs' BIST inputs are tied inactive (``A_BIST_EN`` and every
other ``A_BIST_`` input 0), their bit masks ``A_BM`` to all ones (active
high), and ``A_DLY`` to 1. Memory test is not part of this block.

Clock gating
------------

Release 2.0 gates every register group that holds its value for whole cycles,
so that a held register no longer takes a clock edge and no longer needs a
load-enable multiplexer. The function, the register map and the ports are
release 1.1's.

Every gate is an instance of ``dmu_clock_gate``, the kit's latch-based gate
with a test enable. Its enable is latched while the clock is low, and
``scan_en`` opens it in mode ``shift``, so that every register shifts at
25 MHz whatever its enable. A gate's clock pin is a sink of its level's
clock tree, like a register's, and the tree builder builds a subtree below
each gate's output. A gated group's insertion delay is therefore the tree up
to its gate, the gate, and its own subtree.

A group's enable is high in every cycle in which any register of the group
can take a new value, and low otherwise. Where registers of one group load
under narrower conditions, they keep their own multiplexer on that condition
only. An enable is a decode of registers of the same clock (never of a port
or of the other clock), so that its setup and hold at the gate are timed in
both modes and at both corners like any other path, and no exception covers
them.

The asynchronous resets clear gated registers without a clock edge, and every
register that feeds an enable has a reset, so that no enable and no gated
clock is unknown after ``rst_n`` or ``presetn`` rises. Registers without a
reset are data registers whose value is not read before a load.

Slice groups
~~~~~~~~~~~~

Top groups
~~~~~~~~~~

Mode changes and resets
~~~~~~~~~~~~~~~~~~~~~~~

RTL freeze
----------

The RTL is frozen at the commit that bounds the skew flag's windows by line
number (the last change, made for a failing testbench run). Later changes
need a reason from a report, a review or a failing test. At freeze the routed
slice holds 517,314 um2 of cells, so the outline that gives 52% utilization by
the floorplan description's definition is 175 rows, 2,200.32 x 661.50 um
(1.456 mm2), and the top that followed from it was 8,871.36 x 812.70 um
(7.210 mm2). The die-area goals keep those areas: at most 1,456,000 um2 for
the slice and 7,450,000 um2 for the top. The slice has since been reshaped at
the same area to 155 rows by 5,177 sites, 2,484.96 x 585.90 um (4.2:1), and
the top that follows from it is 10,009.92 x 706.86 um (7.076 mm2); the routed
slice holds 520,522 um2 of cells, 52.2% of its free area (Slice floorplan,
Outline).

