// Slice configuration registers

module dmu_slice_regs (
  input  logic         clk,
  input  logic         rst_n,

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

  // Write the shadow copy, only the bits that the registers define
  logic [39:0]  shadow_map_q;
  logic [71:0]  shadow_weights_q;
  logic [143:0] shadow_anchors_q;
  logic [143:0] shadow_recips_q;
  logic [19:0]  map_field;

  assign map_field = {data_q[28:24], data_q[20:16], data_q[12:8], data_q[4:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_map_q <= MAP_RESET;
      shadow_weights_q <= WEIGHTS_RESET;
      shadow_anchors_q <= ANCHORS_RESET;
      shadow_recips_q <= RECIPS_RESET;
    end else if (write_q) begin
      case (index_q)
        5'd0: shadow_weights_q[0 +: 24] <= data_q[23:0];
        5'd1: shadow_weights_q[24 +: 24] <= data_q[23:0];
        5'd2: shadow_weights_q[48 +: 24] <= data_q[23:0];
        5'd3: shadow_anchors_q[0 +: 24] <= {data_q[27:16], data_q[11:0]};
        5'd4: shadow_anchors_q[24 +: 24] <= {data_q[27:16], data_q[11:0]};
        5'd5: shadow_anchors_q[48 +: 24] <= {data_q[27:16], data_q[11:0]};
        5'd6: shadow_anchors_q[72 +: 24] <= {data_q[27:16], data_q[11:0]};
        5'd7: shadow_anchors_q[96 +: 24] <= {data_q[27:16], data_q[11:0]};
        5'd8: shadow_anchors_q[120 +: 24] <= {data_q[27:16], data_q[11:0]};
        5'd9: shadow_recips_q[0 +: 32] <= data_q;
        5'd10: shadow_recips_q[32 +: 16] <= data_q[15:0];
        5'd11: shadow_recips_q[48 +: 32] <= data_q;
        5'd12: shadow_recips_q[80 +: 16] <= data_q[15:0];
        5'd13: shadow_recips_q[96 +: 32] <= data_q;
        5'd14: shadow_recips_q[128 +: 16] <= data_q[15:0];
        5'd15: shadow_map_q[0 +: 20] <= map_field;
        5'd16: shadow_map_q[20 +: 20] <= map_field;
        default: ;
      endcase
    end
  end

  // Take the working set at a committing frame start
  logic [39:0]  working_map_q;
  logic [71:0]  working_weights_q;
  logic [143:0] working_anchors_q;
  logic [143:0] working_recips_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      working_map_q <= MAP_RESET;
      working_weights_q <= WEIGHTS_RESET;
      working_anchors_q <= ANCHORS_RESET;
      working_recips_q <= RECIPS_RESET;
    end else if (commit) begin
      working_map_q <= shadow_map_q;
      working_weights_q <= shadow_weights_q;
      working_anchors_q <= shadow_anchors_q;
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_q <= MAP_RESET;
      weights_q <= WEIGHTS_RESET;
      anchors_q <= ANCHORS_RESET;
      recips_q <= RECIPS_RESET;
    end else begin
      if (commit_delay_q[1]) begin
        map_q <= working_map_q;
      end
      if (commit_delay_q[2]) begin
        weights_q <= working_weights_q;
      end
      if (commit_delay_q[4]) begin
        anchors_q <= working_anchors_q;
        recips_q <= working_recips_q;
      end
    end
  end

  assign map_even = map_q[0 +: 20];
  assign map_odd = map_q[20 +: 20];
  assign weights = weights_q;
  assign anchors = anchors_q;
  assign recips = recips_q;

endmodule
