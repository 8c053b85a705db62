// Demura engine slice

// rst_n also disables the assertions, which Verilator counts as a
// synchronous use of the reset.
// verilator lint_off SYNCASYNCNET
module dmu_slice #(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [3:0]              scan_in,
  output logic [3:0]              scan_out,

  input  logic                    pix_valid,
  input  logic [30*LANES/2-1:0]   pix_data,
  input  logic                    pix_line_start,
  input  logic                    pix_frame_start,
  input  logic                    pix_commit,
  input  logic                    halo_left_valid,
  input  logic [29:0]             halo_left_data,
  input  logic                    halo_right_valid,
  input  logic [29:0]             halo_right_data,

  input  logic                    coef_valid,
  input  logic [9:0]              coef_addr,
  input  logic [63:0]             coef_data,

  input  logic                    cfg_valid,
  input  logic [4:0]              cfg_addr,
  input  logic [31:0]             cfg_data,

  input  logic                    ctl_line_found,
  input  logic [9:0]              ctl_line_base,
  input  logic                    ctl_line_odd,
  input  logic [8:0]              ctl_avail,

  output logic [12*LANES-1:0]     code_data,
  output logic                    code_strobe,

  output logic                    stat_line_done,
  output logic                    stat_underrun,
  output logic                    stat_align
);

  // Scan chains are inserted and stitched in the layout flow.
  // verilator lint_off UNUSEDSIGNAL
  logic unused_test;
  assign unused_test = test_mode ^ (^scan_in);
  // verilator lint_on UNUSEDSIGNAL
  assign scan_out = 4'd0;

  // Pixel input
  logic         avail_freeze;
  logic         commit;
  logic         issue_valid;
  logic         issue_zero;
  logic [7:0]   issue_group;
  logic         issue_found;
  logic [9:0]   issue_base;
  logic         issue_odd;
  logic [119:0] issue_window;
  logic [1:0]   issue_lines_ended;
  logic         issue_align;

  dmu_pixel_in u_pixel_in (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .pix_valid(pix_valid),
    .pix_data(pix_data[59:0]),
    .pix_line_start(pix_line_start),
    .pix_frame_start(pix_frame_start),
    .pix_commit(pix_commit),
    .halo_left_valid(halo_left_valid),
    .halo_left_data(halo_left_data),
    .halo_right_valid(halo_right_valid),
    .halo_right_data(halo_right_data),
    .ctl_line_found(ctl_line_found),
    .ctl_line_base(ctl_line_base),
    .ctl_line_odd(ctl_line_odd),
    .avail_freeze(avail_freeze),
    .commit(commit),
    .issue_valid(issue_valid),
    .issue_zero(issue_zero),
    .issue_group(issue_group),
    .issue_found(issue_found),
    .issue_base(issue_base),
    .issue_odd(issue_odd),
    .issue_window(issue_window),
    .issue_lines_ended(issue_lines_ended),
    .issue_align(issue_align)
  );

  // Configuration
  logic [19:0]  map_even;
  logic [19:0]  map_odd;
  logic [71:0]  weights;
  logic [143:0] anchors;
  logic [143:0] recips;

  dmu_slice_regs u_slice_regs (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .commit(commit),
    .map_even(map_even),
    .map_odd(map_odd),
    .weights(weights),
    .anchors(anchors),
    .recips(recips)
  );

  // Bank controller and banks
  logic [3:0]   bank_read_enable;
  logic [3:0]   bank_write_enable;
  logic [31:0]  bank_row;
  logic [255:0] bank_write_data;
  logic [255:0] bank_read_data;
  logic [3:0]   bank_fresh;

  dmu_bank_ctrl u_bank_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .coef_valid(coef_valid),
    .coef_addr(coef_addr),
    .coef_data(coef_data),
    .ctl_avail(ctl_avail),
    .avail_freeze(avail_freeze),
    .issue_valid(issue_valid),
    .issue_zero(issue_zero),
    .issue_group(issue_group),
    .issue_found(issue_found),
    .issue_base(issue_base),
    .issue_lines_ended(issue_lines_ended),
    .issue_align(issue_align),
    .bank_read_enable(bank_read_enable),
    .bank_write_enable(bank_write_enable),
    .bank_row(bank_row),
    .bank_write_data(bank_write_data),
    .stat_line_done(stat_line_done),
    .stat_underrun(stat_underrun),
    .stat_align(stat_align)
  );

  for (genvar b = 0; b < 4; b++) begin : g_bank
    dmu_bank u_bank (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .read_enable(bank_read_enable[b]),
      .write_enable(bank_write_enable[b]),
      .row(bank_row[8*b +: 8]),
      .write_data(bank_write_data[64*b +: 64]),
      .read_data(bank_read_data[64*b +: 64]),
      .read_fresh(bank_fresh[b])
    );
  end

  // Gather crossbar
  logic [119:0] lane_taps;
  logic [7:0]   lane_colour;
  logic [7:0]   lane_slot;
  logic [7:0]   level_slot;
  logic [127:0] lane_coef;

  dmu_gather u_gather (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .window(issue_window),
    .odd(issue_odd),
    .map_even(map_even),
    .map_odd(map_odd),
    .lane_taps(lane_taps),
    .lane_colour(lane_colour),
    .lane_slot(lane_slot),
    .bank_data(bank_read_data),
    .bank_fresh(bank_fresh),
    .level_slot(level_slot),
    .lane_coef(lane_coef)
  );

  // Lanes, clock-gated while no group is in flight
  logic        lanes_busy;
  logic [47:0] lane_code;

  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic        lane_clk;
    logic [11:0] level;
    logic [1:0]  level_colour;

    dmu_clock_gate u_lane_gate (
      .clk(clk),
      .enable(lanes_busy),
      .scan_en(scan_en),
      .clk_gated(lane_clk)
    );

    dmu_render_lane u_render (
      .clk(lane_clk),
      .taps(lane_taps[30*l +: 30]),
      .colour(lane_colour[2*l +: 2]),
      .slot(lane_slot[2*l +: 2]),
      .weights(weights),
      .level(level),
      .level_colour(level_colour),
      .level_slot(level_slot[2*l +: 2])
    );

    dmu_correct_lane u_correct (
      .clk(lane_clk),
      .level(level),
      .colour(level_colour),
      .anchors(anchors),
      .recips(recips),
      .coef(lane_coef[32*l +: 32]),
      .code(lane_code[12*l +: 12])
    );
  end

  // Code output
  logic [5:0]  stage_valid;
  logic [5:0]  stage_zero;
  logic [47:0] stage_group;

  dmu_code_out u_code_out (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .issue_valid(issue_valid),
    .issue_zero(issue_zero),
    .issue_group(issue_group),
    .lane_code(lane_code),
    .lanes_busy(lanes_busy),
    .stage_valid(stage_valid),
    .stage_zero(stage_zero),
    .stage_group(stage_group),
    .code_data(code_data[47:0]),
    .code_strobe(code_strobe)
  );

  // Check that four lanes are asked for
  assert property (@(posedge clk) LANES == 4);

  // Read latency. A read leaves the bank address register one stage
  // after its group was issued, its words are in the read-capture
  // registers two clocks later, in the lane word registers three clocks
  // later and in the lane operand registers four clocks later, when the
  // same group is there. The history of reads is reset, so that nothing
  // before reset counts.
  logic [5:1][3:0] read_ago_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ago_q <= '0;
    end else begin
      read_ago_q <= {read_ago_q[4:1], bank_read_enable};
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_latency
    assert property (@(posedge clk) disable iff (!rst_n)
      !bank_read_enable[b] || (stage_valid[0] && !stage_zero[0]));
    assert property (@(posedge clk) disable iff (!rst_n)
      !read_ago_q[2][b] || bank_fresh[b]);
    assert property (@(posedge clk) disable iff (!rst_n)
      !read_ago_q[3][b] || lanes_busy);
    for (genvar k = 1; k < 6; k++) begin : g_stage
      assert property (@(posedge clk) disable iff (!rst_n)
        !read_ago_q[k][b] || (stage_valid[k]
                              && !stage_zero[k]
                              && stage_group[8*k +: 8] == $past(stage_group[0 +: 8], k)));
    end
  end

endmodule
