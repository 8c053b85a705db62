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

The bus is registered at the top's pins, so that no pin reaches more than one
register. A beat passes through the registers below on its way to the ring.
It waits in the skid entry only when the loader's input register holds the
beat before it.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - registers
     - load
     - from
   * - pin registers ``pin_valid``, ``pin_mark`` and ``pin_data``
     - at every edge (``pin_data`` only while ``coef_ready`` is high, which
       is the only time it can carry a beat)
     - ``coef_valid``, ``coef_frame_start`` and ``coef_data``
   * - ``pin_ready``
     - at every edge
     - ``coef_ready``, so that ``pin_valid && pin_ready`` marks an accepted beat
   * - skid entry ``skid_valid``, ``skid_mark`` and ``skid_data``
     - when a beat in the pin registers cannot go on to the input register
     - the pin registers
   * - loader input register ``input_valid``, ``input_mark`` and ``input_data``
     - when it is empty or its beat goes on, and a beat is in the skid entry
       or the pin registers
     - the skid entry if it holds a beat, else the pin registers

A beat is in the pin registers in the clock after the edge that accepted it,
in the input register one clock later, and is judged and written there, so
it reaches the ring two clocks after it was accepted. The pin registers add
one of those clocks. The skid entry's beat is older than the pin registers'
and goes on first, so beats keep their order.

``coef_ready`` is computed a clock ahead. It falls for every clock in which
the input register will hold its beat (a beat that waits for a list entry,
see Coefficient storage). The beat accepted at the edge before such a clock
is then in the pin registers and goes into the skid entry, which is always
empty at that time. No beat is accepted while the input register holds.
``coef_ready`` is high again in the first clock in which the input register
takes a beat, the skid entry's. ``coef_ready`` also falls when the ring lacks room for every
beat in flight and one more. The beats in flight are those in the input
register, the skid entry and the pin registers, and a beat at the pins in
every clock in which ``coef_ready`` is high, since ``coef_valid`` is not read
before its register. The word that a new line would skip is counted as well
whenever the next write address is odd, whether or not the next beat starts a
line, because that beat may be a mark. The ring can therefore stop one word
short of full. With 1,023 words held at an odd address and no beat in flight,
``coef_ready`` stays low until a line is freed, while beats that keep
streaming fill the ring to 1,024 words. The prediction of a
hold leaves out a line freed in the same clock, so it errs only towards
holding ``coef_ready`` low.

After a reset of the ``clk`` domain, and after software requests a
resynchronization (``CTRL.RESYNC``), beats are accepted and dropped until a
marked beat arrives. From a marked beat on, the stream is counted in lines of
270 beats, numbered from 0 within the frame, and the next mark is expected on
the first beat of line ``FRAME_LINES``. A marked beat anywhere else sets
``STATUS.COEF_ALIGN``, abandons the line being loaded and starts line 0 of a
new frame. An unmarked beat where a mark was expected also sets
``STATUS.COEF_ALIGN``, and counting goes on past ``FRAME_LINES``. A
resynchronization request abandons the line being loaded as well. It acts on
the beat in the input register from the clock in which it reaches the
loader. A beat that is still in the pin registers or the skid entry then
reaches the input register after the request, so it is dropped unless it is
marked, as a beat at the pins is.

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
after them. Every line starts at an even address, because 270 is even and a
line that follows one abandoned after an odd number of words skips one word.
That word belongs to the new line, which counts it in ``RING`` and frees it
with its own words. So the two words of a group always lie in one bank pair,
{0,1} or {2,3}, and the pairs alternate from group to group.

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

For the walk of a pixel line start to find its coefficient line, the line's
first beat must be accepted at least one clock before the edge at which the
top takes that line start at its pins (at edge n - 1 or earlier for a line
start taken at edge n). A beat that waits for a list entry is later by the
clocks that it waits. A line that arrives after that is passed by the next
line start, as any late line is.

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
A line that is still loading at that point is freed, and leaves ``RING``,
only when its last word arrives or it is abandoned. So slices need not run in
lockstep, and a line that one slice still reads is never overwritten.

Read pipeline
-------------

Every coefficient read takes exactly four clocks from the bank address
register to the lane operand register, for every bank and placement:

===== ================================ ==========================================
cycle from                             to
===== ================================ ==========================================
1     bank address register (centre)   SRAM address, data and control pins
2     SRAM clock                       read-capture register beside the bank
3     read-capture register            lane word register at the lane's fence,
                                       with the bank pair and the slot selected
4     lane word register               lane operand register, with the segment
                                       selected and the step subtracted
===== ================================ ==========================================

In cycle 3 each lane takes the 32-bit coefficient of its own slot from the
bank pair that was read and loads it into a word register of its own. The
slot comes from the rendering lane's level register, which holds the group's
level in the same clock as the read-capture registers hold its words. A slot
whose bank was not read gives a zero word. Cycle 4 is left to the lane's own
work: it picks the offsets at both ends of the level's segment from the word
and subtracts them into the step.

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
of the line until then. The top extracts the halos from the streams. It sends
the right halos and slice 0's left halo on a path exactly one register longer
than the slice's own pixel path, and the left halos of slices 1 to 3 on a path
as long as it, so with aligned streams group 0 follows group 134 in the next
clock. A halo that arrives before the slice can use it is held until its
group is issued.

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

The top numbers the lines of each stream within its frame, the frame start
being line 0, and sends a slice the halos of its own lines only. A halo
belongs to the line of the same number in the neighbouring stream, never to
the line after it:

* Pixel 269 of stream k - 1 goes to slice k (1 to 3) after the 135th beat of
  a line only if the latest line start that the top has passed to slice k
  before that clock has the same number. It arrives in the clock of a line
  start passed in that clock, which the slice pairs with the line before, so
  the halo of a line that slice k has dropped or cut is dropped.
* Pixel 0 of stream k + 1 goes to slice k (0 to 2) at that stream's line start
  if slice k's latest line start, one in that clock included, has the same
  number. Otherwise the top keeps it and sends it with slice k's line start of
  that number, so that it arrives in the clock after that line start, if that
  start comes within 32 clocks and before the next line start of stream k + 1;
  else it is dropped.
* Numbers are compared modulo 64. Two neighbouring streams are in different
  frames, and no halo passes between them, while one of them has had a frame
  start that the other has not had yet, for at most 32 clocks.

While the four streams carry the same line starts, and those of neighbouring
streams lie within 31 clocks of each other, every line that a slice completes
therefore takes its own halos, whatever happened to the lines before it.

Every line gives exactly 135 strobes on ``code_strobe``, in the order 1, 2,
..., 134, 0, except a line dropped beyond the limit on owed zero codes below,
which gives none. The latch array under each slice counts strobes into its
column groups and must have its counter cleared by ``rst_n``.

A line start that arrives before the open line has issued group 0 cuts that
line short. A line start that meets group 134 of the open line, or comes after
it, waits one clock for group 0 before it cuts the line, so aligned lines can
follow each other without blanking. The slice then

1. drops the beats of the line that started early,
2. sends the cut line's missing groups as zero codes, one group a clock, in
   the normal order,
3. sends 135 zero codes for the dropped line, and
4. resumes with the next line start.

A further line start while zero codes are still owed drops that line too and
adds 135 to the owed count. At most 255 lines of zero codes wait behind the one
being sent, and a line start beyond that is dropped without zero codes of its
own. For example, one full line followed by 260 one-beat lines back to back on
every stream gives 34,830 strobes (258 lines) for 261 line starts. Strobes are
lost only in whole lines of 135, so the latch array's count stays aligned.
Beats after the 135th of a line that the slice takes are dropped. All of these
set the slice's ``STATUS.ALIGN`` bit, and the extra beats of a dropped line set
it only through the drop itself. A stream whose line start comes more than 16
clocks after the first of the four for the same line, which the top tells by
the line's number within its frame modulo four, sets ``STATUS.SKEW`` and that
slice's ``STATUS.ALIGN``. A frame start is a line start as well.

Note that while the streams keep the same line counts, a cut line in one
stream also costs the slice to its east its left halo, so that slice sends
group 0 as a zero code and drops its next line. What a stream that leaves out
or adds a line start costs is in the interface description, Where requests
meet.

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
skew of 16 clocks and the path to the slices. A slice whose frame start
reaches the top 20 clocks or more after the first stream's does not take the
commit. It keeps its old working set in every later frame until the next
commit, while ``CTRL.COMMIT`` reads 0, so you must commit again when
``STATUS.SKEW`` is set after a commit. Within the permitted skew every slice
renders every frame with exactly the same working set, and a set written
before the first frame takes effect at the first frame. ``CTRL.COMMIT`` reads
1 from the request until the frame start that applies it. A read or write of a
configuration register during a transfer waits (``apb_ready`` low) until the
transfer has ended. In each slice the map, the weights and the anchors with
their reciprocals switch to the new set when the first group of the new frame
reaches the stage that uses them, so groups of the last line of the old frame
that are still in flight finish with the old set.

The register table of the interface description is the whole map. An access
to any other word of the 4 KB APB window ends with ``apb_slverr`` high, reads
0 and changes no register. The bridge decodes the address that it holds for
the access in its own ``pclk`` domain, passes the access to the ``clk`` domain
as it passes any other, and raises ``apb_slverr`` with ``apb_ready``, so the
access ends in the same cycle as a listed one would. ``ID`` reads 0x444D5503
in release 2.1, which added the error. Release 2.0 ended such an access
without an error and read 0x444D5502 from ``ID``.

Pixel acceptance
----------------

After ``rst_n`` is released, the top drops every pixel beat until all four
streams have been idle (``pix_valid`` low) at the same time for 32 clocks,
which is longer than the permitted skew of 16. Each stream is then accepted
from its next frame start. So all four slices start on the same frame.

Resets
------

``rst_n`` resets the ``clk`` domain: the slices, the staging registers, the
ring, the line list and the status flags. Its assertion reaches each section
within two core periods of the pin, so from two clocks after ``rst_n`` is
asserted, at the latest, until it is released, ``coef_ready`` is low, pixel
beats are dropped and ``code_strobe`` is low. It clears the valid flags of
the coefficient pin registers, the skid entry and the input register, so beats
in flight are dropped, as a beat at the pins is. An APB access that finds the
``clk`` domain in reset, or out of reset but not yet seen ready by the bridge,
waits for it, even if ``rst_n`` is asserted again while it waits, and ends
with ``apb_slverr`` high and no effect if the domain is not ready within that
wait. Any other access that ``rst_n`` meets ends with ``apb_slverr`` high and
no effect as well, unless the reset comes within the access's last two
``pclk`` cycles, too late to change its answer (interface description, Where
requests meet). ``rst_n`` also clears
the APB bridge's view of the ``clk`` side's ready state at once, and one flop
on ``pclk`` resamples that view, so the bridge sees the reset at its next
``pclk`` edge even after a pulse shorter than a clock.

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
them. The one other term is the level's own reset input, described below.

The asynchronous resets clear gated registers without a clock edge, and every
register that feeds an enable has a reset, so that no enable and no gated
clock is unknown after ``rst_n`` or ``presetn`` rises. Registers without a
reset are data registers whose value is not read before a load. The gates
whose registers have a reset also stay open while ``rst_n`` is low (the term
``|| !rst_n``). In silicon the reset clears them without a clock, but a
simulation that starts with ``rst_n`` already low sees no reset edge and
clears a flop only on its clock, so without the term such a register would
hold its start value. The release of that reset comes from a register of
``clk`` at the top and is timed at the slice's port like the rest of the
enable. Its assertion reaches the gate without a clock, but it only opens a
gate whose registers it clears at the same time.

The gated registers of a level are clocked within 0.3 ns of the mean of its
ungated registers, the bound that sign-off puts on port registers. In the
slice, the tree builder balances each gate's branch against the rest of the
tree. At the top, each gate is copied at every tap of the clock trunk whose
registers it drives, so that no gated branch runs along the spine, and the
taps' trees are built a second time once the trees behind the gates stand, so
that each gate is clocked earlier by the time behind it. The project's clock
report (``make gated-clocks``) gives each gated group's insertion delay and
skew at both corners and fails on a group further than 0.3 ns from its clock's
ungated registers.

Slice groups
~~~~~~~~~~~~

Besides the lanes and the read-capture registers, the slice has 41 clock
gates in the 13 groups below. They hold 2,412 of the 2,781 flip-flops of its
other units (``u_slice_regs``, ``u_pixel_in``, ``u_bank_ctrl``, ``u_gather``
and ``u_code_out``). The configuration sets are clocked only when a word is
written or a commit is applied, the pixel input and the issue register only
while a line streams, and the write queues only when a word moves. In the
testbench's workload run, the gates of the pixel input, the head entries, the
lane words and the codes are open in about 28% of the clocks, the ``row`` gate
in 65%, and the configuration gates in one clock for each write or commit.
The counts below are those of synthesis, which drops bit 0 of the ring base
because it is never read.

.. list-table::
   :header-rows: 1
   :widths: 10 6 30 12 30 22

   * - group
     - gates
     - unit and registers
     - flops
     - enable
     - low
   * - ``word``
     - 17
     - ``u_slice_regs``: the shadow copy, one gate for each configuration word k (0 to 16)
     - 400 (16 to 32 a word)
     - a write to word k, or reset: ``(write_q && index_q == k) || !rst_n``
     - except in the clock after a ``cfg_`` transfer to word k
   * - ``working``
     - 4
     - ``u_slice_regs``: the working set, ``working_map_q``, ``working_weights_q``, ``working_anchors_q`` and ``working_recips_q``
     - 40, 72, 144, 144
     - a committing frame start, or reset: ``commit || !rst_n``, where ``commit`` is ``beat_q && frame_start_q && commit_q``
     - except in the clock of the frame start that carries ``pix_commit``
   * - ``stage``
     - 4
     - ``u_slice_regs``: the stage sets, ``map_q``, ``weights_q``, ``anchors_q`` and ``recips_q``
     - 40, 72, 144, 144
     - the commit, delayed to the stage, or reset: ``commit_delay_q[1]``, ``[2]``, ``[4]`` and ``[4]``, each ``|| !rst_n``
     - except in one clock a commit, 2, 3 and 5 clocks after it
   * - ``line``
     - 1
     - ``u_pixel_in``: ``line_base_q``, ``line_odd_q``, ``pending_base_q``, ``pending_odd_q``
     - 20
     - a line start, or a line that waits for group 0: ``start || pending_q``
     - except at a line start and in the clock after one that waits
   * - ``window``
     - 1
     - ``u_pixel_in``: ``window0_q`` to ``window2_q``
     - 90
     - a pixel beat: ``beat_q``
     - between lines
   * - ``held``
     - 1
     - ``u_pixel_in``: ``held0_q`` to ``held2_q``
     - 90
     - the first beat of the receiving line: ``beat_in_line && beats_q == 1``
     - except once a line
   * - ``halo``
     - 1
     - ``u_pixel_in``: ``left_q``, ``right_q``, ``right_early_q``
     - 90
     - a halo or a line start: ``start || halo_left_q || halo_right_q``
     - except in the clocks of the halos and the line start
   * - ``issue``
     - 1
     - ``u_pixel_in``: ``issue_group``, ``issue_base``, ``issue_odd``, ``issue_window``
     - 138
     - an open line or zero codes owed: ``open_q || zero_active_q``
     - between group 0 of a line and the next line start
   * - ``first``
     - 4
     - ``u_bank_ctrl``: the head entry of bank b's write queue, ``first_row_q`` and ``first_data_q``
     - 4 x 72
     - a write of bank b, or a word for its empty queue: ``write_en_q || (push && count_q == 0)``
     - except when bank b's queue takes a word into its head or writes one
   * - ``second``
     - 4
     - ``u_bank_ctrl``: the second entry of bank b's queue, ``second_row_q`` and ``second_data_q``
     - 4 x 72
     - a word that waits behind another: ``to_second``
     - except when a word joins one already waiting in bank b's queue
   * - ``row``
     - 1
     - ``u_bank_ctrl``: ``row_q`` of the four banks
     - 32
     - a group read or a write waiting: ``real_group || queued != 0``
     - while no group is read and every queue is empty
   * - ``crossbar``
     - 1
     - ``u_gather``: the lane word registers, ``g_word[l].word_q`` for lanes 0 to 3
     - 128 (32 a lane)
     - a fresh word or the clock after one: ``bank_fresh != 0 || words_loaded_q``
     - except in the clock of a read's words and the one after
   * - ``code``
     - 1
     - ``u_code_out``: ``code_data``
     - 48
     - a strobe or the clock after one, or reset: ``valid_q[5] || code_strobe || !rst_n``
     - between lines

Every enable is a decode of at most a few gates on registers with a reset.
Where the enable is exactly a register's load condition (the shadow words, the
working and stage sets, ``held``, ``first`` and ``second``), the register has
no hold multiplexer. The ``first`` entry keeps the multiplexer that chooses
between the bus and the second entry. The other groups are clocked in a wider
set of cycles than their registers load, so those registers keep their own
load condition: the window loads on ``shift``, the line registers on a line
accepted, held or resolved, the halo registers on their own take and spare
conditions, the issue register on ``real_issue``, and ``row_q`` on a read or
a write of its bank. The lane word and code registers load in every clock
that their gate is open, as the crossbar and code registers did in release
1.1. Because the lane words have no reset and must read zero before the first
read, ``words_loaded_q`` resets to 1, so the gate opens in the first clock
after reset.

The following registers stay clocked on every edge (377 flip-flops):

.. list-table::
   :header-rows: 1
   :widths: 50 10 40

   * - registers
     - flops
     - reason
   * - pin registers of ``u_pixel_in``, ``u_bank_ctrl`` and ``u_slice_regs`` (``pixels_q``, the halo data, ``base_q``, ``coef_data_q``, ``data_q`` and their valids)
     - 259
     - they load from ports in every clock, and an enable must not decode a port
   * - line matching and issue state of ``u_pixel_in`` (``open_q``, ``beats_q``, the beat count of every line start, the zero codes owed, the halo ages and flags, the issue flags)
     - 68
     - they feed the enables and change in most clocks of a line, and the halo ages count in every clock
   * - queue counts, bank grants, ``line_avail_q`` and status of ``u_bank_ctrl``
     - 31
     - they feed the enables, or are too few for a gate of their own
   * - ``commit_delay_q``, ``valid_q``, ``zero_q``, ``code_strobe`` and ``words_loaded_q``
     - 19
     - they feed the enables

The slice has no synchronizer and no reset pipeline of its own: ``rst_n``
arrives from the top's synchronizer, and ``test_mode`` is not read.

Top groups
~~~~~~~~~~

The top has 57 clock gates in the 16 groups below, all on ``clk``. They hold
3,058 of its 3,977 flip-flops. The pixel stages are clocked only behind a
beat, the coefficient words only while the loader is ready or behind a beat
in flight, the halos only in the clock that sends one, the
staging set and the frame length only after a write, the ``cfg_`` bus only
while a commit is transferred, and the line timing's counters and line choices
only at beats, line starts and line ends. A gate's clock pin is hung on a trunk
tap like a register's. The counts are those of synthesis, which keeps every
register of these groups.

.. list-table::
   :header-rows: 1
   :widths: 9 5 30 10 28 18

   * - group
     - gates
     - unit and registers
     - flops
     - enable
     - low
   * - ``pixel``
     - 12
     - ``u_pixel_dist``: ``data_2``, ``data_3`` and ``data_4`` of each section, one gate each
     - 720 (60 a gate)
     - a beat in the stage before: ``valid_1``, ``valid_2`` and ``valid_3`` of the section
     - between lines (252 of 387 clocks)
   * - ``halo``
     - 8
     - ``u_pixel_dist``: ``slice_halo_left_data[k]`` and ``slice_halo_right_data[k]``
     - 240 (30 a gate)
     - the left halo's valid one register ahead, ``left_valid[k]``, and for the right halo the line start of the stream that holds it, ``right_take[k]`` (``slice_line_start[k + 1]``; ``last_4`` for slice 3)
     - except in the clock that sends or takes the halo, once a line each
   * - ``beat``
     - 2
     - ``u_coef_load``: ``pin_data``, in two halves
     - 256 (128 a gate)
     - the loader is ready: ``ready_q``
     - while ``coef_ready`` is low
   * - ``skid``
     - 2
     - ``u_coef_load``: ``skid_data``, in two halves
     - 256 (128 a gate)
     - an accepted beat in the pin registers while the loader is not ready: ``pin_beat && !ready_q``, where ``pin_beat`` is ``pin_valid && pin_ready``
     - except in the first clock of ``coef_ready`` low, after an edge that accepted a beat
   * - ``input``
     - 2
     - ``u_coef_load``: ``input_data``, in two halves
     - 256 (128 a gate)
     - a beat in flight: ``pin_beat || skid_valid``
     - while no beat is in the pin registers or the skid entry
   * - ``write``
     - 2
     - ``u_coef_load``: ``west_addr`` and ``west_data``, ``east_addr`` and ``east_data``
     - 276 (138 a gate)
     - a beat waits in the input register: ``input_valid``
     - while no beat waits
   * - ``entry``
     - 1
     - ``u_coef_load``: ``base_q`` and ``number_q`` of the four list entries
     - 88
     - a beat that may open a line: ``line_opening``, which is ``input_valid && starts_line``
     - except at the first beat of a line of coefficients
   * - ``staging``
     - 17
     - ``u_regs``: ``weight_q``, ``anchor_q``, ``recip_01_q``, ``recip_2_q`` and ``map_q``, one gate for each configuration word i (0 to 16)
     - 400 (16 to 32 a word)
     - the clock after a write to word i, or reset: ``write_select[i] || !rst_n``
     - except in the clock after a write to word i
   * - ``transfer``
     - 1
     - ``u_regs``: ``cfg_addr`` and ``cfg_data``
     - 37
     - a word of a commit is sent: ``send``
     - except in the 17 clocks of a transfer
   * - ``relay``
     - 4
     - ``dmu_top``: ``cfg_addr[k]`` and ``cfg_data[k]`` of ``g_cfg[k]``
     - 148 (37 a gate)
     - a word in the stage before: ``valid_in``, which is the ``cfg_valid`` before it
     - except in the 17 clocks of a transfer
   * - ``length``
     - 1
     - ``u_regs``: ``mid_frame_lines`` and ``centre_frame_lines``
     - 24
     - the two clocks after a ``FRAME_LINES`` write, or reset: ``frame_lines_moved || frame_lines_mid || !rst_n``
     - except in the two clocks after a ``FRAME_LINES`` write
   * - ``number``
     - 1
     - ``u_line_timing``: ``wanted``, ``line_odd``, ``below``, ``equal`` and ``halo_number``
     - 108
     - a line or frame start flag of any stream, or a beat that may open a line, or reset: ``any_start || line_opening || !rst_n``
     - except at the four streams' line starts and the first beat of a line of coefficients
   * - ``use``
     - 1
     - ``u_line_timing``: ``hold``, ``open_lines``, ``current``, ``slice_found`` and ``slice_base``
     - 132
     - a line or frame start flag, or a line end from a slice, or reset: ``any_start || done_q != 0 || !rst_n``
     - except at the line starts and the slices' line ends
   * - ``count``
     - 1
     - ``u_line_timing``: ``beat_index``
     - 32
     - a beat of any stream, or reset: ``stream_valid != 0 || !rst_n``
     - between lines
   * - ``skew``
     - 1
     - ``u_line_timing``: ``skew_open``, ``skew_seen`` and ``skew_timer``
     - 40
     - a line or frame start flag, or an open skew window, or reset: ``any_start || skew_open != 0 || !rst_n``
     - from the last stream's line start of a line to the first stream's next one
   * - ``pairing``
     - 1
     - ``u_line_timing``: ``west_first``, ``east_first``, ``frame_age``, ``right_held`` and ``right_age``
     - 45
     - a line or frame start flag, or a frame start or right halo waiting for its neighbour, or reset: ``any_start || west_first != 0 || east_first != 0 || right_held != 0 || !rst_n``
     - except within 32 clocks of the streams' line starts

``any_start`` is ``(stream_line_start | stream_frame_start) != 0``, the stream
flags as they reach the centre, before the acceptance and the beat that the
registers act on. Every enable is a decode of at most a few gates on registers
with a reset. No enable decodes a ``pclk`` register or a data port. Three kinds of
register were added for the enables, each with a reset: ``valid_3`` in each
section (4), ``write_select`` in ``u_regs`` (17), and ``frame_lines_moved`` and
``frame_lines_mid`` (2).

The staging words are the one group whose enable is exactly their load
condition, so their hold multiplexers are gone. The ``transfer``, ``relay``,
``length``, pixel, halo and write registers had no hold multiplexer in release
1.1, because they loaded on every clock, and they still load on every clock
that their gate is open. The coefficient pin and skid registers have none
either. The skid gate also opens for a beat that goes straight on to the
input register, and the copy does no harm, because a beat is accepted only
for a clock in which the input register does not hold, so the skid entry is
always empty when a beat is in the pin registers. The frame length stages hold a value that only
changes after a write. The others now hold their value between beats, halos
or words, which the slice never reads,
because it takes pixels only with ``pix_valid``, halos only with their valid,
coefficient words only with ``coef_valid`` and configuration words only with
``cfg_valid``. The other groups are clocked in a wider set of cycles than their
registers load, so those registers keep their load conditions: ``input_data``
on ``input_load`` (its hold decodes the line list and the line freed, more
than a few gates), the list entries on ``start``, and the line timing's registers on their own line
starts, beats, line ends and window conditions.

The reset term of the top's gates is the module's own reset input, whose
release comes from a register of ``clk`` (``west_release``, or the second
stage of ``u_core_reset``). Without it the staging words would read 0 and not
their reset values in a simulation that starts in reset.

The following registers stay clocked on every edge (919 flip-flops):

.. list-table::
   :header-rows: 1
   :widths: 50 10 40

   * - registers
     - flops
     - reason
   * - ``data_1`` of each section
     - 240
     - it samples the pins in every clock, and its valid is still a pin
   * - stream flags (``valid_1`` to ``valid_3``, ``line_start_1``, ``line_start_2``, ``frame_start_1``, ``frame_start_2``), the stage from the centre to the slice pins and the halo valids in ``u_pixel_dist``
     - 140
     - they feed the enables, or follow the centre on every clock of a line (``slice_avail``)
   * - stream state, line list and counts of ``u_coef_load`` (``ready_q``, the pin, skid and input flags, ``write_addr``, ``held``, ``words_q``, ``present_q`` and others)
     - 145
     - they feed the enables and ``coef_ready``, and change with most beats. The pin flags sample the bus on every edge
   * - ``frame_lines_q``, control flags, commit control, request pulses and the status and ring stages of ``u_regs``, with ``write_select`` and the frame length flags
     - 136
     - ``FRAME_LINES`` must take effect in the clock of its access as in release 1.1, so its load still decodes the bridge's address. The others are pulses, feed the enables, or follow the status on every clock
   * - acceptance, ``passed``, ``searching``, ``slice_avail``, commit window, status and the report and output stages of ``u_line_timing``, the halo choices among them
     - 118
     - they feed the enables, change with every line or beat, or are too few for a gate
   * - ``u_apb_bridge``
     - 130
     - the held fields load on ``raise``, which decodes the pin ``apb_sel``. The synchronizers (``u_ack_sync``, ``u_core_sync``, ``u_request_sync``) must sample on every edge, and the whole bridge takes 0.4 mW
   * - reset synchronizers, ``west_release``, ``east_release`` and the ``cfg_valid`` stages
     - 10
     - the synchronizers and the reset pipeline must run in every clock, and ``cfg_valid`` is an enable

No register on ``pclk`` is gated.

Mode changes and resets
~~~~~~~~~~~~~~~~~~~~~~~

**Commit at frame start.** In the slice, only the commit clocks the working
set and the stage sets. ``commit`` is a decode of the pin registers
``beat_q``, ``frame_start_q`` and ``commit_q``, so the four working-set gates
open for exactly the clock of the marked frame start and take the shadow copy.
``commit_delay_q`` then opens the stage gates of the map, the weights and the
anchors with their reciprocals, 2, 3 and 5 clocks after it. Each enable is the
load condition of release 1.1, so every set switches in the same clock as
before, and the groups of the old frame still in flight finish with the old
set. The top sends no ``cfg_`` transfer in the 20 clocks around the frame
starts, so the shadow copy is stable when the working set samples it.

**Configuration writes.** In the slice, a ``cfg_`` transfer is taken by
``write_q``, ``index_q`` and ``data_q``, which are clocked in every cycle. The
gate of word k decodes ``write_q`` and ``index_q`` and opens in the next clock
whatever the line or the frame is doing, and no other group depends on it. A
write between commits therefore changes only the shadow copy, which nothing
reads but the working set at the next commit, and a line that streams during
a write renders with the stage sets as before.

**Resets.** In the slice, ``rst_n`` clears every gated register that has a
reset asynchronously, without a clock edge, to its value in release 1.1: the
three configuration sets to the reset set and ``code_data`` to 0. The gates of
those groups (``word``, ``working``, ``stage`` and ``code``) take the reset
term, so they also open while ``rst_n`` is low. Every
register that feeds an enable has a reset, so every enable is 0 or 1 while
``rst_n`` is low and after it rises, and no gated clock is unknown. The
registers without a reset (pixels, queue entries, issue data) are loaded
before they are read, as in release 1.1. The lane words are the exception,
because a group whose words are not read takes zero offsets from them:
``words_loaded_q`` resets to 1, so that the ``crossbar`` gate opens in the
first clock after reset and loads zeros. The slice sees nothing of
``presetn``, which resets only the top's APB bridge. An access that it
interrupts either completes or has no effect, so the slice receives either a
whole ``cfg_`` transfer or none.

**Halo exchange.** In the slice, the halo pixels are taken by the pin
registers ``halo_left_data_q`` and ``halo_right_data_q`` in every clock, and
their valid bits ``halo_left_q`` and ``halo_right_q`` open the ``halo`` gate in
the clock in which a halo is there, whether it comes before its line start,
inside the window, after the last beat or with no line open. The line start
opens the gate as well, for a right halo taken from the early copy. The flags
and ages that pair the halos with the lines are ungated, so the rules of Halo
and output order hold as in release 1.1, and a held halo keeps its value
however long the gate stays closed.

**Resynchronization.** In the slice, ``CTRL.RESYNC`` has no signal of its
own. The top abandons the line being loaded and drops beats until the next
mark, so the slice sees its ``coef_`` writes stop and start again, and a line
without coefficients (``ctl_line_found`` low). The ``first`` and ``second``
gates follow the writes of each bank (``push`` and ``write_en_q``), and the
``row`` gate follows the reads and the waiting writes, so a stream that stops
or starts in any clock leaves no queue entry unclocked. A line without
coefficients issues groups like any other and opens the same pixel-input
gates.

**Scan shift.** In the slice, ``scan_en`` is the test enable of every gate, so
in mode ``shift`` every register shifts at 25 MHz whatever its enable, and a
chain can pass through any group. In capture, with ``scan_en`` low, each gate
follows its functional enable, which is a decode of scan flip-flops, so the
captured clock of every group is set by the shifted pattern.

At the top, a commit is carried by ungated control (``commit_pending``,
``sending``, ``send_word``, ``settle``, ``arrive`` and the commit window of
``u_line_timing``). Each word on the ``cfg_`` bus moves through
``u_regs.cfg_data`` and the four ``relay`` stages in exactly the clocks in which
its ``cfg_valid`` stands before that stage, so the word and its valid stay
together as in release 1.1, and the slices never read a stage without its
valid. The frame start that applies the commit raises ``any_start``, so the
line timing's ``number``, ``use`` and ``skew`` groups are clocked in that clock,
and ``slice_commit`` is not gated.

At the top, an APB write can come in any phase of a line or a frame, because no
enable of the pixel, coefficient or line groups decodes the register side. The
write crosses from ``pclk`` through the bridge's request handshake as before.
In the clock in which ``access_strobe`` takes the write, ``u_regs`` decodes the
address into ``write_select``, and the staging word is written at the next
edge from ``access_wdata``. That is safe because the bridge changes its held
address and data only on ``raise``, which waits for the request and the
acknowledgement to have fallen, several ``pclk`` cycles later. The one clock
of delay cannot be seen at the pins: a read or ``CTRL.COMMIT`` is a later
access, and ``access_hold`` keeps a configuration access out of a transfer as
before, from the clock after the ``CTRL.COMMIT`` write to the last word sent,
so that no staging word is written between the request and its ``send``. ``FRAME_LINES`` is still written in the clock of its access, and its two
stages to the centre are clocked in the two clocks after, so the loader sees
the new length in the same clock as in release 1.1.

At the top, ``rst_n`` clears every gated register that has a reset without a
clock, and the gates of those groups stay open while it is asserted, so that
every register is at its reset value whether or not a clock edge came. Gated
registers without a reset are data that is read only with a valid (the pixel
stages, the halos, ``pin_data``, ``skid_data``, ``input_data``, the write
stages and the ``relay`` stages) or
only for an entry in the list (``base_q`` and ``number_q``), and every valid
and list count is reset. The enables are decodes of registers with a reset, so
no enable is unknown after reset. When ``rst_n`` is asserted in mid-traffic, a
gate either passes a whole clock pulse or none, because its latch holds the
enable while the clock is high, and the registers behind it are cleared
anyway. ``presetn`` alone resets only the bridge's ``pclk`` side, where no
register is gated. An access that it interrupts still either completes or has
no effect: if ``access_strobe`` has taken a write, ``write_select`` is already
set and the held data, which ``presetn`` does not clear, is written at the next
clock. Once the bridge leaves reset it waits at least three ``pclk`` cycles
before ``raise`` can change the held fields.

At the top, the halo exchange between slices is gated at both ends of its
path. The pixel stages of a section change only behind a beat. A left halo of
slices 1 to 3 is taken from stage 3 of the section to the west in the clock
after the centre chose it, when that stage holds the beat of pixel 269, and a
right halo from stage 4 of the section to the east at that stream's line
start, when it holds pixel 0; slice 0's and slice 3's own pixels are taken as
before, with ``slice_line_start`` and ``last_4`` of their own section. The
halo register is clocked by that take, one register ahead of the slice, and
holds the pixel until the next take. The slice takes or holds a halo only with
its valid, which for a right halo the centre may send later, while the
register still holds the pixel. A line cut short or dropped in one stream
changes nothing here: the centre then sends no valid.

At the top, ``CTRL.RESYNC`` is a control write that ``u_regs`` decodes in the
clock of its access, as before, and its pulse reaches the loader through the
ungated stages. In the loader, a resynchronization changes which beat starts
a line, and ``line_opening`` is decoded from ``starts_line`` itself, so the
``entry`` and ``number`` gates open for whichever beat starts one. The
abandoned line's flags are in ungated registers. Beats that are dropped until the next mark keep ``input_valid``
high and clock the ``write`` stages, but their ``west_valid`` and
``east_valid`` stay low. The ``beat``, ``skid`` and ``input`` gates do not
decode the request, so the beats in flight move on as in any other clock and
reach the input register, where an unmarked one is dropped.

At the top, scan shift opens every gate, because the gate's test enable is
``scan_en``, so every register shifts at 25 MHz in mode ``shift`` whatever its
enable. Every gate is on ``clk``, so the ``pclk`` chain is unchanged. In test mode
the reset pins drive the resets directly, and the gates of reset groups are
open while they are asserted, which also holds for a ``rst_n`` pulse between
two clock edges.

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

