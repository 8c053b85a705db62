// Slice surroundings for mutant proofs

// The top's wiring of the line timing, the pixel distributor and the resets around the pixel input and
// bank controller of slice SLICE. What the rest of the top drives into them is left free, so that a
// proof here holds in the top.

module dmu_context #(parameter int SLICE = 3) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic [239:0]      pix_data,
  input  logic [3:0]        pix_valid,
  input  logic [3:0]        pix_line_start,
  input  logic [3:0]        pix_frame_start,
  input  logic [3:0]        stat_line_done,
  input  logic [3:0]        stat_underrun,
  input  logic [3:0]        stat_align,
  input  logic [1:0]        list_head,
  input  logic [2:0]        list_count,
  input  logic [3:0][9:0]   line_base,
  input  logic [3:0][11:0]  line_number,
  input  logic [3:0]        line_marked,
  input  logic [3:0]        line_loading,
  input  logic [3:0]        line_abandoned,
  input  logic [3:0][8:0]   line_present,
  input  logic              new_line,
  input  logic              line_opening,
  input  logic [1:0]        new_entry,
  input  logic [11:0]       new_number,
  input  logic              coef_align,
  input  logic [9:0]        status_clear,
  input  logic              commit_ready,
  input  logic              coef_valid,
  input  logic [9:0]        coef_addr,
  input  logic [63:0]       coef_data,
  output logic              commit,
  output logic              issue_valid,
  output logic              issue_zero,
  output logic [7:0]        issue_group,
  output logic              issue_found,
  output logic [9:0]        issue_base,
  output logic              issue_odd,
  output logic [119:0]      issue_window,
  output logic [1:0]        issue_lines_ended,
  output logic              issue_align,
  output logic [3:0]        bank_read_enable,
  output logic [3:0]        bank_write_enable,
  output logic [31:0]       bank_row,
  output logic [255:0]      bank_write_data,
  output logic              slice_line_done,
  output logic              slice_underrun,
  output logic              slice_align
);

  // Resets, as in the top
  logic core_rst_n;
  dmu_reset_sync u_core_reset (.clk(clk), .rst_n(rst_n), .test_mode(test_mode), .rst_n_sync(core_rst_n));

  logic west_release;
  logic east_release;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_release <= 1'b0;
      east_release <= 1'b0;
    end else begin
      west_release <= core_rst_n;
      east_release <= core_rst_n;
    end
  end

  logic [3:0] section_rst_n;
  assign section_rst_n = {rst_n && (test_mode || east_release), core_rst_n, core_rst_n,
                          rst_n && (test_mode || west_release)};

  // Line timing at the centre
  logic [3:0] stream_valid, stream_line_start, stream_frame_start;
  logic [3:0] centre_valid, centre_line_start, centre_frame_start, centre_commit, centre_found;
  logic centre_last_beat;
  logic [2:0] centre_halo_left, centre_halo_right;
  logic [3:0][9:0] centre_base;
  logic [3:0] centre_odd;
  logic [3:0][8:0] centre_avail;
  logic free_line, commit_window, commit_applied;
  logic [9:0] status;

  dmu_line_timing u_line_timing (
    .clk(clk), .rst_n(core_rst_n), .scan_en(1'b0),
    .stream_valid(stream_valid), .stream_line_start(stream_line_start), .stream_frame_start(stream_frame_start),
    .slice_valid(centre_valid), .slice_line_start(centre_line_start), .slice_frame_start(centre_frame_start),
    .slice_commit(centre_commit), .slice_last_beat(centre_last_beat), .halo_left_send(centre_halo_left),
    .halo_right_send(centre_halo_right), .slice_found(centre_found),
    .slice_base(centre_base), .slice_odd(centre_odd), .slice_avail(centre_avail),
    .stat_line_done(stat_line_done), .stat_underrun(stat_underrun), .stat_align(stat_align),
    .list_head(list_head), .list_count(list_count), .line_base(line_base), .line_number(line_number),
    .line_marked(line_marked), .line_loading(line_loading), .line_abandoned(line_abandoned),
    .line_present(line_present), .new_line(new_line), .line_opening(line_opening), .new_entry(new_entry),
    .new_number(new_number),
    .free_line(free_line), .coef_align(coef_align), .status_clear(status_clear), .status(status),
    .commit_ready(commit_ready), .commit_window(commit_window), .commit_applied(commit_applied)
  );

  // Pixel distributor
  logic [3:0] s_valid, s_line_start, s_frame_start, s_commit, s_left_valid, s_right_valid, s_found, s_odd;
  logic [3:0][59:0] s_data;
  logic [3:0][29:0] s_left_data, s_right_data;
  logic [3:0][9:0] s_base;
  logic [3:0][8:0] s_avail;

  dmu_pixel_dist u_pixel_dist (
    .clk(clk), .rst_n(section_rst_n), .scan_en(1'b0),
    .pix_data(pix_data), .pix_valid(pix_valid), .pix_line_start(pix_line_start), .pix_frame_start(pix_frame_start),
    .stream_valid(stream_valid), .stream_line_start(stream_line_start), .stream_frame_start(stream_frame_start),
    .centre_valid(centre_valid), .centre_line_start(centre_line_start), .centre_frame_start(centre_frame_start),
    .centre_commit(centre_commit), .centre_last_beat(centre_last_beat), .centre_halo_left(centre_halo_left),
    .centre_halo_right(centre_halo_right), .centre_found(centre_found),
    .centre_base(centre_base), .centre_odd(centre_odd), .centre_avail(centre_avail),
    .slice_valid(s_valid), .slice_data(s_data), .slice_line_start(s_line_start), .slice_frame_start(s_frame_start),
    .slice_commit(s_commit), .slice_halo_left_valid(s_left_valid), .slice_halo_left_data(s_left_data),
    .slice_halo_right_valid(s_right_valid), .slice_halo_right_data(s_right_data), .slice_found(s_found),
    .slice_base(s_base), .slice_odd(s_odd), .slice_avail(s_avail)
  );

  // The slice's pixel input and bank controller, wired as in the slice
  logic avail_freeze;

  dmu_pixel_in u_pixel_in (
    .clk(clk), .rst_n(section_rst_n[SLICE]), .scan_en(1'b0),
    .pix_valid(s_valid[SLICE]), .pix_data(s_data[SLICE]), .pix_line_start(s_line_start[SLICE]),
    .pix_frame_start(s_frame_start[SLICE]), .pix_commit(s_commit[SLICE]),
    .halo_left_valid(s_left_valid[SLICE]), .halo_left_data(s_left_data[SLICE]),
    .halo_right_valid(s_right_valid[SLICE]), .halo_right_data(s_right_data[SLICE]),
    .ctl_line_found(s_found[SLICE]), .ctl_line_base(s_base[SLICE]), .ctl_line_odd(s_odd[SLICE]),
    .avail_freeze(avail_freeze), .commit(commit),
    .issue_valid(issue_valid), .issue_zero(issue_zero), .issue_group(issue_group), .issue_found(issue_found),
    .issue_base(issue_base), .issue_odd(issue_odd), .issue_window(issue_window),
    .issue_lines_ended(issue_lines_ended), .issue_align(issue_align)
  );

  dmu_bank_ctrl u_bank_ctrl (
    .clk(clk), .rst_n(section_rst_n[SLICE]), .scan_en(1'b0),
    .coef_valid(coef_valid), .coef_addr(coef_addr), .coef_data(coef_data), .ctl_avail(s_avail[SLICE]),
    .avail_freeze(avail_freeze), .issue_valid(issue_valid), .issue_zero(issue_zero), .issue_group(issue_group),
    .issue_found(issue_found), .issue_base(issue_base), .issue_lines_ended(issue_lines_ended),
    .issue_align(issue_align), .bank_read_enable(bank_read_enable), .bank_write_enable(bank_write_enable),
    .bank_row(bank_row), .bank_write_data(bank_write_data), .stat_line_done(slice_line_done),
    .stat_underrun(slice_underrun), .stat_align(slice_align)
  );

endmodule
