// Register block

module dmu_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Accesses from the bridge
  input  logic        access_strobe,
  input  logic        access_write,
  input  logic [9:0]  access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_hold,
  output logic [31:0] access_rdata,

  // Configuration transfer towards the slices
  output logic        cfg_valid,
  output logic [4:0]  cfg_addr,
  output logic [31:0] cfg_data,

  // Settings and requests, as they reach the centre
  output logic [11:0] centre_frame_lines,
  output logic        centre_resync,
  output logic [9:0]  centre_status_clear,
  output logic        centre_commit_ready,

  // Reports from the centre
  input  logic [9:0]  status,
  input  logic [10:0] ring_words,
  input  logic [2:0]  ring_lines,
  input  logic        resync_done,
  input  logic        commit_window,
  input  logic        commit_applied
);

  localparam logic [31:0] ID_VALUE = 32'h444D_5503;
  localparam logic [11:0] FRAME_LINES_RESET = 12'd2400;

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_FRAME_LINES = 10'h003;
  localparam logic [9:0] ADDR_RING = 10'h004;

  localparam logic [4:0] CONFIG_LAST = 5'd16;
  localparam logic [4:0] NO_CONFIG = 5'd31;

  // A transfer waits this long after clearing the ready flag, so that the
  // window of a frame start that still saw the old flag is seen here before
  // the first word leaves.
  localparam logic [2:0] SETTLE_CLOCKS = 3'd6;

  // The last word reaches slice 3 four clocks after it leaves
  localparam logic [2:0] ARRIVE_CLOCKS = 3'd4;

  localparam logic [23:0] WEIGHT_RESET = 24'h408040;
  localparam logic [23:0] ANCHOR_LO_RESET = {12'h400, 12'h000};
  localparam logic [23:0] ANCHOR_HI_RESET = {12'hC00, 12'h800};
  localparam logic [31:0] RECIP_01_RESET = 32'h0040_0040;
  localparam logic [15:0] RECIP_2_RESET = 16'h0040;
  localparam logic [19:0] MAP_EVEN_RESET = {5'h17, 5'h1A, 5'h05, 5'h00};
  localparam logic [19:0] MAP_ODD_RESET = {5'h17, 5'h12, 5'h05, 5'h08};

  // ---------------------------------------------------------------------------
  // Staging registers, only the bits that the register map defines

  logic [2:0][23:0] weight_q;
  logic [5:0][23:0] anchor_q;
  logic [2:0][31:0] recip_01_q;
  logic [2:0][15:0] recip_2_q;
  logic [1:0][19:0] map_q;

  // Index of a configuration register on the cfg_ bus
  function automatic logic [4:0] config_index(logic [9:0] addr);
    case (addr)
      10'h008: return 5'd0;
      10'h009: return 5'd1;
      10'h00A: return 5'd2;
      10'h00C: return 5'd3;
      10'h00D: return 5'd4;
      10'h00E: return 5'd5;
      10'h00F: return 5'd6;
      10'h010: return 5'd7;
      10'h011: return 5'd8;
      10'h014: return 5'd9;
      10'h015: return 5'd10;
      10'h016: return 5'd11;
      10'h017: return 5'd12;
      10'h018: return 5'd13;
      10'h019: return 5'd14;
      10'h01C: return 5'd15;
      10'h01D: return 5'd16;
      default: return NO_CONFIG;
    endcase
  endfunction

  // Register view of a staging register
  function automatic logic [31:0] anchor_word(logic [23:0] anchor);
    return {4'd0, anchor[23:12], 4'd0, anchor[11:0]};
  endfunction

  function automatic logic [31:0] map_word(logic [19:0] map);
    return {3'd0, map[19:15], 3'd0, map[14:10], 3'd0, map[9:5], 3'd0, map[4:0]};
  endfunction

  // ---------------------------------------------------------------------------
  // Accesses

  logic [4:0]  config_at;
  logic [31:0] config_word;
  logic        config_write;
  logic        commit_request;
  logic        resync_request;
  logic [9:0]  clear_request;
  logic [4:0]  write_index;

  assign write_index = config_index(access_addr);
  assign config_write = access_strobe && access_write && write_index != NO_CONFIG;
  assign commit_request = access_strobe && access_write && access_addr == ADDR_CTRL && access_wdata[0];
  assign resync_request = access_strobe && access_write && access_addr == ADDR_CTRL && access_wdata[1];
  assign clear_request = (access_strobe && access_write && access_addr == ADDR_STATUS) ? access_wdata[9:0] : 10'd0;

  logic [23:0] anchor_field;
  logic [19:0] map_field;

  assign anchor_field = {access_wdata[27:16], access_wdata[11:0]};
  assign map_field = {access_wdata[28:24], access_wdata[20:16], access_wdata[12:8], access_wdata[4:0]};

  // Write the staging set a clock after the access, one gate a register.
  // The clock is enabled by a registered decode, because the address comes
  // from pclk flops without reset. The bridge keeps the address and data
  // until the request has fallen, long after this clock. The gates also
  // stay open while the reset is asserted, because a simulation that starts
  // in reset sees no reset edge and clears a flop only on its clock.
  logic [CONFIG_LAST:0] write_select;
  logic [CONFIG_LAST:0] word_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select <= '0;
    end else begin
      for (int i = 0; i <= int'(CONFIG_LAST); i++) begin
        write_select[i] <= config_write && write_index == 5'(i);
      end
    end
  end

  for (genvar i = 0; i <= int'(CONFIG_LAST); i++) begin : g_word
    dmu_clock_gate u_word_gate (
      .clk(clk),
      .enable(write_select[i] || !rst_n),
      .scan_en(scan_en),
      .clk_gated(word_clk[i])
    );
  end

  for (genvar j = 0; j < 3; j++) begin : g_colour
    always_ff @(posedge word_clk[j] or negedge rst_n) begin
      if (!rst_n) begin
        weight_q[j] <= WEIGHT_RESET;
      end else begin
        weight_q[j] <= access_wdata[23:0];
      end
    end

    always_ff @(posedge word_clk[9 + 2*j] or negedge rst_n) begin
      if (!rst_n) begin
        recip_01_q[j] <= RECIP_01_RESET;
      end else begin
        recip_01_q[j] <= access_wdata;
      end
    end

    always_ff @(posedge word_clk[10 + 2*j] or negedge rst_n) begin
      if (!rst_n) begin
        recip_2_q[j] <= RECIP_2_RESET;
      end else begin
        recip_2_q[j] <= access_wdata[15:0];
      end
    end
  end

  for (genvar j = 0; j < 6; j++) begin : g_anchor
    always_ff @(posedge word_clk[3 + j] or negedge rst_n) begin
      if (!rst_n) begin
        anchor_q[j] <= j % 2 == 1 ? ANCHOR_HI_RESET : ANCHOR_LO_RESET;
      end else begin
        anchor_q[j] <= anchor_field;
      end
    end
  end

  for (genvar j = 0; j < 2; j++) begin : g_map
    always_ff @(posedge word_clk[15 + j] or negedge rst_n) begin
      if (!rst_n) begin
        map_q[j] <= j == 1 ? MAP_ODD_RESET : MAP_EVEN_RESET;
      end else begin
        map_q[j] <= map_field;
      end
    end
  end

  // Frame length, control flags and request pulses
  logic [11:0] frame_lines_q;
  logic        resync_flag;
  logic        resync_q;
  logic [9:0]  clear_q;
  logic        resync_done_seen;
  logic        frame_lines_write;

  assign frame_lines_write = access_strobe && access_write && access_addr == ADDR_FRAME_LINES;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_lines_q <= FRAME_LINES_RESET;
      resync_flag <= 1'b0;
      resync_q <= 1'b0;
      clear_q <= 10'd0;
    end else begin
      if (frame_lines_write) begin
        frame_lines_q <= access_wdata[11:0];
      end
      if (resync_request) begin
        resync_flag <= 1'b1;
      end else if (resync_done_seen) begin
        resync_flag <= 1'b0;
      end
      resync_q <= resync_request;
      clear_q <= clear_request;
    end
  end

  // ---------------------------------------------------------------------------
  // Commit transfer

  logic       commit_pending;
  logic       commit_ready;
  logic       sending;
  logic [4:0] send_word;
  logic [2:0] settle;
  logic [2:0] arrive;
  logic       send;
  logic       window_seen;
  logic       applied_seen;

  // One view of the staging set serves the transfer and the reads, so a
  // configuration register is neither written nor read during a transfer.
  assign send = sending && settle == 3'd0 && !window_seen;
  assign access_hold = write_index != NO_CONFIG && sending;
  assign config_at = sending ? send_word : write_index;

  always_comb begin
    case (config_at)
      5'd0: config_word = {8'd0, weight_q[0]};
      5'd1: config_word = {8'd0, weight_q[1]};
      5'd2: config_word = {8'd0, weight_q[2]};
      5'd3: config_word = anchor_word(anchor_q[0]);
      5'd4: config_word = anchor_word(anchor_q[1]);
      5'd5: config_word = anchor_word(anchor_q[2]);
      5'd6: config_word = anchor_word(anchor_q[3]);
      5'd7: config_word = anchor_word(anchor_q[4]);
      5'd8: config_word = anchor_word(anchor_q[5]);
      5'd9: config_word = recip_01_q[0];
      5'd10: config_word = {16'd0, recip_2_q[0]};
      5'd11: config_word = recip_01_q[1];
      5'd12: config_word = {16'd0, recip_2_q[1]};
      5'd13: config_word = recip_01_q[2];
      5'd14: config_word = {16'd0, recip_2_q[2]};
      5'd15: config_word = map_word(map_q[0]);
      5'd16: config_word = map_word(map_q[1]);
      default: config_word = 32'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
      commit_ready <= 1'b0;
      sending <= 1'b0;
      send_word <= 5'd0;
      settle <= 3'd0;
      arrive <= 3'd0;
    end else if (commit_request) begin
      commit_pending <= 1'b1;
      commit_ready <= 1'b0;
      sending <= 1'b1;
      send_word <= 5'd0;
      settle <= SETTLE_CLOCKS;
      arrive <= 3'd0;
    end else begin
      if (settle != 3'd0) begin
        settle <= settle - 3'd1;
      end
      if (send) begin
        send_word <= send_word + 5'd1;
      end
      if (send && send_word == CONFIG_LAST) begin
        sending <= 1'b0;
        arrive <= ARRIVE_CLOCKS;
      end
      // Ready once the last word has reached slice 3
      if (arrive != 3'd0) begin
        arrive <= arrive - 3'd1;
      end
      if (arrive == 3'd1) begin
        commit_ready <= 1'b1;
      end
      // The flag was still up when the frame start took it
      if (applied_seen && commit_ready) begin
        commit_ready <= 1'b0;
        commit_pending <= 1'b0;
      end
    end
  end

  // Send one staging register a clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= send;
    end
  end

  logic send_clk;

  dmu_clock_gate u_send_gate (
    .clk(clk),
    .enable(send),
    .scan_en(scan_en),
    .clk_gated(send_clk)
  );

  always_ff @(posedge send_clk) begin
    cfg_addr <= send_word;
    cfg_data <= config_word;
  end

  // ---------------------------------------------------------------------------
  // Stages to and from the centre, one per slice width

  logic [11:0] mid_frame_lines;
  logic        mid_resync;
  logic [9:0]  mid_clear;
  logic        mid_commit_ready;
  logic [9:0]  mid_status;
  logic [10:0] mid_ring_words;
  logic [2:0]  mid_ring_lines;
  logic        mid_resync_done;
  logic        mid_window;
  logic        mid_applied;
  logic [9:0]  status_seen;
  logic [10:0] ring_words_seen;
  logic [2:0]  ring_lines_seen;

  // Move the frame length towards the centre only after a write
  logic frame_lines_moved;
  logic frame_lines_mid;
  logic frame_lines_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_lines_moved <= 1'b0;
      frame_lines_mid <= 1'b0;
    end else begin
      frame_lines_moved <= frame_lines_write;
      frame_lines_mid <= frame_lines_moved;
    end
  end

  dmu_clock_gate u_frame_lines_gate (
    .clk(clk),
    .enable(frame_lines_moved || frame_lines_mid || !rst_n),
    .scan_en(scan_en),
    .clk_gated(frame_lines_clk)
  );

  always_ff @(posedge frame_lines_clk or negedge rst_n) begin
    if (!rst_n) begin
      mid_frame_lines <= FRAME_LINES_RESET;
      centre_frame_lines <= FRAME_LINES_RESET;
    end else begin
      mid_frame_lines <= frame_lines_q;
      centre_frame_lines <= mid_frame_lines;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mid_resync <= 1'b0;
      mid_clear <= 10'd0;
      mid_commit_ready <= 1'b0;
      centre_resync <= 1'b0;
      centre_status_clear <= 10'd0;
      centre_commit_ready <= 1'b0;
      mid_status <= 10'd0;
      mid_ring_words <= 11'd0;
      mid_ring_lines <= 3'd0;
      mid_resync_done <= 1'b0;
      mid_window <= 1'b0;
      mid_applied <= 1'b0;
      status_seen <= 10'd0;
      ring_words_seen <= 11'd0;
      ring_lines_seen <= 3'd0;
      resync_done_seen <= 1'b0;
      window_seen <= 1'b0;
      applied_seen <= 1'b0;
    end else begin
      mid_resync <= resync_q;
      mid_clear <= clear_q;
      mid_commit_ready <= commit_ready;
      centre_resync <= mid_resync;
      centre_status_clear <= mid_clear;
      centre_commit_ready <= mid_commit_ready;
      mid_status <= status;
      mid_ring_words <= ring_words;
      mid_ring_lines <= ring_lines;
      mid_resync_done <= resync_done;
      mid_window <= commit_window;
      mid_applied <= commit_applied;
      status_seen <= mid_status;
      ring_words_seen <= mid_ring_words;
      ring_lines_seen <= mid_ring_lines;
      resync_done_seen <= mid_resync_done;
      window_seen <= mid_window;
      applied_seen <= mid_applied;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data

  always_comb begin
    case (access_addr)
      ADDR_ID: access_rdata = ID_VALUE;
      ADDR_CTRL: access_rdata = {30'd0, resync_flag, commit_pending};
      ADDR_STATUS: access_rdata = {22'd0, status_seen};
      ADDR_FRAME_LINES: access_rdata = {20'd0, frame_lines_q};
      ADDR_RING: access_rdata = {13'd0, ring_lines_seen, 5'd0, ring_words_seen};
      default: access_rdata = (write_index != NO_CONFIG) ? config_word : 32'd0;
    endcase
  end

  // A staging register never changes under a transfer
  assert property (@(posedge clk) disable iff (!rst_n) !(config_write && sending));

endmodule
