// Demura engine top level

module dmu_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic [239:0] pix_data,
  input  logic [3:0]   pix_valid,
  input  logic [3:0]   pix_line_start,
  input  logic [3:0]   pix_frame_start,

  input  logic [255:0] coef_data,
  input  logic         coef_frame_start,
  input  logic         coef_valid,
  output logic         coef_ready,

  output logic [191:0] code_data,
  output logic [3:0]   code_strobe,

  input  logic [11:0]  apb_addr,
  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Synchronize the resets

  // The synchronized resets also feed the release stages below and the
  // assertions' disable conditions, which lint counts as synchronous use.
  // verilator lint_off SYNCASYNCNET
  logic core_rst_n;
  logic apb_rst_n;
  // verilator lint_on SYNCASYNCNET

  dmu_reset_sync u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_sync(core_rst_n)
  );

  dmu_reset_sync u_apb_reset (
    .clk(pclk),
    .rst_n(presetn),
    .test_mode(test_mode),
    .rst_n_sync(apb_rst_n)
  );

  // Release the strip ends one clock after the centre, because the centre's
  // reset cannot cross 4.4 mm of spine within a clock. Both registers take the
  // same value on purpose, one at each end.
  logic west_release;
  logic east_release;
  // verilator lint_off SYNCASYNCNET
  logic west_rst_n;
  logic east_rst_n;
  // verilator lint_on SYNCASYNCNET

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_release <= 1'b0;
      east_release <= 1'b0;
    end else begin
      west_release <= core_rst_n;
      east_release <= core_rst_n;
    end
  end

  assign west_rst_n = rst_n && (test_mode || west_release);
  assign east_rst_n = rst_n && (test_mode || east_release);

  // Give each section the reset of its place, west to east
  logic [3:0] section_rst_n;

  assign section_rst_n = {east_rst_n, core_rst_n, core_rst_n, west_rst_n};

  // ---------------------------------------------------------------------------
  // APB bridge and registers, at the west end

  logic        access_strobe;
  logic        access_write;
  logic [9:0]  access_addr;
  logic [31:0] access_wdata;
  logic        access_hold;
  logic [31:0] access_rdata;

  dmu_apb_bridge u_apb_bridge (
    .pclk(pclk),
    .presetn(apb_rst_n),
    .apb_addr(apb_addr),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .clk(clk),
    .rst_n(west_rst_n),
    .access_strobe(access_strobe),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_hold(access_hold),
    .access_rdata(access_rdata)
  );

  logic        regs_cfg_valid;
  logic [4:0]  regs_cfg_addr;
  logic [31:0] regs_cfg_data;
  logic [11:0] frame_lines;
  logic        resync;
  logic [9:0]  status_clear;
  logic        commit_ready;
  logic [9:0]  status;
  logic [10:0] ring_words;
  logic [2:0]  ring_lines;
  logic        resync_done;
  logic        commit_window;
  logic        commit_applied;

  dmu_regs u_regs (
    .clk(clk),
    .rst_n(west_rst_n),
    .scan_en(scan_en),
    .access_strobe(access_strobe),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_hold(access_hold),
    .access_rdata(access_rdata),
    .cfg_valid(regs_cfg_valid),
    .cfg_addr(regs_cfg_addr),
    .cfg_data(regs_cfg_data),
    .centre_frame_lines(frame_lines),
    .centre_resync(resync),
    .centre_status_clear(status_clear),
    .centre_commit_ready(commit_ready),
    .status(status),
    .ring_words(ring_words),
    .ring_lines(ring_lines),
    .resync_done(resync_done),
    .commit_window(commit_window),
    .commit_applied(commit_applied)
  );

  // Pass the configuration bus east, one register above each slice
  logic [3:0]       cfg_valid;
  logic [3:0][4:0]  cfg_addr;
  logic [3:0][31:0] cfg_data;

  for (genvar k = 0; k < 4; k++) begin : g_cfg
    logic        valid_in;
    logic [4:0]  addr_in;
    logic [31:0] data_in;

    if (k == 0) begin : g_first
      assign valid_in = regs_cfg_valid;
      assign addr_in = regs_cfg_addr;
      assign data_in = regs_cfg_data;
    end else begin : g_next
      assign valid_in = cfg_valid[k-1];
      assign addr_in = cfg_addr[k-1];
      assign data_in = cfg_data[k-1];
    end

    always_ff @(posedge clk or negedge section_rst_n[k]) begin
      if (!section_rst_n[k]) begin
        cfg_valid[k] <= 1'b0;
      end else begin
        cfg_valid[k] <= valid_in;
      end
    end

    // Move a stage only with a word, which the slices read only with cfg_valid
    logic stage_clk;

    dmu_clock_gate u_cfg_gate (
      .clk(clk),
      .enable(valid_in),
      .scan_en(scan_en),
      .clk_gated(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      cfg_addr[k] <= addr_in;
      cfg_data[k] <= data_in;
    end
  end

  // ---------------------------------------------------------------------------
  // Coefficient loader and line timing, at the centre

  logic [1:0]        list_head;
  logic [2:0]        list_count;
  logic [3:0][9:0]   line_base;
  logic [3:0][11:0]  line_number;
  logic [3:0]        line_marked;
  logic [3:0]        line_loading;
  logic [3:0]        line_abandoned;
  logic [3:0][8:0]   line_present;
  logic              new_line;
  logic              line_opening;
  logic [1:0]        new_entry;
  logic              new_marked;
  logic [11:0]       new_number;
  logic              free_line;
  logic              coef_align;
  logic [3:0]        slice_coef_valid;
  logic [3:0][9:0]   slice_coef_addr;
  logic [3:0][63:0]  slice_coef_data;

  dmu_coef_load u_coef_load (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .coef_data(coef_data),
    .coef_frame_start(coef_frame_start),
    .coef_valid(coef_valid),
    .coef_ready(coef_ready),
    .frame_lines(frame_lines),
    .resync(resync),
    .resync_done(resync_done),
    .coef_align(coef_align),
    .ring_words(ring_words),
    .ring_lines(ring_lines),
    .list_head(list_head),
    .list_count(list_count),
    .line_base(line_base),
    .line_number(line_number),
    .line_marked(line_marked),
    .line_loading(line_loading),
    .line_abandoned(line_abandoned),
    .line_present(line_present),
    .new_line(new_line),
    .line_opening(line_opening),
    .new_entry(new_entry),
    .new_marked(new_marked),
    .new_number(new_number),
    .free_line(free_line),
    .slice_valid(slice_coef_valid),
    .slice_addr(slice_coef_addr),
    .slice_data(slice_coef_data)
  );

  logic [3:0]       stream_valid;
  logic [3:0]       stream_line_start;
  logic [3:0]       stream_frame_start;
  logic [3:0]       centre_valid;
  logic [3:0]       centre_line_start;
  logic [3:0]       centre_frame_start;
  logic [3:0]       centre_commit;
  logic             centre_last_beat;
  logic [2:0]       centre_halo_left;
  logic [2:0]       centre_halo_right;
  logic [3:0]       centre_found;
  logic [3:0][9:0]  centre_base;
  logic [3:0]       centre_odd;
  logic [3:0][8:0]  centre_avail;
  logic [3:0]       stat_line_done;
  logic [3:0]       stat_underrun;
  logic [3:0]       stat_align;

  dmu_line_timing u_line_timing (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .stream_valid(stream_valid),
    .stream_line_start(stream_line_start),
    .stream_frame_start(stream_frame_start),
    .slice_valid(centre_valid),
    .slice_line_start(centre_line_start),
    .slice_frame_start(centre_frame_start),
    .slice_commit(centre_commit),
    .slice_last_beat(centre_last_beat),
    .halo_left_send(centre_halo_left),
    .halo_right_send(centre_halo_right),
    .slice_found(centre_found),
    .slice_base(centre_base),
    .slice_odd(centre_odd),
    .slice_avail(centre_avail),
    .stat_line_done(stat_line_done),
    .stat_underrun(stat_underrun),
    .stat_align(stat_align),
    .list_head(list_head),
    .list_count(list_count),
    .line_base(line_base),
    .line_number(line_number),
    .line_marked(line_marked),
    .line_loading(line_loading),
    .line_abandoned(line_abandoned),
    .line_present(line_present),
    .new_line(new_line),
    .line_opening(line_opening),
    .new_entry(new_entry),
    .new_marked(new_marked),
    .new_number(new_number),
    .free_line(free_line),
    .coef_align(coef_align),
    .status_clear(status_clear),
    .status(status),
    .commit_ready(commit_ready),
    .commit_window(commit_window),
    .commit_applied(commit_applied)
  );

  // ---------------------------------------------------------------------------
  // Pixel distributor, one section above each slice

  logic [3:0]       pix_valid_s;
  logic [3:0][59:0] pix_data_s;
  logic [3:0]       pix_line_start_s;
  logic [3:0]       pix_frame_start_s;
  logic [3:0]       pix_commit_s;
  logic [3:0]       halo_left_valid_s;
  logic [3:0][29:0] halo_left_data_s;
  logic [3:0]       halo_right_valid_s;
  logic [3:0][29:0] halo_right_data_s;
  logic [3:0]       ctl_line_found_s;
  logic [3:0][9:0]  ctl_line_base_s;
  logic [3:0]       ctl_line_odd_s;
  logic [3:0][8:0]  ctl_avail_s;

  dmu_pixel_dist u_pixel_dist (
    .clk(clk),
    .rst_n(section_rst_n),
    .scan_en(scan_en),
    .pix_data(pix_data),
    .pix_valid(pix_valid),
    .pix_line_start(pix_line_start),
    .pix_frame_start(pix_frame_start),
    .stream_valid(stream_valid),
    .stream_line_start(stream_line_start),
    .stream_frame_start(stream_frame_start),
    .centre_valid(centre_valid),
    .centre_line_start(centre_line_start),
    .centre_frame_start(centre_frame_start),
    .centre_commit(centre_commit),
    .centre_last_beat(centre_last_beat),
    .centre_halo_left(centre_halo_left),
    .centre_halo_right(centre_halo_right),
    .centre_found(centre_found),
    .centre_base(centre_base),
    .centre_odd(centre_odd),
    .centre_avail(centre_avail),
    .slice_valid(pix_valid_s),
    .slice_data(pix_data_s),
    .slice_line_start(pix_line_start_s),
    .slice_frame_start(pix_frame_start_s),
    .slice_commit(pix_commit_s),
    .slice_halo_left_valid(halo_left_valid_s),
    .slice_halo_left_data(halo_left_data_s),
    .slice_halo_right_valid(halo_right_valid_s),
    .slice_halo_right_data(halo_right_data_s),
    .slice_found(ctl_line_found_s),
    .slice_base(ctl_line_base_s),
    .slice_odd(ctl_line_odd_s),
    .slice_avail(ctl_avail_s)
  );

  // ---------------------------------------------------------------------------
  // Place the slices, west to east

  logic [3:0][47:0] code_data_s;

  dmu_slice u_slice0 (
    .clk(clk),
    .rst_n(section_rst_n[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .pix_valid(pix_valid_s[0]),
    .pix_data(pix_data_s[0]),
    .pix_line_start(pix_line_start_s[0]),
    .pix_frame_start(pix_frame_start_s[0]),
    .pix_commit(pix_commit_s[0]),
    .halo_left_valid(halo_left_valid_s[0]),
    .halo_left_data(halo_left_data_s[0]),
    .halo_right_valid(halo_right_valid_s[0]),
    .halo_right_data(halo_right_data_s[0]),
    .coef_valid(slice_coef_valid[0]),
    .coef_addr(slice_coef_addr[0]),
    .coef_data(slice_coef_data[0]),
    .cfg_valid(cfg_valid[0]),
    .cfg_addr(cfg_addr[0]),
    .cfg_data(cfg_data[0]),
    .ctl_line_found(ctl_line_found_s[0]),
    .ctl_line_base(ctl_line_base_s[0]),
    .ctl_line_odd(ctl_line_odd_s[0]),
    .ctl_avail(ctl_avail_s[0]),
    .code_data(code_data_s[0]),
    .code_strobe(code_strobe[0]),
    .stat_line_done(stat_line_done[0]),
    .stat_underrun(stat_underrun[0]),
    .stat_align(stat_align[0])
  );

  dmu_slice u_slice1 (
    .clk(clk),
    .rst_n(section_rst_n[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .pix_valid(pix_valid_s[1]),
    .pix_data(pix_data_s[1]),
    .pix_line_start(pix_line_start_s[1]),
    .pix_frame_start(pix_frame_start_s[1]),
    .pix_commit(pix_commit_s[1]),
    .halo_left_valid(halo_left_valid_s[1]),
    .halo_left_data(halo_left_data_s[1]),
    .halo_right_valid(halo_right_valid_s[1]),
    .halo_right_data(halo_right_data_s[1]),
    .coef_valid(slice_coef_valid[1]),
    .coef_addr(slice_coef_addr[1]),
    .coef_data(slice_coef_data[1]),
    .cfg_valid(cfg_valid[1]),
    .cfg_addr(cfg_addr[1]),
    .cfg_data(cfg_data[1]),
    .ctl_line_found(ctl_line_found_s[1]),
    .ctl_line_base(ctl_line_base_s[1]),
    .ctl_line_odd(ctl_line_odd_s[1]),
    .ctl_avail(ctl_avail_s[1]),
    .code_data(code_data_s[1]),
    .code_strobe(code_strobe[1]),
    .stat_line_done(stat_line_done[1]),
    .stat_underrun(stat_underrun[1]),
    .stat_align(stat_align[1])
  );

  dmu_slice u_slice2 (
    .clk(clk),
    .rst_n(section_rst_n[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .pix_valid(pix_valid_s[2]),
    .pix_data(pix_data_s[2]),
    .pix_line_start(pix_line_start_s[2]),
    .pix_frame_start(pix_frame_start_s[2]),
    .pix_commit(pix_commit_s[2]),
    .halo_left_valid(halo_left_valid_s[2]),
    .halo_left_data(halo_left_data_s[2]),
    .halo_right_valid(halo_right_valid_s[2]),
    .halo_right_data(halo_right_data_s[2]),
    .coef_valid(slice_coef_valid[2]),
    .coef_addr(slice_coef_addr[2]),
    .coef_data(slice_coef_data[2]),
    .cfg_valid(cfg_valid[2]),
    .cfg_addr(cfg_addr[2]),
    .cfg_data(cfg_data[2]),
    .ctl_line_found(ctl_line_found_s[2]),
    .ctl_line_base(ctl_line_base_s[2]),
    .ctl_line_odd(ctl_line_odd_s[2]),
    .ctl_avail(ctl_avail_s[2]),
    .code_data(code_data_s[2]),
    .code_strobe(code_strobe[2]),
    .stat_line_done(stat_line_done[2]),
    .stat_underrun(stat_underrun[2]),
    .stat_align(stat_align[2])
  );

  dmu_slice u_slice3 (
    .clk(clk),
    .rst_n(section_rst_n[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .pix_valid(pix_valid_s[3]),
    .pix_data(pix_data_s[3]),
    .pix_line_start(pix_line_start_s[3]),
    .pix_frame_start(pix_frame_start_s[3]),
    .pix_commit(pix_commit_s[3]),
    .halo_left_valid(halo_left_valid_s[3]),
    .halo_left_data(halo_left_data_s[3]),
    .halo_right_valid(halo_right_valid_s[3]),
    .halo_right_data(halo_right_data_s[3]),
    .coef_valid(slice_coef_valid[3]),
    .coef_addr(slice_coef_addr[3]),
    .coef_data(slice_coef_data[3]),
    .cfg_valid(cfg_valid[3]),
    .cfg_addr(cfg_addr[3]),
    .cfg_data(cfg_data[3]),
    .ctl_line_found(ctl_line_found_s[3]),
    .ctl_line_base(ctl_line_base_s[3]),
    .ctl_line_odd(ctl_line_odd_s[3]),
    .ctl_avail(ctl_avail_s[3]),
    .code_data(code_data_s[3]),
    .code_strobe(code_strobe[3]),
    .stat_line_done(stat_line_done[3]),
    .stat_underrun(stat_underrun[3]),
    .stat_align(stat_align[3])
  );

  assign code_data = code_data_s;

  // ---------------------------------------------------------------------------
  // Leave chains 16 to 19 to the layout flow, which stitches them

  // verilator lint_off UNUSEDSIGNAL
  logic unused_scan;
  assign unused_scan = ^scan_in[19:16];
  // verilator lint_on UNUSEDSIGNAL
  assign scan_out[19:16] = 4'd0;

endmodule
