// Slice lockstep bench

`timescale 1ns/1ps
module lockstep_slice_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  always #3.65 clk = ~clk;

  logic         pix_valid, pix_line_start, pix_frame_start, pix_commit;
  logic [59:0]  pix_data;
  logic         halo_left_valid, halo_right_valid;
  logic [29:0]  halo_left_data, halo_right_data;
  logic         coef_valid;
  logic [9:0]   coef_addr;
  logic [63:0]  coef_data;
  logic         cfg_valid;
  logic [4:0]   cfg_addr;
  logic [31:0]  cfg_data;
  logic         ctl_line_found, ctl_line_odd;
  logic [9:0]   ctl_line_base;
  logic [8:0]   ctl_avail;

  // Outputs of both releases, in one vector each
  logic [47:0] code_gated, code_release;
  logic        strobe_gated, strobe_release;
  logic [2:0]  stat_gated, stat_release;
  logic [3:0]  scan_out_gated, scan_out_release;
  wire  [55:0] out_gated = {scan_out_gated, stat_gated, strobe_gated, code_gated};
  wire  [55:0] out_release = {scan_out_release, stat_release, strobe_release, code_release};

  dmu_slice u_new (
    .clk, .rst_n, .scan_en(1'b0), .test_mode(1'b0), .scan_in(4'd0), .scan_out(scan_out_gated),
    .pix_valid, .pix_data, .pix_line_start, .pix_frame_start, .pix_commit,
    .halo_left_valid, .halo_left_data, .halo_right_valid, .halo_right_data,
    .coef_valid, .coef_addr, .coef_data, .cfg_valid, .cfg_addr, .cfg_data,
    .ctl_line_found, .ctl_line_base, .ctl_line_odd, .ctl_avail,
    .code_data(code_gated), .code_strobe(strobe_gated),
    .stat_line_done(stat_gated[0]), .stat_underrun(stat_gated[1]), .stat_align(stat_gated[2])
  );

  r21_dmu_slice u_old (
    .clk, .rst_n, .scan_en(1'b0), .test_mode(1'b0), .scan_in(4'd0), .scan_out(scan_out_release),
    .pix_valid, .pix_data, .pix_line_start, .pix_frame_start, .pix_commit,
    .halo_left_valid, .halo_left_data, .halo_right_valid, .halo_right_data,
    .coef_valid, .coef_addr, .coef_data, .cfg_valid, .cfg_addr, .cfg_data,
    .ctl_line_found, .ctl_line_base, .ctl_line_odd, .ctl_avail,
    .code_data(code_release), .code_strobe(strobe_release),
    .stat_line_done(stat_release[0]), .stat_underrun(stat_release[1]), .stat_align(stat_release[2])
  );

  int beat;
  int gap;
  int coef_next;
  longint unsigned cycles, limit, mismatches;
  longint unsigned lines, strobes, resets, commits, cfg_writes, underruns, align_pulses;

  function automatic logic chance(int per_million);
    return $urandom_range(999999) < per_million;
  endfunction

  initial begin
    if (!$value$plusargs("cycles=%d", limit)) limit = 400000;
    {pix_valid, pix_line_start, pix_frame_start, pix_commit, halo_left_valid, halo_right_valid} = '0;
    {coef_valid, cfg_valid, ctl_line_found, ctl_line_odd} = '0;
    pix_data = '0; halo_left_data = '0; halo_right_data = '0; coef_addr = '0; coef_data = '0;
    cfg_addr = '0; cfg_data = '0; ctl_line_base = '0; ctl_avail = '0;
    beat = 0; gap = 10; coef_next = 0;
    cycles = 0; mismatches = 0;
    {lines, strobes, resets, commits, cfg_writes, underruns, align_pulses} = '0;
    $display("lockstep: slice, %0d clocks of random traffic", limit);

    // Turn the slices' own assertions off. The random coefficient writes may meet a read of
    // their row, which the top's ring never allows, and both releases then go on alike.
    $assertoff(0, u_new);
    $assertoff(0, u_old);
    #1 rst_n = 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
  end

  // Drive new inputs after each edge
  always @(posedge clk) begin
    cycles <= cycles + 1;

    // Reset the slice now and then
    if (rst_n && chance(100)) begin
      rst_n <= 1'b0;
      resets <= resets + 1;
    end else if (!rst_n && chance(300000)) begin
      rst_n <= 1'b1;
    end

    // Send lines of 135 beats with gaps, cut lines and stray beats
    pix_line_start <= 1'b0; pix_frame_start <= 1'b0; pix_commit <= 1'b0; pix_valid <= 1'b0;
    pix_data <= {$urandom, $urandom};
    if (beat == 0) begin
      if (gap > 0) begin
        gap <= gap - 1;
        pix_valid <= chance(3000);
      end else begin
        pix_valid <= 1'b1;
        beat <= 1;
        lines <= lines + 1;
        if (chance(150000)) begin
          pix_frame_start <= 1'b1;
          pix_commit <= chance(500000);
        end else begin
          pix_line_start <= 1'b1;
        end
        ctl_line_found <= !chance(100000);
        ctl_line_base <= 10'($urandom) & 10'h3FE;
        ctl_line_odd <= $urandom;
      end
    end else begin
      pix_valid <= !chance(5000);
      if (chance(2000)) begin
        pix_line_start <= 1'b1;
        beat <= 1;
        ctl_line_base <= 10'($urandom) & 10'h3FE;
      end else if (beat >= 135 + (chance(20000) ? 1 : 0)) begin
        beat <= 0;
        pix_valid <= chance(50000);
        gap <= chance(300000) ? 0 : chance(500000) ? $urandom_range(40) : $urandom_range(260);
      end else begin
        beat <= beat + 1;
      end
    end
    ctl_avail <= chance(100000) ? 9'($urandom_range(270)) : (chance(300000) ? 9'd270 : ctl_avail);
    if (pix_frame_start && pix_commit) commits <= commits + 1;

    // Send halos around line starts and at random
    halo_left_valid <= chance(beat == 135 || beat == 0 ? 300000 : 8000);
    halo_right_valid <= chance(beat < 34 || beat == 135 ? 40000 : 8000);
    halo_left_data <= 30'($urandom);
    halo_right_data <= 30'($urandom);

    // Write coefficients mostly in ring order, sometimes in bursts on one bank
    coef_valid <= chance(700000);
    coef_data <= {$urandom, $urandom};
    if (chance(5000)) coef_next = $urandom_range(1023);
    coef_addr <= chance(20000) ? coef_addr : 10'(coef_next);
    if (coef_valid) coef_next = (coef_next + 1) % 1024;

    // Write any configuration word at any time
    cfg_valid <= chance(20000);
    cfg_addr <= $urandom;
    cfg_data <= $urandom;
    if (cfg_valid) cfg_writes <= cfg_writes + 1;
  end

  // Compare every output on the falling edge, in reset too
  always @(negedge clk) begin
    if (out_gated !== out_release) begin
      mismatches = mismatches + 1;
      if (mismatches <= 10)
        $display("lockstep: mismatch at clock %0d (rst_n %b): code %h / %h, strobe %b / %b, stat %b / %b, scan_out %h / %h",
                 cycles, rst_n, code_gated, code_release, strobe_gated, strobe_release,
                 stat_gated, stat_release, scan_out_gated, scan_out_release);
    end
    if (strobe_release) strobes = strobes + 1;
    if (stat_release[1]) underruns = underruns + 1;
    if (stat_release[2]) align_pulses = align_pulses + 1;
    if (cycles % 100000 == 0 && cycles > 0)
      $display("lockstep: clock %0d, %0d lines, %0d mismatches", cycles, lines, mismatches);
    if (cycles >= limit || mismatches >= 10) begin
      $display("lockstep: %0d clocks, %0d lines, %0d strobes, %0d commits, %0d configuration writes, %0d resets, %0d underrun and %0d align pulses, %0d mismatches",
               cycles, lines, strobes, commits, cfg_writes, resets, underruns, align_pulses, mismatches);
      if (mismatches == 0 && strobes > 0 && commits > 0 && resets > 0) begin
        $display("LOCKSTEP PASS");
      end else begin
        $display("LOCKSTEP FAIL");
        $error("lockstep: %0d mismatches", mismatches);
      end
      $finish;
    end
  end

endmodule
