// Slice behind the top's reset synchronizer

// Slices 1 and 2 take the synchronized core reset as it leaves dmu_reset_sync. Scan is off, as in
// the engine's own operation.
module dmu_slice_reset (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         pix_valid,
  input  logic [59:0]  pix_data,
  input  logic         pix_line_start,
  input  logic         pix_frame_start,
  input  logic         pix_commit,
  input  logic         halo_left_valid,
  input  logic [29:0]  halo_left_data,
  input  logic         halo_right_valid,
  input  logic [29:0]  halo_right_data,
  input  logic         coef_valid,
  input  logic [9:0]   coef_addr,
  input  logic [63:0]  coef_data,
  input  logic         cfg_valid,
  input  logic [4:0]   cfg_addr,
  input  logic [31:0]  cfg_data,
  input  logic         ctl_line_found,
  input  logic [9:0]   ctl_line_base,
  input  logic         ctl_line_odd,
  input  logic [8:0]   ctl_avail,
  output logic [47:0]  code_data,
  output logic         code_strobe,
  output logic         stat_line_done,
  output logic         stat_underrun,
  output logic         stat_align
);

  logic core_rst_n;

  dmu_reset_sync u_core_reset (.clk(clk), .rst_n(rst_n), .test_mode(1'b0), .rst_n_sync(core_rst_n));

  dmu_slice u_slice (
    .clk(clk), .rst_n(core_rst_n), .scan_en(1'b0), .test_mode(1'b0), .scan_in(scan_in), .scan_out(scan_out),
    .pix_valid(pix_valid), .pix_data(pix_data), .pix_line_start(pix_line_start),
    .pix_frame_start(pix_frame_start), .pix_commit(pix_commit),
    .halo_left_valid(halo_left_valid), .halo_left_data(halo_left_data),
    .halo_right_valid(halo_right_valid), .halo_right_data(halo_right_data),
    .coef_valid(coef_valid), .coef_addr(coef_addr), .coef_data(coef_data),
    .cfg_valid(cfg_valid), .cfg_addr(cfg_addr), .cfg_data(cfg_data),
    .ctl_line_found(ctl_line_found), .ctl_line_base(ctl_line_base), .ctl_line_odd(ctl_line_odd),
    .ctl_avail(ctl_avail), .code_data(code_data), .code_strobe(code_strobe),
    .stat_line_done(stat_line_done), .stat_underrun(stat_underrun), .stat_align(stat_align)
  );

endmodule
