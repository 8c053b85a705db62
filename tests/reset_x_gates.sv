// Clock gates known after reset

package reset_x_gates;
  bit checking = 1'b0;
  int gates = 0;
  int unknown = 0;
endpackage

// Count each gate, and every clock in which its enable or its gated clock is unknown
module reset_x_gate_check (
  input logic CLK,
  input logic GATE,
  input logic GCLK
);
  initial reset_x_gates::gates++;

  always @(negedge CLK) begin
    if (reset_x_gates::checking && $isunknown({GATE, GCLK})) begin
      if (reset_x_gates::unknown < 8)
        $display("reset_x: %m: enable %b, gated clock %b", GATE, GCLK);
      reset_x_gates::unknown++;
    end
  end
endmodule

bind sg13g2_slgcp_1 reset_x_gate_check u_reset_x_check (.CLK(CLK), .GATE(GATE), .GCLK(GCLK));
