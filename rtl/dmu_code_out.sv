// Code output

module dmu_code_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        issue_valid,
  input  logic        issue_zero,
  input  logic [7:0]  issue_group,
  input  logic [47:0] lane_code,

  output logic        lanes_busy,
  output logic [5:0]  stage_valid,
  output logic [5:0]  stage_zero,
  output logic [47:0] stage_group,

  output logic [47:0] code_data,
  output logic        code_strobe
);

  // Track the groups in flight
  logic [5:0]  valid_q;
  logic [5:0]  zero_q;
  logic [47:0] group_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 6'd0;
      zero_q <= 6'd0;
    end else begin
      valid_q <= {valid_q[4:0], issue_valid};
      zero_q <= {zero_q[4:0], issue_zero};
    end
  end

  always_ff @(posedge clk) begin
    group_q <= {group_q[39:0], issue_group};
  end

  // Enable the lane clocks while a group is in any stage up to the last lane register
  assign lanes_busy = issue_valid || (valid_q[4:0] != 5'd0);

  assign stage_valid = valid_q;
  assign stage_zero = zero_q;
  assign stage_group = group_q;

  // Register the outputs, zero without a strobe. The codes are clocked
  // with each strobe and in the clock after it, which clears them.
  logic code_clk;

  dmu_clock_gate u_code_gate (
    .clk(clk),
    .enable(valid_q[5] || code_strobe || !rst_n),
    .scan_en(scan_en),
    .clk_gated(code_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_strobe <= 1'b0;
    end else begin
      code_strobe <= valid_q[5];
    end
  end

  always_ff @(posedge code_clk or negedge rst_n) begin
    if (!rst_n) begin
      code_data <= 48'd0;
    end else begin
      code_data <= (valid_q[5] && !zero_q[5]) ? lane_code : 48'd0;
    end
  end

endmodule
