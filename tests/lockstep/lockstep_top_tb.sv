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
  logic [255:0] coef_data;
  logic         coef_frame_start, coef_valid;
  logic [11:0]  apb_addr;
  logic         apb_sel, apb_enable, apb_write;
  logic [31:0]  apb_wdata;

  // Outputs of both releases, in one vector each
  logic         coef_ready_gated, coef_ready_release;
  logic [191:0] code_gated, code_release;
  logic [3:0]   strobe_gated, strobe_release;
  logic [31:0]  rdata_gated, rdata_release;
  logic         ready_gated, ready_release, slverr_gated, slverr_release;
  logic [19:0]  scan_out_gated, scan_out_release;
  wire  [249:0] out_gated = {scan_out_gated, slverr_gated, ready_gated, rdata_gated, strobe_gated,
                             code_gated, coef_ready_gated};
  wire  [249:0] out_release = {scan_out_release, slverr_release, ready_release, rdata_release,
                               strobe_release, code_release, coef_ready_release};

  dmu_top u_new (
    .clk, .rst_n, .pclk, .presetn, .pix_data, .pix_valid, .pix_line_start, .pix_frame_start,
    .coef_data, .coef_frame_start, .coef_valid, .coef_ready(coef_ready_gated),
    .code_data(code_gated), .code_strobe(strobe_gated),
    .apb_addr, .apb_sel, .apb_enable, .apb_write, .apb_wdata,
    .apb_rdata(rdata_gated), .apb_ready(ready_gated), .apb_slverr(slverr_gated),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(20'd0), .scan_out(scan_out_gated)
  );

  r11_dmu_top u_old (
    .clk, .rst_n, .pclk, .presetn, .pix_data, .pix_valid, .pix_line_start, .pix_frame_start,
    .coef_data, .coef_frame_start, .coef_valid, .coef_ready(coef_ready_release),
    .code_data(code_release), .code_strobe(strobe_release),
    .apb_addr, .apb_sel, .apb_enable, .apb_write, .apb_wdata,
    .apb_rdata(rdata_release), .apb_ready(ready_release), .apb_slverr(slverr_release),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(20'd0), .scan_out(scan_out_release)
  );

  int frame_lines;
  int line, beat, gap;
  int skew [4];
  logic [3:0] dropped;
  logic [3:0] lead_start, lead_frame;
  logic [2:0] lead_valid_history [4];
  int coef_line, coef_beat;
  longint unsigned cycles, limit, mismatches;
  longint unsigned lines, strobes, resets, presets, accesses, commits, resyncs, coef_beats;

  function automatic logic chance(int per_million);
    return $urandom_range(999999) < per_million;
  endfunction

  initial begin
    if (!$value$plusargs("cycles=%d", limit)) limit = 200000;
    pix_data = '0; pix_valid = '0; pix_line_start = '0; pix_frame_start = '0;
    coef_data = '0; coef_frame_start = 1'b0; coef_valid = 1'b0;
    apb_addr = '0; apb_sel = 1'b0; apb_enable = 1'b0; apb_write = 1'b0; apb_wdata = '0;
    frame_lines = 8; line = 0; beat = 0; gap = 20; dropped = '0;
    for (int i = 0; i < 4; i++) skew[i] = 0;
    coef_line = 0; coef_beat = 0;
    cycles = 0; mismatches = 0;
    {lines, strobes, resets, presets, accesses, commits, resyncs, coef_beats} = '0;
    $display("lockstep: top, %0d clocks of random traffic", limit);

    // Turn the units' own assertions off, since random traffic breaks the input rules
    $assertoff(0, u_new);
    $assertoff(0, u_old);

    #1 rst_n = 1'b0; presetn = 1'b0;
    #100 rst_n = 1'b1; presetn = 1'b1;
  end

  // Reset the core domain alone now and then, for 1 to 20 clocks
  always @(posedge clk) begin
    if (rst_n && cycles > 100 && chance(60)) begin
      rst_n <= 1'b0;
      resets <= resets + 1;
      fork begin
        repeat ($urandom_range(1, 20)) @(posedge clk);
        #1.7 rst_n = 1'b1;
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

  // Send coefficient lines of 270 beats, framed by coef_frame_start, holding each beat until taken
  always @(posedge clk) begin
    if (coef_valid && coef_ready_release) begin
      coef_beats <= coef_beats + 1;
      coef_valid <= 1'b0;
      if (coef_beat == 269 || chance(200)) begin
        coef_beat <= 0;
        coef_line <= (coef_line + 1 >= frame_lines) ? 0 : coef_line + 1;
      end else begin
        coef_beat <= coef_beat + 1;
      end
    end
    if (!coef_valid || (coef_valid && coef_ready_release)) begin
      if (chance(800000)) begin
        coef_valid <= 1'b1;
        coef_frame_start <= (coef_line == 0 && coef_beat == 0) ? !chance(20000) : chance(50);
        coef_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      end else begin
        coef_valid <= 1'b0;
        coef_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        coef_frame_start <= $urandom;
      end
    end
  end

  // Run APB accesses at random times to random words of the map
  task automatic apb_access();
    logic [9:0] word;
    word = chance(50000) ? 10'($urandom) : 10'($urandom_range(32));
    apb_addr <= {word, 2'($urandom)};
    apb_write <= $urandom;
    apb_wdata <= $urandom;
    if (word == 10'h003) apb_wdata <= chance(900000) ? 32'($urandom_range(2, 12)) : $urandom;
    if (word == 10'h001) apb_wdata <= {30'($urandom), chance(200000), 1'($urandom)};
    apb_sel <= 1'b1;
    apb_enable <= 1'b0;
    @(posedge pclk);
    apb_enable <= 1'b1;
    @(posedge pclk);
    while (!(ready_release === 1'b1) && presetn) @(posedge pclk);
    if (apb_write && word == 10'h003) frame_lines = apb_wdata[11:0] == 0 ? 1 : apb_wdata[11:0];
    if (apb_write && word == 10'h001) begin
      commits += apb_wdata[0];
      resyncs += apb_wdata[1];
    end
    accesses++;
    apb_sel <= 1'b0;
    apb_enable <= 1'b0;
    apb_addr <= $urandom;
    apb_wdata <= $urandom;
    apb_write <= $urandom;
  endtask

  initial begin
    #200;
    forever begin
      @(posedge pclk);
      if (presetn && chance(50)) begin
        presetn <= 1'b0;
        presets++;
        repeat ($urandom_range(1, 6)) @(posedge pclk);
        #3.1 presetn = 1'b1;
      end else if (presetn && chance(30000)) begin
        apb_access();
      end
    end
  end

  // Compare every output on the falling edges of both clocks, in reset too
  task automatic compare(string edge_name);
    if (out_gated !== out_release) begin
      mismatches++;
      if (mismatches <= 10)
        $display("lockstep: mismatch at clock %0d (%s, rst_n %b, presetn %b): strobe %b / %b, code %h / %h, coef_ready %b / %b, apb %b%b %h / %b%b %h",
                 cycles, edge_name, rst_n, presetn, strobe_gated, strobe_release, code_gated, code_release,
                 coef_ready_gated, coef_ready_release, ready_gated, slverr_gated, rdata_gated,
                 ready_release, slverr_release, rdata_release);
    end
  endtask

  always @(negedge pclk) compare("pclk");

  always @(negedge clk) begin
    compare("clk");
    strobes += $countones(strobe_release);
    if (cycles % 50000 == 0 && cycles > 0)
      $display("lockstep: clock %0d, %0d lines, %0d mismatches", cycles, lines, mismatches);
    if (cycles >= limit || mismatches >= 10) begin
      $display("lockstep: %0d clocks, %0d lines, %0d strobes, %0d coefficient beats, %0d APB accesses, %0d commits, %0d resynchronizations, %0d core and %0d APB resets, %0d mismatches",
               cycles, lines, strobes, coef_beats, accesses, commits, resyncs, resets, presets, mismatches);
      if (mismatches == 0 && strobes > 0 && coef_beats > 0 && commits > 0 && resyncs > 0 && resets > 0 && presets > 0) begin
        $display("LOCKSTEP PASS");
      end else begin
        $display("LOCKSTEP FAIL");
        $error("lockstep: %0d mismatches", mismatches);
      end
      $finish;
    end
  end

endmodule
