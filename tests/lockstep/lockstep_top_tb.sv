// Top lockstep bench

`timescale 1ns/1ps
module lockstep_top_tb;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  always #3.65 clk = ~clk;
  initial begin
    #2.3;
    forever #10 pclk = ~pclk;
  end

  logic [239:0] pix_data;
  logic [3:0]   pix_valid, pix_line_start, pix_frame_start;
  logic [11:0]  apb_addr;
  logic         apb_write;
  logic [31:0]  apb_wdata;

  // Select and enable of each design, since each design's access is closed at its own apb_ready
  logic         apb_sel [2];
  logic         apb_enable [2];

  // Coefficient bus of each design, 0 the current RTL and 1 release 2.1
  logic [255:0] coef_data [2];
  logic         coef_frame_start [2];
  logic         coef_valid [2];
  logic         coef_ready [2];

  // Compared outputs of both designs. coef_ready is left out, because the current top registers
  // the bus at its pins and its ready falls and rises at other clocks than release 2.1's. Each design
  // takes the same beats in the same order from its own source instead.
  logic [191:0] code_new, code_old;
  logic [3:0]   strobe_new, strobe_old;
  logic [31:0]  rdata_new, rdata_old;
  logic         ready_new, ready_old, slverr_new, slverr_old;
  logic [19:0]  scan_out_new, scan_out_old;

  dmu_top u_new (
    .clk, .rst_n, .pclk, .presetn, .pix_data, .pix_valid, .pix_line_start, .pix_frame_start,
    .coef_data(coef_data[0]), .coef_frame_start(coef_frame_start[0]), .coef_valid(coef_valid[0]),
    .coef_ready(coef_ready[0]), .code_data(code_new), .code_strobe(strobe_new),
    .apb_addr, .apb_sel(apb_sel[0]), .apb_enable(apb_enable[0]), .apb_write, .apb_wdata,
    .apb_rdata(rdata_new), .apb_ready(ready_new), .apb_slverr(slverr_new),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(20'd0), .scan_out(scan_out_new)
  );

  r21_dmu_top u_old (
    .clk, .rst_n, .pclk, .presetn, .pix_data, .pix_valid, .pix_line_start, .pix_frame_start,
    .coef_data(coef_data[1]), .coef_frame_start(coef_frame_start[1]), .coef_valid(coef_valid[1]),
    .coef_ready(coef_ready[1]), .code_data(code_old), .code_strobe(strobe_old),
    .apb_addr, .apb_sel(apb_sel[1]), .apb_enable(apb_enable[1]), .apb_write, .apb_wdata,
    .apb_rdata(rdata_old), .apb_ready(ready_old), .apb_slverr(slverr_old),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(20'd0), .scan_out(scan_out_old)
  );

  // A slice's codes leave this many clocks after their group is issued
  localparam int CODE_DELAY = 7;
  // RING may read this many words apart. The current RTL holds up to two more beats on their way to
  // the ring (pin registers and skid entry), and its coef_ready keeps room for them, so it can stop
  // taking beats up to two beats earlier when the ring is nearly full.
  localparam int RING_SLACK = 4;
  localparam int APB_TIMEOUT = 100;

  int frame_lines;
  int line, beat, gap;
  int skew [4];
  logic [3:0] dropped;
  logic [3:0] lead_start, lead_frame;
  logic [2:0] lead_valid_history [4];
  int coef_line, coef_beat;
  logic [255:0] beat_data [$];
  logic         beat_mark [$];
  int           beat_gap [$];
  longint unsigned beat_base = 0;
  longint unsigned cycles, limit, mismatches;
  longint unsigned lines, strobes, resets, presets, accesses, commits, resyncs;
  longint unsigned coef_beats [2];
  longint unsigned next_beat [2];
  int idle [2];
  longint unsigned underruns [2];
  longint unsigned underrun_clocks, underrun_clocks_same_beats, excused_codes, bounded_reads;
  logic [3:0] presence_history [0:CODE_DELAY];
  logic [3:0] underrun_split;
  logic ring_on_bus, status_on_bus, reset_on_bus, apb_excused, write_open, core_reset_on;
  longint unsigned reset_accesses;
  int ring_spread;

  function automatic logic chance(int per_million);
    return $urandom_range(999999) < per_million;
  endfunction

  initial begin
    if (!$value$plusargs("cycles=%d", limit)) limit = 200000;
    pix_data = '0; pix_valid = '0; pix_line_start = '0; pix_frame_start = '0;
    for (int side = 0; side < 2; side++) begin
      coef_data[side] = '0;
      coef_frame_start[side] = 1'b0;
      coef_valid[side] = 1'b0;
      coef_beats[side] = 0;
      underruns[side] = 0;
    end
    apb_addr = '0; apb_write = 1'b0; apb_wdata = '0;
    apb_sel = '{1'b0, 1'b0};
    apb_enable = '{1'b0, 1'b0};
    frame_lines = 8; line = 0; beat = 0; gap = 20; dropped = '0;
    for (int i = 0; i < 4; i++) skew[i] = 0;
    coef_line = 0; coef_beat = 0;
    draw_beats(0);
    for (int side = 0; side < 2; side++) begin
      next_beat[side] = 0;
      idle[side] = beat_gap[0];
    end
    cycles = 0; mismatches = 0;
    {underrun_clocks, underrun_clocks_same_beats, excused_codes, bounded_reads} = '0;
    for (int depth = 0; depth <= CODE_DELAY; depth++) presence_history[depth] = '0;
    underrun_split = '0;
    ring_on_bus = 1'b0;
    status_on_bus = 1'b0;
    reset_on_bus = 1'b0;
    apb_excused = 1'b0;
    write_open = 1'b0;
    core_reset_on = 1'b0;
    reset_accesses = 0;
    ring_spread = 0;
    {lines, strobes, resets, presets, accesses, commits, resyncs} = '0;
    $display("lockstep: top, %0d clocks of random traffic", limit);

    // Turn the units' own assertions off, since random traffic breaks the input rules
    $assertoff(0, u_new);
    $assertoff(0, u_old);

    #1 rst_n = 1'b0; presetn = 1'b0;
    #100 rst_n = 1'b1; presetn = 1'b1;
  end

  // Reset the core domain alone now and then, for 1 to 20 clocks. No reset starts while an APB
  // write is open, because the current bridge serves a write that meets a core reset once the core
  // is back where release 2.1's fails, and the two designs would then hold different registers.
  always @(posedge clk) begin
    if (rst_n && cycles > 100 && !write_open && chance(60)) begin
      core_reset_on = 1'b1;
      rst_n <= 1'b0;
      resets <= resets + 1;
      fork begin
        repeat ($urandom_range(1, 20)) @(posedge clk);
        #1.7 rst_n = 1'b1;
        core_reset_on = 1'b0;
      end join_none
    end
  end

  // Send pixel lines of 135 beats with per-stream skews, cut lines and dropped streams
  logic [3:0] start_pipe [0:20];
  logic [3:0] frame_pipe [0:20];
  logic       valid_pipe [0:20];
  always @(posedge clk) begin
    cycles <= cycles + 1;
    for (int depth = 20; depth > 0; depth--) begin
      start_pipe[depth] <= start_pipe[depth - 1];
      frame_pipe[depth] <= frame_pipe[depth - 1];
      valid_pipe[depth] <= valid_pipe[depth - 1];
    end
    start_pipe[0] <= '0;
    frame_pipe[0] <= '0;
    valid_pipe[0] <= 1'b0;
    if (beat == 0) begin
      if (gap > 0) begin
        gap <= gap - 1;
      end else begin
        beat <= 1;
        lines <= lines + 1;
        valid_pipe[0] <= 1'b1;
        for (int i = 0; i < 4; i++) begin
          skew[i] = chance(20000) ? $urandom_range(20) : chance(300000) ? $urandom_range(4) : 0;
          dropped[i] = chance(10000);
        end
        if (line == 0 || chance(5000)) begin
          frame_pipe[0] <= ~dropped;
          line <= 1;
        end else begin
          start_pipe[0] <= ~dropped;
          line <= (line + 1 >= frame_lines + (chance(50000) ? 1 : 0)) ? 0 : line + 1;
        end
      end
    end else begin
      valid_pipe[0] <= !chance(3000);
      if (chance(1000)) begin
        start_pipe[0] <= 4'hF;
        beat <= 1;
      end else if (beat >= 134 + (chance(20000) ? $urandom_range(3) : 0)) begin
        beat <= 0;
        gap <= chance(200000) ? $urandom_range(2) : $urandom_range(300);
      end else begin
        beat <= beat + 1;
      end
    end
    for (int i = 0; i < 4; i++) begin
      pix_line_start[i] <= start_pipe[skew[i]][i];
      pix_frame_start[i] <= frame_pipe[skew[i]][i];
      pix_valid[i] <= valid_pipe[skew[i]] || chance(2000);
    end
    pix_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  end

  // Draw coefficient lines of 270 beats, framed by coef_frame_start, each beat with the clocks of
  // coef_valid low before it. Both sources read the one sequence, which grows when the first of them
  // needs a beat and drops what both have sent.
  function automatic void draw_beats(longint unsigned index);
    int gap;
    while (beat_base + beat_data.size() <= index) begin
      gap = 0;
      while (chance(200000)) gap++;
      beat_gap.push_back(gap);
      beat_mark.push_back((coef_line == 0 && coef_beat == 0) ? !chance(20000) : chance(50));
      beat_data.push_back({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
      if (coef_beat == 269 || chance(200)) begin
        coef_beat = 0;
        coef_line = (coef_line + 1 >= frame_lines) ? 0 : coef_line + 1;
      end else begin
        coef_beat++;
      end
    end
  endfunction

  // Offer each design its next beat, held until its own coef_ready takes it, and junk between beats
  task automatic coefficient_source(int side);
    logic taken;
    taken = coef_valid[side] && coef_ready[side];
    if (taken) begin
      coef_beats[side]++;
      next_beat[side]++;
      draw_beats(next_beat[side]);
      idle[side] = beat_gap[next_beat[side] - beat_base];
    end
    if (!coef_valid[side] || taken) begin
      if (idle[side] > 0) begin
        idle[side]--;
        coef_valid[side] <= 1'b0;
        coef_frame_start[side] <= $urandom;
        coef_data[side] <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      end else begin
        coef_valid[side] <= 1'b1;
        coef_frame_start[side] <= beat_mark[next_beat[side] - beat_base];
        coef_data[side] <= beat_data[next_beat[side] - beat_base];
      end
    end
  endtask

  always @(posedge clk) begin
    coefficient_source(0);
    coefficient_source(1);
    while (beat_base < next_beat[0] && beat_base < next_beat[1]) begin
      void'(beat_data.pop_front());
      void'(beat_mark.pop_front());
      void'(beat_gap.pop_front());
      beat_base++;
    end
  end

  // A core reset, from its start until both bridges see the core ready again. The current bridge
  // clears its view of the core at the reset itself, where release 2.1's synchronizer passes the
  // reset on two pclk edges later, and each core re-arms 16 clocks after its bridge has let the
  // request go.
  function automatic logic core_reset_near();
    return core_reset_on || !rst_n || u_new.u_apb_bridge.core_ready_seen !== 1'b1
           || u_old.u_apb_bridge.core_ready_seen !== 1'b1;
  endfunction

  // Run APB accesses at random times to random words of the map, one at a time on both designs.
  // An access that meets a core reset may end differently by design: the current bridge ends an
  // access whose acknowledge is still on its way with an error, and it waits for the core where
  // release 2.1 starts on its stale view and fails.
  task automatic apb_access();
    logic [9:0] word;
    logic write;
    logic owed;
    logic [1:0] done;
    logic [32:0] response [2];
    int waited, spread;

    // Make sure of a commit and a resynchronization in a run that has had none in its first half
    owed = cycles > limit / 2 && (commits == 0 || resyncs == 0);
    word = (owed && chance(200000)) ? 10'h001 : chance(50000) ? 10'($urandom) : 10'($urandom_range(32));
    apb_addr <= {word, 2'($urandom)};
    write = 1'($urandom) || (owed && word == 10'h001);

    // Only read near a core reset, because a write that one bridge serves and the other fails, or
    // serves at another clock, would leave the two designs apart
    if (core_reset_near()) write = 1'b0;
    write_open = write;
    apb_write <= write;
    apb_wdata <= $urandom;
    if (word == 10'h003) apb_wdata <= chance(900000) ? 32'($urandom_range(2, 12)) : $urandom;
    if (word == 10'h001)
      apb_wdata <= {30'($urandom), chance(200000) || (owed && resyncs == 0), 1'($urandom) || (owed && commits == 0)};

    // Note reads of RING and STATUS, whose data stays on apb_rdata up to the next access
    if (!write && word == 10'h004) ring_on_bus = 1'b1;
    if (!write && word == 10'h002) status_on_bus = 1'b1;
    apb_excused = core_reset_near();
    for (int side = 0; side < 2; side++) begin
      apb_sel[side] <= 1'b1;
      apb_enable[side] <= 1'b0;
    end
    @(posedge pclk);
    for (int side = 0; side < 2; side++) apb_enable[side] <= 1'b1;
    @(posedge pclk);

    // Close each design's access at its own apb_ready
    done = 2'b00;
    waited = 0;
    while (done != 2'b11 && presetn) begin
      if (core_reset_near()) apb_excused = 1'b1;
      if (!done[0] && ready_new === 1'b1) begin
        done[0] = 1'b1;
        response[0] = {slverr_new, rdata_new};
        apb_sel[0] <= 1'b0;
        apb_enable[0] <= 1'b0;
      end
      if (!done[1] && ready_old === 1'b1) begin
        done[1] = 1'b1;
        response[1] = {slverr_old, rdata_old};
        apb_sel[1] <= 1'b0;
        apb_enable[1] <= 1'b0;
      end
      if (done != 2'b11) begin
        if (++waited > APB_TIMEOUT) begin
          mismatches++;
          $display("lockstep: mismatch at clock %0d: no apb_ready after %0d pclk cycles (designs done %b)",
                   cycles, APB_TIMEOUT, done);
          break;
        end
        @(posedge pclk);
      end
    end

    // Judge an access that met a core reset by its responses: they must agree, or one of them must
    // be an error that reads 0
    if (done == 2'b11 && apb_excused && response[0] !== response[1]) begin
      reset_accesses++;
      if (response[0] !== {1'b1, 32'd0} && response[1] !== {1'b1, 32'd0}) begin
        mismatches++;
        $display("lockstep: mismatch at clock %0d: access to %h near a core reset ends with %h / %h",
                 cycles, word, response[0], response[1]);
      end else if (reset_accesses <= 5) begin
        $display("lockstep: access to %h near a core reset ends with %h / %h at clock %0d",
                 word, response[0], response[1], cycles);
      end
    end
    if (done == 2'b11 && !apb_excused && response[0] !== response[1] && !write && (word == 10'h004 || word == 10'h002)) begin
      bounded_reads++;
      spread = int'(response[0][10:0]) - int'(response[1][10:0]);
      if (word == 10'h004 && (spread > ring_spread || -spread > ring_spread)) ring_spread = spread < 0 ? -spread : spread;
      if (bounded_reads <= 5)
        $display("lockstep: read of %s at clock %0d within its bounds: %h / %h", word == 10'h004 ? "RING" : "STATUS",
                 cycles, response[0][31:0], response[1][31:0]);
    end
    reset_on_bus = done == 2'b11 && apb_excused && response[0] !== response[1];
    write_open = 1'b0;
    ring_on_bus = !write && word == 10'h004;
    status_on_bus = !write && word == 10'h002;
    apb_excused = 1'b0;

    if (apb_write && word == 10'h003) frame_lines = apb_wdata[11:0] == 0 ? 1 : apb_wdata[11:0];
    if (apb_write && word == 10'h001) begin
      commits += apb_wdata[0];
      resyncs += apb_wdata[1];
    end
    accesses++;
    for (int side = 0; side < 2; side++) begin
      apb_sel[side] <= 1'b0;
      apb_enable[side] <= 1'b0;
    end
    apb_addr <= $urandom;
    apb_wdata <= $urandom;
    apb_write <= $urandom;
  endtask

  initial begin
    #200;
    forever begin
      @(posedge pclk);
      if (presetn && (chance(50) || (presets == 0 && cycles > limit / 2 && chance(5000)))) begin
        presetn <= 1'b0;
        presets++;
        repeat ($urandom_range(1, 6)) @(posedge pclk);
        #3.1 presetn = 1'b1;
      end else if (presetn && chance(30000)) begin
        apb_access();
      end
    end
  end

  // Judge read data that differs. RING may lag by the beats in flight, and the UNDERRUN bits of
  // STATUS may differ for a slice whose underruns have differed.
  function automatic logic read_excused();
    logic [31:0] other_bits;
    int words, lines;
    if (ring_on_bus) begin
      other_bits = 32'hFFF8_F800;
      words = int'(rdata_new[10:0]) - int'(rdata_old[10:0]);
      lines = int'(rdata_new[18:16]) - int'(rdata_old[18:16]);
      if ((rdata_new & other_bits) === (rdata_old & other_bits) && !$isunknown({rdata_new, rdata_old})
          && words >= -RING_SLACK && words <= RING_SLACK && lines >= -1 && lines <= 1)
        return 1'b1;
    end
    if (status_on_bus) begin
      other_bits = ~{28'd0, underrun_split};
      if ((rdata_new & other_bits) === (rdata_old & other_bits))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Compare the outputs on the falling edges of both clocks, in reset too, the codes and scan_out
  // only on clk's, since they change only with clk. A slice's codes are excused where the designs
  // found different words of their group present, and the APB outputs as above.
  task automatic compare(string edge_name);
    logic differs;
    logic [3:0] excused;
    differs = 1'b0;
    excused = '0;
    if (edge_name == "clk") begin
      for (int s = 0; s < 4; s++) begin
        if ({strobe_new[s], code_new[48*s +: 48]} !== {strobe_old[s], code_old[48*s +: 48]}) begin
          if (presence_history[CODE_DELAY][s]) excused[s] = 1'b1;
          else differs = 1'b1;
        end
      end
      excused_codes += $countones(excused);
      if (scan_out_new !== scan_out_old) differs = 1'b1;
    end
    if ({ready_new, slverr_new} !== {ready_old, slverr_old} && !apb_excused) differs = 1'b1;
    if (rdata_new !== rdata_old && !apb_excused && !reset_on_bus && !read_excused()) differs = 1'b1;
    if (differs) begin
      mismatches++;
      if (mismatches <= 10)
        $display("lockstep: mismatch at clock %0d (%s, rst_n %b, presetn %b): strobe %b / %b, code %h / %h, apb %b%b %h / %b%b %h, scan_out %h / %h, beats %0d / %0d, underrun pulses %0d / %0d",
                 cycles, edge_name, rst_n, presetn, strobe_new, strobe_old, code_new, code_old,
                 ready_new, slverr_new, rdata_new, ready_old, slverr_old, rdata_old, scan_out_new, scan_out_old,
                 coef_beats[0], coef_beats[1], underruns[0], underruns[1]);
    end
  endtask

  always @(negedge pclk) compare("pclk");

  // Issued groups of each slice in both designs: real group, low word present, high word present.
  // A group takes zero offsets for a word not yet present, and the current RTL's words reach the
  // ring a clock later, so a group that the ring's loading races may differ in its codes.
  wire [3:0][2:0] issue_new = {
    {u_new.u_slice3.u_bank_ctrl.real_group, u_new.u_slice3.u_bank_ctrl.present_low, u_new.u_slice3.u_bank_ctrl.present_high},
    {u_new.u_slice2.u_bank_ctrl.real_group, u_new.u_slice2.u_bank_ctrl.present_low, u_new.u_slice2.u_bank_ctrl.present_high},
    {u_new.u_slice1.u_bank_ctrl.real_group, u_new.u_slice1.u_bank_ctrl.present_low, u_new.u_slice1.u_bank_ctrl.present_high},
    {u_new.u_slice0.u_bank_ctrl.real_group, u_new.u_slice0.u_bank_ctrl.present_low, u_new.u_slice0.u_bank_ctrl.present_high}};
  wire [3:0][2:0] issue_old = {
    {u_old.u_slice3.u_bank_ctrl.real_group, u_old.u_slice3.u_bank_ctrl.present_low, u_old.u_slice3.u_bank_ctrl.present_high},
    {u_old.u_slice2.u_bank_ctrl.real_group, u_old.u_slice2.u_bank_ctrl.present_low, u_old.u_slice2.u_bank_ctrl.present_high},
    {u_old.u_slice1.u_bank_ctrl.real_group, u_old.u_slice1.u_bank_ctrl.present_low, u_old.u_slice1.u_bank_ctrl.present_high},
    {u_old.u_slice0.u_bank_ctrl.real_group, u_old.u_slice0.u_bank_ctrl.present_low, u_old.u_slice0.u_bank_ctrl.present_high}};

  // Keep the groups whose words were present differently, and report the clocks in which the
  // designs' ring underruns differ
  always @(negedge clk) begin
    for (int depth = CODE_DELAY; depth > 0; depth--) presence_history[depth] = presence_history[depth - 1];
    for (int s = 0; s < 4; s++)
      presence_history[0][s] = issue_new[s][2] && issue_old[s][2] && issue_new[s][1:0] !== issue_old[s][1:0];
    underruns[0] += $countones(u_new.stat_underrun);
    underruns[1] += $countones(u_old.stat_underrun);
    if (u_new.stat_underrun !== u_old.stat_underrun) begin
      underrun_split |= u_new.stat_underrun ^ u_old.stat_underrun;
      underrun_clocks++;
      if (coef_beats[0] == coef_beats[1]) underrun_clocks_same_beats++;
      if (underrun_clocks <= 5)
        $display("lockstep: underrun differs at clock %0d (rst_n %b): slices %b / %b, beats %0d / %0d",
                 cycles, rst_n, u_new.stat_underrun, u_old.stat_underrun, coef_beats[0], coef_beats[1]);
    end
    compare("clk");
  end

  always @(negedge clk) begin
    strobes += $countones(strobe_old);
    if (cycles % 50000 == 0 && cycles > 0)
      $display("lockstep: clock %0d, %0d lines, %0d mismatches", cycles, lines, mismatches);
    if (cycles >= limit || mismatches >= 10) begin
      $display("lockstep: underruns differ in %0d clocks, %0d of them with as many beats taken by both designs, %0d codes excused",
               underrun_clocks, underrun_clocks_same_beats, excused_codes);
      $display("lockstep: %0d reads of RING or STATUS within their bounds, RING apart by up to %0d words, %0d accesses near a core reset ended differently",
               bounded_reads, ring_spread, reset_accesses);
      $display("lockstep: %0d clocks, %0d lines, %0d strobes, %0d / %0d coefficient beats, %0d / %0d underrun pulses, %0d APB accesses, %0d commits, %0d resynchronizations, %0d core and %0d APB resets, %0d mismatches",
               cycles, lines, strobes, coef_beats[0], coef_beats[1], underruns[0], underruns[1],
               accesses, commits, resyncs, resets, presets, mismatches);
      if (mismatches == 0 && strobes > 0 && coef_beats[0] > 0 && coef_beats[1] > 0 && commits > 0 && resyncs > 0
          && resets > 0 && presets > 0) begin
        $display("LOCKSTEP PASS");
      end else begin
        $display("LOCKSTEP FAIL");
        $error("lockstep: %0d mismatches", mismatches);
      end
      $finish;
    end
  end

endmodule
