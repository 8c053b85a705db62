// Coefficient bank

module dmu_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic        write_enable,
  input  logic [7:0]  row,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
  output logic        read_fresh
);

  logic [63:0] sram_dout;
  logic        read_issued_q;
  logic        capture_clk;

  // Tie BIST inactive, bit mask all ones (active high), A_DLY high
  RM_IHPSG13_1P_256x64_c2_bm_bist u_sram (
    .A_CLK(clk),
    .A_MEN(read_enable | write_enable),
    .A_WEN(write_enable),
    .A_REN(read_enable),
    .A_ADDR(row),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(sram_dout),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN(64'd0),
    .A_BIST_BM(64'd0)
  );

  // Track reads into the capture and crossbar stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued_q <= 1'b0;
      read_fresh <= 1'b0;
    end else begin
      read_issued_q <= read_enable;
      read_fresh <= read_issued_q;
    end
  end

  // Capture the word in the cycle after its read
  dmu_clock_gate u_capture_gate (
    .clk(clk),
    .enable(read_issued_q),
    .scan_en(scan_en),
    .clk_gated(capture_clk)
  );

  // The capture register is the only load on A_DOUT
  always_ff @(posedge capture_clk) begin
    read_data <= sram_dout;
  end

  // Check that reads and writes never share a clock
  assert property (@(posedge clk) disable iff (!rst_n) !(read_enable && write_enable));

endmodule
