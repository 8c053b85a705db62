// Reset synchronizer

module dmu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic released;

  // Assert at once, release two clocks later
  dmu_sync u_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(1'b1),
    .q(released)
  );

  // The pin also asserts the output directly, so that it is low from the
  // first instant even where simulation starts the flops at random. Scan
  // drives the reset straight from the pin.
  assign rst_n_sync = rst_n && (test_mode || released);

endmodule
