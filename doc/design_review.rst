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
              the lane about 139 cycles after their address, through the same four-cycle pipeline.         ``dmu_bank_ctrl``; flat
              against a limit of four.                                                                     timing table
R5   serious  ``A_BM`` is active high, so tying it           ``A_BM`` all ones, ``A_BIST_*`` 0,            ``workload``; gate-level
              "inactive" masked every write and the banks    ``A_DLY`` 1.                                  runs of sign-off
              read power-up contents.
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
S4   serious  A reset released between skewed frame starts   After reset, streams are accepted only once   ``core_reset``
              left one slice a frame behind the others.      all four have been idle together for 32
                                                             clocks, then from each one's frame start.
S5   serious  ``presetn`` in mid-handshake cleared the held  The held fields have no reset and stay until  ``apb_reset``
              address and data while the request was still   the ``clk`` side has seen the request fall.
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
S7   minor    A line cut short in stream k also takes the    None: the slice cannot hold a second line.    specification (Halo and
              left halo of slice k+1, which then sends       The behaviour is stated, and the flag is      output order); not tested
              group 0 as zero and drops its next line.       set.
==== ======== ============================================== ============================================= ==========================

Points recomputed and found sound: two-entry write queues suffice at full
rate and across the line change, because only groups 134 and 0 read one pair
twice running; cycle 2 of the read pipeline leaves about 1.2 ns at the slow
corner with 5% derate and 0.22 ns uncertainty; ``A_DOUT`` allows 64 fF, so only
the capture register loads it; fast-corner access poses no hold risk at the
capture register; 1,024 words hold 3.79 lines; the R0 and MX orientations face
the channel; 2 to 3 mm of spine wire closes in one 7.30 ns cycle.

Clock-gating plan
-----------------

The clock-gating plan of release 2.0 (specification, Clock gating) was read
against the requirements by one reader who had no part in it and was given
only those two documents. The reader worked cases at mode changes, resets and
limits and reported three serious faults and three minor remarks. The table
gives each with its failing case, what was done and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - severity
     - failing case
     - fix
     - covered by
   * - G1
     - serious
     - A gate's clock pin was a sink like any register, so every register behind a gate came later
       by the gate and its subtree. At the top the coefficient loader's gates drove registers along
       half the strip and came 1.0 to 1.5 ns late, which broke the port registers' bound of 0.3 ns
       around their mean (1.15 ns seen) and would cost hold buffers on ungated-to-gated paths and
       setup on the read path of requirement 6.
     - The plan now bounds every gated group to 0.3 ns from its clock's ungated registers. At the
       top each gate is copied at every trunk tap whose registers it drives, and the taps' trees are
       built again once the trees behind the gates stand, so that each gate comes early by the time
       behind it. The slice's tree builder balances gated branches itself.
     - ``make gated-clocks`` (each group's insertion and skew at both corners, fails beyond 0.3 ns);
       the top's clock report of port registers; sign-off's ``clocks`` and ``slack`` checks in both
       modes; the flat run's table by bank and slice
   * - G2
     - serious
     - The staging words are written one clock after the APB access. If a word-0 write could strobe
       in the clock before the first ``send``, the transfer would send the old word while a read
       returned the new one.
     - Not reachable: ``access_hold`` holds every configuration access from the clock after the
       ``CTRL.COMMIT`` write until the last word is sent, and the first ``send`` comes at least one
       settling clock after the request, so no staging write lands between the request and its
       ``send``. The plan's text said only "during a transfer" and now gives the whole window.
     - The lockstep comparison of release 1.1 and 2.0 on random APB timing (``make lockstep``);
       ``commit`` of the testbench
   * - G3
     - serious
     - The reset term (``|| !rst_n``) was in the top's enables but not the slice's. In a simulation
       that starts with ``rst_n`` already low there is no reset edge, so the slice's configuration
       sets and ``code_data`` would hold their start values behind closed gates.
     - The term is now in the enables of every gated group with reset values at both levels
       (``word``, ``working``, ``stage`` and ``code`` in the slice). The testbench is locked and
       starts in reset, so the term stays rather than a reset edge in the bench. Its release is
       timed (a ``clk`` register at the top, the port at the slice).
     - The testbench's runs on RTL, which start in reset; sign-off's gate-level runs from random
       starts; the four-state reset check at both levels; sign-off's ``constrained`` check
   * - G4
     - minor
     - The duty quoted for the pixel and crossbar gates (28%) lies below 135 of 387 clocks (35%).
     - The figure is the workload run's, whose lines come with gaps; the power goal is measured on
       that run.
     - ``make gate-faults`` (duty of every gate on the workload run)
   * - G5
     - minor
     - The lists of registers that feed enables did not match the enables (``zero_q``; after a
       resynchronization ``line_opening`` decodes ``input_data``, which has no reset).
     - ``input_data`` is read into ``line_opening`` only with ``input_valid``, which has a reset,
       so no unknown reaches a gate; the lists are as the RTL has them.
     - The four-state reset check at both levels
   * - G6
     - minor
     - Registers that feed others in the same clock get enables of one clock (``wanted`` into
       ``below`` and ``equal``, the slice's ``halo`` group without ``pending_q``).
     - Every gate was stuck at 0 in turn and each fault failed a run, and the lockstep comparison
       with release 1.1 found no difference in cycle-by-cycle outputs.
     - ``make gate-faults`` and ``make lockstep``

Speed grade plan (160 MHz)
--------------------------

The plan for the 160 MHz grade (``clk`` at 6.25 ns on the layout that also
serves 137 MHz) was read by one reader against the budgets, the limits and
the mode changes (R14 to R18). Once the changed read pipeline, the
coefficient bus's pin registers and skid entry, the APB crossing's bound and
the resets had been written into the specification, they went to one more
reader who was given only the requirements and those changes, and who hunted
for faults for about ten minutes (V1 to V6). B1 was found by the testbench at
6.25 ns. B2 and B3 were found in release 3.0's RTL after its release, and
release 3.1 mends them.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - severity
     - failing case
     - fix
     - covered by
   * - R14
     - serious
     - Cycle 3 selected only the bank pair, so cycle 4 held the slot select, up to 1.1 mm of wire
       and the lane's segment select and step subtraction: ``high_word_q[9]`` to lane 1's
       ``step_q[8]`` had +0.630 ns at 7.30 ns, about -0.42 ns at 6.25 ns.
     - Each lane's word is selected by its slot in cycle 3 too, into a word register for each lane
       at its fence; cycle 4 keeps the lane's own select and subtraction (specification, Read
       pipeline).
     - The slice's read pipeline check by bank (``make slice-routed-check``); the flat run's table
       by bank and slice at both grades; the read-latency assertions in ``dmu_slice``
   * - R15
     - serious
     - Port budgets scaled with the clock (2.5, 2.85 and 2.25 ns) would pass a path that needs the
       requirements' 2.9 ns in the chip.
     - The requirements' own budgets stand at both grades: 2.9 ns pixels, 3.3 ns coefficients in,
       2.6 ns codes out, 9.0 ns APB.
     - Sign-off's port budgets of ``dmu_top_f160``; the hand-off budgets of each grade
   * - R16
     - serious
     - The workload run spaces lines 387 clocks apart, a 168 Hz frame at 6.25 ns, so its power
       reads about a quarter under a 240 Hz part's.
     - The sign-off goals bound the energy per clock at the bench's load; the 240 Hz power comes
       from the project's own run with a line every 271 clocks (``tests/bench_variant.py``).
     - ``make power-240hz`` at both levels
   * - R17
     - serious
     - A top run takes the newest slice run on the same GDS, so the 160 MHz top could count its
       slices at 7.30 ns power, and an open 160 MHz slice would fail the 137 MHz top.
     - Each top configuration names its own grade's slice run as the slice macro's report.
     - The sign-off runs of ``dmu_top`` and ``dmu_top_f160``
   * - R18
     - serious
     - The crossings' bound of one core period held the ``ID`` term and ``held_addr`` into
       ``read_data``, at +0.386 and +0.496 ns at 7.30 ns, so about -0.66 and -0.55 ns at 6.25 ns.
     - The held fields get a bound derived from the handshake, two core periods less 0.5 ns,
       written with its reason in the constraints, and an assertion that they stay unchanged from
       the synchronized request until the clock after their read.
     - Sign-off's ``crossings`` and ``slack``; the assertion, which fails when the held data
       changes while a request is pending (checked once on such a bridge)
   * - B1
     - serious
     - At 6.25 ns a register read four clocks after a reset pulse in test mode started while the
       bridge still saw the core's ready state from before the pulse (its synchronizer takes two
       ``pclk`` edges), raised the request, and ended with ``apb_slverr`` when the view fell
       (``core_reset``, read of ``FRAME_LINES``).
     - ``rst_n`` also clears the bridge's view of the core's ready state, so the old view is gone
       at the next ``pclk`` edge (interface description, Where requests meet).
     - ``core_reset`` at both grades
   * - B2
     - serious
     - A read of ``FRAME_LINES`` that ``rst_n`` met less than three ``pclk`` cycles before its
       end answered OKAY with read data 0, and a write there ended OKAY as well: the bridge
       tested the synchronized acknowledge, which ``presetn`` alone resets, before its view of
       the core, and the read data register had the ``clk`` domain's reset.
     - The view of the core is tested first, and the read data register has no reset. Only a
       reset in the last two ``pclk`` cycles lets the access complete, with the register's value
       (interface description, Where requests meet).
     - ``apb_rst_sweep`` and ``apb_reset`` at both grades
   * - B3
     - serious
     - Slice 3 gave a dropped line's pixel 269 to the next line as its right halo: the slice
       counted the 135th beat only of lines that it takes, while the top sends slice 3 its pixel
       269 after the 135th beat of every line, so the halo of a dropped line was held as an early
       halo and the next line start took it.
     - The slice counts the beats of every line start, dropped lines included, as the top does,
       and judges the right halo by that count.
     - ``halo_drop`` at both grades; the top's lockstep runs
   * - B4
     - serious
     - Slices 1 to 3 gave a dropped line's left halo to the next line when the stream to their
       west was late by more than the gap after the dropped line: the top sent pixel 269 after
       the 135th beat of every line, and the slice took any left halo while a line was open.
       Nothing in the halo said which line it belonged to, and a right halo was paired by its
       clock alone as well.
     - The top numbers each stream's lines within its frame and sends a slice a halo only for the
       line of the same number, the right halo held until that line starts (specification, Halo
       and output order).
     - ``halo_skew`` at both grades, with frame trials that put D last in a frame; the top's
       lockstep runs
   * - V1
     - serious
     - With the view cleared at any time by ``rst_n`` and read straight into ``raise``, a reset
       just before a ``pclk`` edge could leave ``request`` at 1 while the state and timer took the
       other branch: the access ends in ``WAIT_CORE`` with the request still high, the ``clk`` side
       never re-arms, and the bridge hangs until ``presetn``.
     - One flop cleared by ``presetn`` alone resamples the view, so every flop that ``raise`` feeds
       sees one value. An access that starts within the ``pclk`` cycle of the reset may end with
       ``apb_slverr`` as an interrupted access (stated in the interface description).
     - ``core_reset`` and ``apb_reset`` at both grades; ``apb_rst_sweep`` sweeps the offset
       between the reset and the end of an access in 0.5 ns steps at every phase of ``clk``
       against ``pclk``
   * - V2
     - serious
     - Every section's reset is the pin ANDed with its synchronized release, and the pin's path
       is bounded to two core periods. If the pin reached a section's gate after the synchronized
       release, that section would leave reset on the pin's edge, which no timing check covers.
     - Each gate is found by its connections and the two arrivals compared on the routed top: the
       raw pin's latest arrival at the gate, counted from its own arrival at the port, against the
       synchronized release's earliest, one clock (the centre) or two (the ends) after the
       synchronizer's first stage. The release registers stand beside the synchronizer, so the
       order holds with at least 6.36 ns to spare at 6.25 ns.
     - ``make top-reset-order`` at both corners (fails at a 1.0 ns clock, where the ends' margin
       is -1.27 ns)
   * - V3
     - minor
     - ``coef_ready`` and ``code_strobe`` may stay active for up to two clocks after the pin
       falls, while the specification said "while ``rst_n`` is asserted".
     - The reset's assertion reaches every section within the pin's bound of two core periods;
       the statement stands for the synchronized reset.
     - ``core_reset``
   * - V4
     - minor
     - The skid entry is clocked on ``pin_beat && !ready_q``, wider than the specification's
       "cannot go on".
     - The copy of a beat that goes on is harmless, because the entry is empty then; the
       specification's register table gives the clock enable as the RTL has it.
     - The skid assertion in ``dmu_coef_load``; ``resync``
   * - V5
     - minor
     - The 0.5 ns margin of the held fields' bound was not measured.
     - The clock arrivals at the held fields against ``request``, and at the synchronizer's first
       stage against the registers that read, are reported from the routed top.
     - The release record (held-field skew)
   * - V6
     - minor
     - The interface description gave ``clk`` as 7.30 ns only.
     - It gives both grades.
     - Interface description

The reader recomputed and found sound: the bank and slot choice of the new
cycle 3 for both bank pairs, zero for a slot whose bank was not read and the
word register's zero after reset; the skid entry's look-ahead (ready is low
in every clock in which the input register holds, so the entry is empty
whenever a beat arrives); the held fields' derivation at both grades; and
``presetn`` alone in mid-access.
