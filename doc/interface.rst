Demura engine interface
=======================

This is what you see at the ports and registers of ``dmu_top`` and of the
slice partition ``dmu_slice``. The behaviour behind it is in the specification
(``doc/specification.rst``). Every port is active high unless its name ends in
``_n``.

Top-level ports
---------------

=========================== ===== ===== =============================================================
port                        dir   clock meaning
=========================== ===== ===== =============================================================
``clk``                     in          core clock, 6.25 ns (160 MHz grade) or 7.30 ns (137 MHz)
``rst_n``                   in          ``clk`` domain reset, asserted asynchronously
``pclk``                    in          APB clock, 20 ns, asynchronous to ``clk``
``presetn``                 in          APB bridge reset, asserted asynchronously
``pix_data[239:0]``         in    clk   stream s in bits 60s+59..60s; first pixel in the low 30 bits;
                                        a pixel is R in bits 29:20, G in 19:10, B in 9:0
``pix_valid[3:0]``          in    clk   stream s carries a beat (two pixels)
``pix_line_start[3:0]``     in    clk   the beat is the first of a line
``pix_frame_start[3:0]``    in    clk   the beat is the first of a frame (counts as a line start too)
``coef_data[255:0]``        in    clk   one 64-bit word for each slice, slice k in bits 64k+63..64k
``coef_frame_start``        in    clk   the beat is the first of line 0 of a frame
``coef_valid``              in    clk   a beat is offered
``coef_ready``              out   clk   the beat is accepted if ``coef_valid`` is high in the same cycle
``code_data[191:0]``        out   clk   slice k in bits 48k+47..48k, lane l in bits 12l+11..12l;
                                        zero in a cycle without a strobe
``code_strobe[3:0]``        out   clk   slice k's four codes are to be latched in this cycle
``apb_addr[11:0]``          in    pclk  byte address; bits 1:0 are ignored
``apb_sel``                 in    pclk  APB3 select
``apb_enable``              in    pclk  APB3 access phase
``apb_write``               in    pclk  1 for a write
``apb_wdata[31:0]``         in    pclk  write data
``apb_rdata[31:0]``         out   pclk  read data, valid with ``apb_ready``
``apb_ready``               out   pclk  the access ends in this cycle
``apb_slverr``              out   pclk  the access ended with an error (unlisted address, or ``clk`` domain in reset)
``scan_en``                 in          shift enable, 0 in functional mode
``test_mode``               in          1 in test: bypasses the reset synchronizers
``scan_in[19:0]``           in          chain inputs: 4k..4k+3 for slice k, 16 to 18 top ``clk``,
                                        19 top ``pclk``
``scan_out[19:0]``          out         chain outputs, numbered as ``scan_in``
=========================== ===== ===== =============================================================

A beat of stream s is taken only while ``pix_valid[s]`` is high, and the
other bits of the stream are ignored otherwise. ``pix_valid`` may go low in
the middle of a line. A line normally has 135 beats.

A coefficient beat is accepted at a rising edge of ``clk`` at which
``coef_valid`` and ``coef_ready`` are both high. ``coef_data``,
``coef_frame_start`` and ``coef_valid`` go straight into registers beside
their pins, and ``coef_ready`` leaves from a register. ``coef_ready`` can fall
while ``coef_valid`` is high, and every beat accepted before it fell is kept
and written. A beat reaches the ring two clocks after the edge that accepted
it.

Registers
---------

The registers are 32 bits wide, at word addresses. Bits not listed read 0
and ignore writes. The 22 addresses below are the whole register map. Any
other word of the 4 KB window (an unlisted address) ends its access with
``apb_slverr`` high, reads 0 and changes no register; ``apb_addr[1:0]`` is
ignored there too. A write to a read-only register (``ID``, ``RING``) is
ignored without an error. The configuration registers (0x020 to 0x074) are
staging registers: they read back what was written, and take effect only
through ``CTRL.COMMIT``.

======= =============== ==== ============ =================================================
address name            type reset        fields
======= =============== ==== ============ =================================================
0x000   ``ID``          RO   0x444D5503   engine identifier and version 3
0x004   ``CTRL``        RW   0            bit 0 COMMIT: write 1 to request a commit, reads 1
                                          until the frame start that applies it; bit 1
                                          RESYNC: write 1 to drop coefficient beats until the
                                          next marked beat, reads 1 until that beat
0x008   ``STATUS``      W1C  0            bits 3:0 UNDERRUN of slice 0 to 3; bits 7:4 ALIGN of
                                          slice 0 to 3; bit 8 COEF_ALIGN; bit 9 SKEW. Sticky;
                                          writing 1 clears a bit
0x00C   ``FRAME_LINES`` RW   2400         bits 11:0, lines of a frame for the coefficient
                                          mark, 1 to 4095. Line numbers count modulo 4,096,
                                          so with 0 every mark within 4,096 lines of the
                                          last one sets ``STATUS.COEF_ALIGN``
0x010   ``RING``        RO   0            bits 10:0 words held in the ring; bits 18:16 lines
                                          held
0x020   ``WEIGHT_R``    RW   0x00408040   w0 in 7:0, w1 in 15:8, w2 in 23:16
0x024   ``WEIGHT_G``    RW   0x00408040   as ``WEIGHT_R``
0x028   ``WEIGHT_B``    RW   0x00408040   as ``WEIGHT_R``
0x030   ``ANCHOR_R_LO`` RW   0x04000000   A0 in 11:0, A1 in 27:16
0x034   ``ANCHOR_R_HI`` RW   0x0C000800   A2 in 11:0, A3 in 27:16
0x038   ``ANCHOR_G_LO`` RW   0x04000000   as ``ANCHOR_R_LO``
0x03C   ``ANCHOR_G_HI`` RW   0x0C000800   as ``ANCHOR_R_HI``
0x040   ``ANCHOR_B_LO`` RW   0x04000000   as ``ANCHOR_R_LO``
0x044   ``ANCHOR_B_HI`` RW   0x0C000800   as ``ANCHOR_R_HI``
0x050   ``RECIP_R_01``  RW   0x00400040   R0 in 15:0, R1 in 31:16
0x054   ``RECIP_R_2``   RW   0x00000040   R2 in 15:0
0x058   ``RECIP_G_01``  RW   0x00400040   as ``RECIP_R_01``
0x05C   ``RECIP_G_2``   RW   0x00000040   as ``RECIP_R_2``
0x060   ``RECIP_B_01``  RW   0x00400040   as ``RECIP_R_01``
0x064   ``RECIP_B_2``   RW   0x00000040   as ``RECIP_R_2``
0x070   ``MAP_EVEN``    RW   0x171A0500   lane l in bits 8l+4..8l: slot in 1:0, colour in 3:2,
                                          base in 4
0x074   ``MAP_ODD``     RW   0x17120508   as ``MAP_EVEN``, for odd rows
======= =============== ==== ============ =================================================

``ID`` tells the releases apart: release 1.0 reads 0x444D5501, releases 1.1
and 2.0 read 0x444D5502, and release 2.1 reads 0x444D5503. Releases up to 2.0
end an access to an unlisted address without an error (``apb_slverr`` low,
read data 0, no effect).

APB accesses
------------

An access takes the APB3 setup phase and at least one access phase. The
bridge holds ``apb_ready`` low while the access crosses to the ``clk`` domain
and back, which takes a few clocks of each domain. Register reads and writes
are made in the ``clk`` domain, one access at a time, in the order issued.

After ``presetn`` is released, the bridge stays in reset for two ``pclk``
cycles, the delay of its reset synchronizer, and then waits three cycles for
its own synchronizers to show real samples. In the table, cycle *n* begins at
the *n*-th rising edge of ``pclk`` after ``presetn`` rises, and cycle 0 is the
part of a cycle in which it rises. You can start an access in any cycle,
cycle 0 included. The bridge holds it and passes it to the ``clk`` domain in
cycle 6, and it is served once.

======== =============================================== ========== ========== ===================
cycle    bridge                                          apb_ready  apb_slverr apb_rdata
======== =============================================== ========== ========== ===================
0 to 2   held in reset by the synchronizer               0          0          0
3 to 5   takes ``apb_sel`` and waits                     0          0          0
6 to 8   the waiting access crosses to the ``clk``       0          0          0
         domain and back
9 or 10  the access ends                                 1          0          read data, 0 for a
                                                                               write
9 or 10  an access to an unlisted address ends           1          1          0
38       the access ends, the ``clk`` domain being in    1          1          0
         reset
======== =============================================== ========== ========== ===================

The access ends in cycle 9 if the ``clk`` domain acknowledges it within one
``pclk`` cycle of the request, and in cycle 10 if it takes up to two. The
acknowledge takes two to three ``clk`` cycles, so at either grade the access
ends in cycle 9 or 10 unless a configuration transfer holds it. ``apb_ready`` is
high for one cycle, and ``apb_slverr`` is high only in that cycle. A release
of ``presetn`` too close to a rising edge of ``pclk`` may be taken at the next
edge instead, which moves every row one cycle later.

An access to an unlisted address crosses to the ``clk`` domain and back as
any other access does, and ends in the same cycle as a read of a listed
register would, with ``apb_slverr`` high and ``apb_rdata`` 0. Only accesses to
configuration registers wait for a configuration transfer, so an unlisted
access is never held by one.

Where requests meet
-------------------

========================================== ==========================================================
case                                       outcome
========================================== ==========================================================
bank read and a loader write to the same   the read takes the bank; the write waits in the bank's
bank in one cycle                          queue and is written within two cycles
read of a word whose line is still loading the word is read only once present (four clocks after its
                                           beat was sent); otherwise the group takes zero offsets
                                           for that word and ``STATUS.UNDERRUN`` is set
full ring                                  ``coef_ready`` is low until a line is freed, and no beat
                                           is lost or overwritten. The beats accepted before it
                                           fell reach the ring one clock later than without pin
                                           registers, and ``coef_ready`` rises in the same clock
                                           after the free as it did then
empty ring at a line start                 no line is chosen; the line is rendered with zero offsets
                                           and ``STATUS.UNDERRUN`` is set
APB access while ``rst_n`` is asserted     waits for the ``clk`` side. Counting ``pclk`` edges from
                                           the one that ends its setup phase (edge 0), the access is
                                           served once and takes effect if the bridge sees the
                                           ``clk`` side ready by edge 31. Otherwise it ends at edge
                                           33 with ``apb_slverr``, reads 0 and has no effect, at a
                                           listed and an unlisted address alike. The bridge sees
                                           the ``clk`` side ready at the 8th or 9th ``pclk`` edge
                                           after ``rst_n`` rises at 6.25 ns, and at the 9th or 10th
                                           at 7.30 ns, so the access is served if ``rst_n`` rises
                                           before edge 22 and fails if it rises after edge 24
APB access in the first ``pclk`` cycle     waits for the ``clk`` side as above, which is ready well
after ``rst_n`` is released                within the wait, so it is served once and ends at the
                                           13th or 14th ``pclk`` edge after ``rst_n`` rises at
                                           6.25 ns, and at the 14th to 16th at 7.30 ns
APB access interrupted by ``presetn``      completes as issued or has no effect; never a write of
                                           other address or data
APB access interrupted by ``rst_n``        an access whose setup phase ended before the bridge saw
                                           the ``clk`` side ready (while ``rst_n`` was asserted, or
                                           before the 8th to 10th ``pclk`` edge after it rose, as
                                           the row above gives) waits on as the row for an access
                                           while ``rst_n`` is asserted says, even if ``rst_n`` is
                                           asserted again while it waits. This row covers the
                                           others: such an access ends with ``apb_slverr``, reads 0
                                           and has no effect if ``rst_n`` is asserted more than two
                                           ``pclk`` cycles before the edge at which ``apb_ready`` is
                                           sampled high. A reset asserted less than two cycles
                                           before that edge comes too late to change the answer, so
                                           the access completes: a read returns the register's
                                           value from before the reset, and a write has been made
                                           before the reset, which then clears it. A reset asserted
                                           exactly two cycles before the edge may give either
                                           outcome
APB access that starts a ``pclk`` cycle    waits until the ``clk`` side has re-armed, then is
or more after a ``rst_n`` pulse in test    served normally; ``rst_n`` also clears the bridge's
mode                                       view of the ``clk`` side, so that the view from before
                                           the pulse is gone at the next ``pclk`` edge. An access
                                           that starts within that cycle may end with
                                           ``apb_slverr`` and no effect, as one interrupted by
                                           ``rst_n``
APB access in the first ``pclk`` cycle     held, then served once, as described under APB
after ``presetn`` is released              accesses
unlisted address in the first ``pclk``     held and passed on in cycle 6, then ends in cycle 9
cycle after ``presetn`` is released        or 10 with ``apb_slverr`` high, reads 0, no effect
unlisted address in the first ``pclk``     ends with ``apb_slverr`` high, reads 0, no effect,
cycle after ``rst_n`` is released          once the ``clk`` side is out of reset; it is not lost
                                           and not served twice
unlisted address during a configuration    not held: ends with ``apb_slverr`` high and reads 0
transfer                                   after the usual crossing, while the transfer goes on
                                           unchanged
configuration write during a transfer      waits until the transfer ends, then goes to staging; the
                                           transfer carries the set as it was at the request
``CTRL.COMMIT`` while a commit is pending  the transfer restarts with the newest staging set; one
                                           commit is applied
commit and a frame start                   the first stream's frame start decides: a commit ready at
                                           that time applies to this frame in all slices; one still
                                           being transferred applies at the next frame
early line start or frame start            the open line ends with zero codes, the new line is
                                           dropped and sent as 135 zero codes (up to the limit on
                                           owed zero codes in the specification, Halo and output
                                           order), ``STATUS.ALIGN``
long line (more than 135 beats)            extra beats dropped, ``STATUS.ALIGN``
line starts more than 16 clocks apart      ``STATUS.SKEW``; lines are still rendered per stream, and
                                           complete only where their halos arrive by the pairing
                                           rules (specification, Halo and output order)
a stream that leaves out or adds a line    until the next frame start, its own slice and the slices
start, or lacks a frame start that the     beside it get no halo across its boundaries, or another
others have                                row's, so they cut and drop their lines
pixel frame start with stale lines ahead   the stale unmarked lines are passed and freed; the marked
                                           line is line 0
short coefficient frame (marks early)      ``STATUS.COEF_ALIGN``; the marked line starts a new frame
                                           and pixel line 0 of the next pixel frame uses it. The
                                           mark is judged, and the flag set, one clock later than
                                           without pin registers
``rst_n`` with coefficient beats in flight the beats in the pin registers, the skid entry and the
                                           loader's input register are dropped, as a beat at the
                                           pins is. ``coef_ready`` is low during the reset
``CTRL.RESYNC`` with coefficient beats in  a beat still in the pin registers or the skid entry
flight                                     reaches the loader after the request, so it is dropped
                                           unless it is marked, as a beat at the pins is
========================================== ==========================================================

Slice ports
-----------

These are the ports of ``dmu_slice`` (``LANES = 4``). Every input is captured
in a register beside its pin, and every output leaves from a register. The
top drives them from its spine.

=========================== ===== ==========================================================
port                        dir   meaning
=========================== ===== ==========================================================
``clk``, ``rst_n``          in    core clock and the synchronized ``clk`` domain reset
``scan_en``, ``test_mode``  in    as at the top
``scan_in[3:0]``            in    the slice's four chains
``scan_out[3:0]``           out
``pix_valid``               in    a beat of the slice's stream, accepted by the top
``pix_data[59:0]``          in    two pixels, first in the low 30 bits
``pix_line_start``          in    first beat of a line
``pix_frame_start``         in    first beat of a frame, with ``pix_line_start``
``pix_commit``              in    with a frame start: move the shadow copies to the working
                                  set
``halo_left_valid``         in    pulse: ``halo_left_data`` holds pixel -1 of the line
``halo_left_data[29:0]``    in
``halo_right_valid``        in    pulse: ``halo_right_data`` holds pixel 270 of the line
``halo_right_data[29:0]``   in
``coef_valid``              in    write ``coef_data`` at ring address ``coef_addr``
``coef_addr[9:0]``          in
``coef_data[63:0]``         in
``cfg_valid``               in    write ``cfg_data`` into shadow register ``cfg_addr``
``cfg_addr[4:0]``           in    configuration register index, listed below
``cfg_data[31:0]``          in
``ctl_line_found``          in    with ``pix_line_start``: a coefficient line was chosen
``ctl_line_base[9:0]``      in    with ``pix_line_start``: ring address of its word 0
``ctl_line_odd``            in    with ``pix_line_start``: the line is an odd row
``ctl_avail[8:0]``          in    words of the slice's current line present (0 to 270),
                                  renewed every clock
``code_data[47:0]``         out   lane l in bits 12l+11..12l, zero without a strobe
``code_strobe``             out   the four codes are to be latched
``stat_line_done``          out   pulse: no more reads for the current line
``stat_underrun``           out   pulse: a group took zero offsets for missing words
``stat_align``              out   pulse: a line was cut, dropped or too long
=========================== ===== ==========================================================

Configuration index
-------------------

The ``cfg_`` bus numbers the 17 configuration registers in address order:
0 ``WEIGHT_R``, 1 ``WEIGHT_G``, 2 ``WEIGHT_B``, 3 ``ANCHOR_R_LO``,
4 ``ANCHOR_R_HI``, 5 ``ANCHOR_G_LO``, 6 ``ANCHOR_G_HI``, 7 ``ANCHOR_B_LO``,
8 ``ANCHOR_B_HI``, 9 ``RECIP_R_01``, 10 ``RECIP_R_2``, 11 ``RECIP_G_01``,
12 ``RECIP_G_2``, 13 ``RECIP_B_01``, 14 ``RECIP_B_2``, 15 ``MAP_EVEN``,
16 ``MAP_ODD``. Shadow and working copies reset to the register reset values.

Integration requirements
------------------------

* The latch array's strobe counter must be cleared by ``rst_n``.
* ``rst_n`` and ``presetn`` are asynchronous; their release is synchronized
  inside the engine.
* ``scan_en`` and ``test_mode`` must be 0 in functional operation.
