// Control outputs of the slice netlist after reset

`timescale 1ns / 1ps

module reset_x_slice_tb;

  localparam real PERIOD = 7.3;
  localparam int BEATS = 135;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pix_valid = 1'b0;
  logic [59:0] pix_data = '0;
  logic pix_line_start = 1'b0;
  logic pix_frame_start = 1'b0;
  logic halo_left_valid = 1'b0;
  logic halo_right_valid = 1'b0;
  logic coef_valid = 1'b0;
  logic [9:0] coef_addr = '0;
  logic [63:0] coef_data = '0;
  logic ctl_line_found = 1'b0;
  logic [8:0] ctl_avail = '0;
  wire [47:0] code_data;
  wire code_strobe;
  wire stat_line_done;
  wire stat_underrun;
  wire stat_align;
  wire [3:0] scan_out;

  dmu_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out),
    .pix_valid(pix_valid),
    .pix_data(pix_data),
    .pix_line_start(pix_line_start),
    .pix_frame_start(pix_frame_start),
    .pix_commit(1'b0),
    .halo_left_valid(halo_left_valid),
    .halo_left_data(30'd0),
    .halo_right_valid(halo_right_valid),
    .halo_right_data(30'd0),
    .coef_valid(coef_valid),
    .coef_addr(coef_addr),
    .coef_data(coef_data),
    .cfg_valid(1'b0),
    .cfg_addr(5'd0),
    .cfg_data(32'd0),
    .ctl_line_found(ctl_line_found),
    .ctl_line_base(10'd0),
    .ctl_line_odd(1'b0),
    .ctl_avail(ctl_avail),
    .code_data(code_data),
    .code_strobe(code_strobe),
    .stat_line_done(stat_line_done),
    .stat_underrun(stat_underrun),
    .stat_align(stat_align)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  // Check every clock once the reset has reached the flops
  bit checking = 1'b0;
  int unknown = 0;
  int strobes = 0;
  int cycle = 0;

  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      if ($isunknown({code_strobe, stat_line_done, stat_underrun, stat_align})) begin
        if (unknown < 8)
          $display("reset_x: clock %0d: code_strobe %b stat_line_done %b stat_underrun %b stat_align %b", cycle,
                   code_strobe, stat_line_done, stat_underrun, stat_align);
        unknown++;
      end
      if (code_strobe === 1'b1)
        strobes++;
    end
  end

  task automatic line(bit frame, bit found);
    @(negedge clk);
    ctl_line_found = found;
    ctl_avail = found ? 9'd270 : 9'd0;
    for (int beat = 0; beat < BEATS; beat++) begin
      pix_valid = 1'b1;
      pix_line_start = (beat == 0);
      pix_frame_start = frame && (beat == 0);
      pix_data = {2{10'(beat), 10'(3 * beat), 10'(1023 - beat)}};
      halo_right_valid = (beat == 1);
      @(negedge clk);
    end
    pix_valid = 1'b0;
    pix_line_start = 1'b0;
    pix_frame_start = 1'b0;
    halo_right_valid = 1'b0;
    halo_left_valid = 1'b1;
    @(negedge clk);
    halo_left_valid = 1'b0;
    repeat (60) @(negedge clk);
  endtask

  initial begin
    $display("reset_x: slice netlist from unknown state, rst_n low for 8 clocks");
    repeat (2) @(negedge clk);
    checking = 1'b1;
    reset_x_gates::checking = 1'b1;
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(negedge clk);

    // Coefficient words for the first line, then a line with them and one without
    $display("reset_x: writing 270 coefficient words, then two lines");
    for (int word = 0; word < 270; word++) begin
      coef_valid = 1'b1;
      coef_addr = 10'(word);
      coef_data = {32'(word), 32'(~word)};
      @(negedge clk);
    end
    coef_valid = 1'b0;
    repeat (8) @(negedge clk);
    line(1'b1, 1'b1);
    line(1'b0, 1'b0);

    $display("reset_x: %0d code strobes, expected 270", strobes);
    $display("reset_x: %0d clock gates, %0d clocks with an unknown enable or gated clock", reset_x_gates::gates,
             reset_x_gates::unknown);
    if (unknown == 0 && strobes == 270 && reset_x_gates::gates > 0 && reset_x_gates::unknown == 0)
      $display("RESET_X PASS");
    else begin
      $display("RESET_X FAIL: %0d clocks with an unknown control output, %0d with an unknown gate", unknown,
               reset_x_gates::unknown);
      $error("control output unknown after reset");
    end
    $finish;
  end

endmodule
