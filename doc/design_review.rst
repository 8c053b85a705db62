Design review
=============

The implementation plan was read against the requirements, the kit's SRAM
and cell views and the sign-off tool's rules by readers who had no part in it.
Each finding below came with a concrete failing case. The fix is in the
specification, and the last column names the testbench run (``+test=NAME`` of
``tb/dmu_tb.sv``), assertion or layout run that covers it. A second reading of
the plan added cases S1 to S6, and the commit rule was changed once more
during the specification (C1). C2 was found by the testbench and S7 by
reasoning while it was written.

Findings
--------

==== ======== ============================================== ============================================= ==========================
ID   severity failing case                                   fix                                           covered by
==== ======== ============================================== ============================================= ==========================
R1   serious  Group 0 needs pixels -1 to 2, but only pixels  Pixels 0, 1 and 2 are held until the left     ``workload``: group 0 of
              0 and 1 were held, so both emitters of pixel   halo arrives, and group 0 uses that window.   every slice against the
              1 took a wrong tap at x = 0, 270, 540 and 810.                                               model
R2   serious  One ring count for all slices let a late       A line is freed only when every slice has     ``skew``
              stream's unread words be overwritten (stream 3 passed it or reported its end.
              8 clocks late, ring full).
R3   serious  A commit pulse from the centre reached slices  The commit is applied at a frame start in     ``commit``
              0 and 1 before a late write and slices 2 and   every slice, marked by the top (see C1).
              3 after it, so one frame had two weight sets.
R4   serious  Group 0's words read at line start reached     Group 0 is read when its left halo arrives,   read-latency assertion in
              the lane about 139 cycles after their address, through the same four-cycle pipeline.      ``dmu_bank_ctrl``; flat
              against a limit of four.                                                                     timing table
R5   serious  ``A_BM`` is active high, so tying it "inactive" ``A_BM`` all ones, ``A_BIST_*`` 0,          ``workload``; gate-level
              masked every write and the banks read          ``A_DLY`` 1.                                  runs of sign-off
              power-up contents.
R6   serious  Alignment by count alone: a resynchronization  ``coef_frame_start`` marks line 0; beats are  ``resync``
              at frame start shifted every later line by     dropped until a mark; an unexpected mark
              1,024 words for good.                          flags and restarts the count.
R7   serious  A toggle handshake replayed the last APB       Four-phase handshake, served only after the   ``apb_reset``
              access after a core reset, and ``presetn``     request was seen low since reset; error
              alone caused a spurious access.                response during core reset.
R8   serious  ``presetn`` alone dropped pixels and held      ``presetn`` resets the APB bridge alone.      ``presetn``
              ``coef_ready`` low, which left the latch
              counters off for good.
R9   serious  Codes were framed only by strobe count, so a   Exactly 135 strobes a line in the order 1 to  ``cutline``
              268-pixel line shifted every later line.       134, 0; missing groups are sent as zeros.
R10  serious  The centre column held about 135% of its area  Lanes move into the inner channels; every     slice placement run with
              in cells while the channels held under 10%.    region is held at about 60%.                  utilization by region;
                                                                                                           floorplan check in CI
R11  minor    SRAM inputs need 0.9 to 1.4 ns of hold at the  Address registers stay in the centre column,  hold slack at both
              slow corner, which was not budgeted.           and the channels keep room for hold buffers.  corners in the routed run
R12  minor    A 70 um spine lacks tracks for the 240 wires   The spine is 100 to 120 um high, derived in   top global-route overflow
              that pass the strip centre.                    the floorplan description.
R13  minor    Slices of 4:1 give a strip of about 14:1, not  Slices of about 4.6:1 give about 15:1.        floorplan description
              the required 16:1.
==== ======== ============================================== ============================================= ==========================

Second reading
--------------

==== ======== ============================================== ============================================= ==========================
ID   severity failing case                                   fix                                           covered by
==== ======== ============================================== ============================================= ==========================
S1   serious  After a pixel frame of 2,399 lines, line 0 of  At a pixel frame start, unmarked lines are    ``resync`` (short
              the next frame read line 2399's coefficients,  passed until a marked line, which is line 0;  coefficient frame)
              and every later frame stayed one row off.      a marked line is never used early.
S2   serious  A line cut after 50 beats owed 87 zero codes   The line that started early is dropped and    ``cutline``
              that collided with the next line's codes.      sent as 135 zero codes after the cut line's
                                                             zeros.
S3   serious  A cut line never reported its group 0 read,    Each slice reports the end of every line,     ``cutline``
              so its words were never freed and the          cut or not, and the line is freed on that.
              coefficient bus stopped.
S4   serious  A reset released between skewed frame starts  After reset, streams are accepted only once    ``core_reset``
              left one slice a frame behind the others.      all four have been idle together for 32
                                                             clocks, then from each one's frame start.
S5   serious  ``presetn`` in mid-handshake cleared the held  The held fields have no reset and stay until  ``apb_reset``
              address and data while the request was still  the ``clk`` side has seen the request fall.
              seen, so zero was written to address 0.
S6   serious  The commit came only at frame end, so the      Software requests the commit; it applies at   ``commit``
              first frame used reset values, and a frame     the next frame start, including the first.
              could end between two related writes.
C1   serious  A commit sent on the ``cfg_`` bus reached      The bus carries the staging set to shadow     ``commit``
              slice 3 five clocks after it left, while a     copies; the first stream's frame start
              frame start reached every slice in three, so   decides, and the top marks that frame's start
              a commit issued just before a frame start      in every stream with ``pix_commit``; no
              applied to that frame in slice 0 and to the    transfer runs while the frame starts pass.
              next in slice 3.
C2   serious  A mark in mid-line abandoned a line after 101   The loader skips a word so that every line    ``resync`` (mark after an
              words, so the next line started at an odd ring  starts at an even address; the skipped word   odd number of words)
              address, its groups' words fell into two bank   is freed with the new line.
              pairs, and the slices read the wrong banks.
S7   minor    A line cut short in stream k also takes the     None: the slice cannot hold a second line.    specification (Halo and
              left halo of slice k+1, which then sends group  The behaviour is stated, and the flag is set.  output order); not tested
              0 as zero and drops its next line.
==== ======== ============================================== ============================================= ==========================

Points recomputed and found sound: two-entry write queues suffice at full
rate and across the line change, because only groups 134 and 0 read one pair
twice running; cycle 2 of the read pipeline leaves about 1.2 ns at the slow
corner with 5% derate and 0.22 ns uncertainty; ``A_DOUT`` allows 64 fF, so only
the capture register loads it; fast-corner access poses no hold risk at the
capture register; 1,024 words hold 3.79 lines; the R0 and MX orientations face
the channel; 2 to 3 mm of spine wire closes in one 7.30 ns cycle.
