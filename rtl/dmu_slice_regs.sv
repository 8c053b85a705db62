// Slice configuration registers

module dmu_slice_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         cfg_valid,
  input  logic [4:0]   cfg_addr,
  input  logic [31:0]  cfg_data,
  input  logic         commit,

  output logic [19:0]  map_even,
  output logic [19:0]  map_odd,
  output logic [71:0]  weights,
  output logic [143:0] anchors,
  output logic [143:0] recips
);

  localparam logic [23:0]  WEIGHT_RESET = 24'h408040;
  localparam logic [47:0]  ANCHOR_RESET = {12'hC00, 12'h800, 12'h400, 12'h000};
  localparam logic [47:0]  RECIP_RESET = {16'h0040, 16'h0040, 16'h0040};
  localparam logic [19:0]  MAP_EVEN_RESET = {5'h17, 5'h1A, 5'h05, 5'h00};
  localparam logic [19:0]  MAP_ODD_RESET = {5'h17, 5'h12, 5'h05, 5'h08};
  localparam logic [39:0]  MAP_RESET = {MAP_ODD_RESET, MAP_EVEN_RESET};
  localparam logic [71:0]  WEIGHTS_RESET = {3{WEIGHT_RESET}};
  localparam logic [143:0] ANCHORS_RESET = {3{ANCHOR_RESET}};
  localparam logic [143:0] RECIPS_RESET = {3{RECIP_RESET}};

  // Register the inputs at the pins
  logic        write_q;
  logic [4:0]  index_q;
  logic [31:0] data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      index_q <= 5'd0;
    end else begin
      write_q <= cfg_valid;
      index_q <= cfg_addr;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= cfg_data;
  end

  // Write the shadow copy word by word, only the bits that the registers
  // define
  logic [39:0]  shadow_map_q;
  logic [71:0]  shadow_weights_q;
  logic [143:0] shadow_anchors_q;
  logic [143:0] shadow_recips_q;
  logic [19:0]  map_field;
  logic [16:0]  word_clk;

  assign map_field = {data_q[28:24], data_q[20:16], data_q[12:8], data_q[4:0]};

  for (genvar w = 0; w < 17; w++) begin : g_word
    dmu_clock_gate u_word_gate (
      .clk(clk),
      .enable((write_q && index_q == 5'(w)) || !rst_n),
      .scan_en(scan_en),
      .clk_gated(word_clk[w])
    );
  end

  for (genvar k = 0; k < 3; k++) begin : g_shadow_weight
    always_ff @(posedge word_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        shadow_weights_q[24*k +: 24] <= WEIGHT_RESET;
      end else begin
        shadow_weights_q[24*k +: 24] <= data_q[23:0];
      end
    end
  end

  for (genvar k = 0; k < 6; k++) begin : g_shadow_anchor
    always_ff @(posedge word_clk[3 + k] or negedge rst_n) begin
      if (!rst_n) begin
        shadow_anchors_q[24*k +: 24] <= ANCHORS_RESET[24*k +: 24];
      end else begin
        shadow_anchors_q[24*k +: 24] <= {data_q[27:16], data_q[11:0]};
      end
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_shadow_recip
    always_ff @(posedge word_clk[9 + 2*k] or negedge rst_n) begin
      if (!rst_n) begin
        shadow_recips_q[48*k +: 32] <= RECIPS_RESET[48*k +: 32];
      end else begin
        shadow_recips_q[48*k +: 32] <= data_q;
      end
    end

    always_ff @(posedge word_clk[10 + 2*k] or negedge rst_n) begin
      if (!rst_n) begin
        shadow_recips_q[48*k+32 +: 16] <= RECIPS_RESET[48*k+32 +: 16];
      end else begin
        shadow_recips_q[48*k+32 +: 16] <= data_q[15:0];
      end
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_shadow_map
    always_ff @(posedge word_clk[15 + k] or negedge rst_n) begin
      if (!rst_n) begin
        shadow_map_q[20*k +: 20] <= MAP_RESET[20*k +: 20];
      end else begin
        shadow_map_q[20*k +: 20] <= map_field;
      end
    end
  end

  // Take the working set at a committing frame start
  logic [39:0]  working_map_q;
  logic [71:0]  working_weights_q;
  logic [143:0] working_anchors_q;
  logic [143:0] working_recips_q;
  logic [3:0]   working_clk;

  for (genvar g = 0; g < 4; g++) begin : g_working
    dmu_clock_gate u_working_gate (
      .clk(clk),
      .enable(commit || !rst_n),
      .scan_en(scan_en),
      .clk_gated(working_clk[g])
    );
  end

  always_ff @(posedge working_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      working_map_q <= MAP_RESET;
    end else begin
      working_map_q <= shadow_map_q;
    end
  end

  always_ff @(posedge working_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      working_weights_q <= WEIGHTS_RESET;
    end else begin
      working_weights_q <= shadow_weights_q;
    end
  end

  always_ff @(posedge working_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      working_anchors_q <= ANCHORS_RESET;
    end else begin
      working_anchors_q <= shadow_anchors_q;
    end
  end

  always_ff @(posedge working_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      working_recips_q <= RECIPS_RESET;
    end else begin
      working_recips_q <= shadow_recips_q;
    end
  end

  // Switch each pipeline stage when the first group of the new frame
  // reaches it. The last group of the old frame can be issued up to one
  // clock after the frame start, and the map, weights and anchors are
  // used one, two and four clocks after issue. The working set holds the
  // committed values meanwhile, because the shadow copy may already take
  // the next transfer.
  logic [4:0] commit_delay_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_delay_q <= 5'd0;
    end else begin
      commit_delay_q <= {commit_delay_q[3:0], commit};
    end
  end

  logic [39:0]  map_q;
  logic [71:0]  weights_q;
  logic [143:0] anchors_q;
  logic [143:0] recips_q;
  logic [3:0]   stage_clk;
  logic [3:0]   stage_enable;

  assign stage_enable = {commit_delay_q[4], commit_delay_q[4], commit_delay_q[2], commit_delay_q[1]};

  for (genvar g = 0; g < 4; g++) begin : g_stage
    dmu_clock_gate u_stage_gate (
      .clk(clk),
      .enable(stage_enable[g] || !rst_n),
      .scan_en(scan_en),
      .clk_gated(stage_clk[g])
    );
  end

  always_ff @(posedge stage_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      map_q <= MAP_RESET;
    end else begin
      map_q <= working_map_q;
    end
  end

  always_ff @(posedge stage_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      weights_q <= WEIGHTS_RESET;
    end else begin
      weights_q <= working_weights_q;
    end
  end

  always_ff @(posedge stage_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      anchors_q <= ANCHORS_RESET;
    end else begin
      anchors_q <= working_anchors_q;
    end
  end

  always_ff @(posedge stage_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      recips_q <= RECIPS_RESET;
    end else begin
      recips_q <= working_recips_q;
    end
  end

  assign map_even = map_q[0 +: 20];
  assign map_odd = map_q[20 +: 20];
  assign weights = weights_q;
  assign anchors = anchors_q;
  assign recips = recips_q;

endmodule
