// Control outputs of the top netlist after reset

`timescale 1ns / 1ps

module reset_x_top_tb;

  localparam real PERIOD = 7.3;
  localparam real APB_PERIOD = 20.0;
  localparam int BEATS = 135;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic [239:0] pix_data = '0;
  logic [3:0] pix_valid = '0;
  logic [3:0] pix_line_start = '0;
  logic [3:0] pix_frame_start = '0;
  logic [255:0] coef_data = '0;
  logic coef_frame_start = 1'b0;
  logic coef_valid = 1'b0;
  wire coef_ready;
  wire [191:0] code_data;
  wire [3:0] code_strobe;
  logic [11:0] apb_addr = '0;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [31:0] apb_wdata = '0;
  wire [31:0] apb_rdata;
  wire apb_ready;
  wire apb_slverr;
  wire [19:0] scan_out;

  dmu_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .pix_data(pix_data),
    .pix_valid(pix_valid),
    .pix_line_start(pix_line_start),
    .pix_frame_start(pix_frame_start),
    .coef_data(coef_data),
    .coef_frame_start(coef_frame_start),
    .coef_valid(coef_valid),
    .coef_ready(coef_ready),
    .code_data(code_data),
    .code_strobe(code_strobe),
    .apb_addr(apb_addr),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  initial begin
    #3.1;
    forever #(APB_PERIOD / 2.0) pclk = ~pclk;
  end

  // Check every clock of each domain once the resets have reached the flops
  bit checking = 1'b0;
  int unknown = 0;
  int strobes = 0;
  int cycle = 0;

  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      if ($isunknown({code_strobe, coef_ready})) begin
        if (unknown < 8)
          $display("reset_x: clock %0d: code_strobe %b coef_ready %b", cycle, code_strobe, coef_ready);
        unknown++;
      end
      if (code_strobe === 4'hF)
        strobes++;
    end
  end

  always @(negedge pclk) begin
    if (checking && $isunknown({apb_ready, apb_slverr})) begin
      if (unknown < 8)
        $display("reset_x: pclk at %0t: apb_ready %b apb_slverr %b", $realtime, apb_ready, apb_slverr);
      unknown++;
    end
  end

  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data);
    int waited;
    @(negedge pclk);
    apb_sel = 1'b1;
    apb_write = write;
    apb_addr = address;
    apb_wdata = data;
    @(negedge pclk);
    apb_enable = 1'b1;
    waited = 0;
    while (apb_ready !== 1'b1 && waited < 200) begin
      @(negedge pclk);
      waited++;
    end
    $display("reset_x: APB %s of %h ended after %0d pclk cycles, apb_slverr %b, apb_rdata %h",
             write ? "write" : "read", address, waited + 2, apb_slverr, apb_rdata);
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
  endtask

  // One line of all four streams, aligned
  task automatic line(bit frame);
    for (int beat = 0; beat < BEATS; beat++) begin
      pix_valid = 4'hF;
      pix_line_start = {4{beat == 0}};
      pix_frame_start = {4{frame && beat == 0}};
      pix_data = {8{10'(beat), 10'(2 * beat), 10'(1023 - beat)}};
      @(negedge clk);
    end
    pix_valid = '0;
    pix_line_start = '0;
    pix_frame_start = '0;
    repeat (100) @(negedge clk);
  endtask

  initial begin
    $display("reset_x: top netlist from unknown state, rst_n and presetn low for 8 clocks");
    repeat (2) @(negedge clk);
    checking = 1'b1;
    reset_x_gates::checking = 1'b1;
    repeat (6) @(negedge clk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (40) @(negedge clk);

    // Registers, then a line of coefficients and two pixel lines
    apb_access(1'b0, 12'h000, 32'd0);
    apb_access(1'b1, 12'h00C, 32'd2);
    apb_access(1'b0, 12'h00C, 32'd0);
    $display("reset_x: sending a marked line of coefficients");
    @(negedge clk);
    for (int beat = 0; beat < 270;) begin
      coef_valid = 1'b1;
      coef_frame_start = (beat == 0);
      coef_data = {8{32'(beat)}};
      #1;
      if (coef_ready === 1'b1)
        beat++;
      @(negedge clk);
    end
    coef_valid = 1'b0;
    coef_frame_start = 1'b0;
    repeat (40) @(negedge clk);
    $display("reset_x: sending two pixel lines");
    line(1'b1);
    line(1'b0);
    apb_access(1'b0, 12'h008, 32'd0);

    $display("reset_x: %0d code strobes in all four slices, expected 270", strobes);
    $display("reset_x: %0d clock gates, %0d clocks with an unknown enable or gated clock", reset_x_gates::gates,
             reset_x_gates::unknown);
    if (unknown == 0 && strobes == 270 && reset_x_gates::gates > 0 && reset_x_gates::unknown == 0)
      $display("RESET_X PASS");
    else begin
      $display("RESET_X FAIL: %0d cycles with an unknown control output, %0d with an unknown gate", unknown,
               reset_x_gates::unknown);
      $error("control output unknown after reset");
    end
    $finish;
  end

endmodule
