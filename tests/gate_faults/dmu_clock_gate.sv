// Clock gate with a stuck enable

module dmu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic clk_gated
);

  string path;
  string target;
  logic stuck = 1'b0;
  longint unsigned clocks = 0;
  longint unsigned open = 0;

  // Name this instance and hold its enable low when the plusarg names it
  initial begin
    path = $sformatf("%m");
    if ($value$plusargs("stuck_gate=%s", target) && target == path) begin
      stuck = 1'b1;
      $display("stuck_gate: %s enable held at 0", path);
    end
  end

  // Count the clocks in which the enable is high
  always @(posedge clk) begin
    clocks <= clocks + 1;
    if (enable === 1'b1) open <= open + 1;
  end

  final $display("gate_duty: %s %0d %0d", path, open, clocks);

  sg13g2_slgcp_1 u_cell (
    .GCLK(clk_gated),
    .GATE(enable && !stuck),
    .CLK(clk),
    .SCE(scan_en)
  );

endmodule
