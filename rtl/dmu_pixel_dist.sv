// Pixel distributor

module dmu_pixel_dist (
  input  logic              clk,
  input  logic [3:0]        rst_n,
  input  logic              scan_en,

  // Pixel streams at the pins above each slice
  input  logic [239:0]      pix_data,
  input  logic [3:0]        pix_valid,
  input  logic [3:0]        pix_line_start,
  input  logic [3:0]        pix_frame_start,

  // Stream flags to the centre
  output logic [3:0]        stream_valid,
  output logic [3:0]        stream_line_start,
  output logic [3:0]        stream_frame_start,

  // Accepted beats and line choices from the centre
  input  logic [3:0]        centre_valid,
  input  logic [3:0]        centre_line_start,
  input  logic [3:0]        centre_frame_start,
  input  logic [3:0]        centre_commit,
  input  logic              centre_last_beat,
  input  logic [2:0]        centre_halo_left,
  input  logic [2:0]        centre_halo_right,
  input  logic [3:0]        centre_found,
  input  logic [3:0][9:0]   centre_base,
  input  logic [3:0]        centre_odd,
  input  logic [3:0][8:0]   centre_avail,

  // Slice ports
  output logic [3:0]        slice_valid,
  output logic [3:0][59:0]  slice_data,
  output logic [3:0]        slice_line_start,
  output logic [3:0]        slice_frame_start,
  output logic [3:0]        slice_commit,
  output logic [3:0]        slice_halo_left_valid,
  output logic [3:0][29:0]  slice_halo_left_data,
  output logic [3:0]        slice_halo_right_valid,
  output logic [3:0][29:0]  slice_halo_right_data,
  output logic [3:0]        slice_found,
  output logic [3:0][9:0]   slice_base,
  output logic [3:0]        slice_odd,
  output logic [3:0][8:0]   slice_avail
);

  // Each section sits above its slice. The flags go to the centre and back
  // through two registers each way, and the pixels wait beside them.
  logic [3:0][59:0] data_1;
  logic [3:0][59:0] data_2;
  logic [3:0][59:0] data_3;
  logic [3:0][59:0] data_4;

  for (genvar k = 0; k < 4; k++) begin : g_section

    // Input registers
    logic valid_1;
    logic line_start_1;
    logic frame_start_1;

    always_ff @(posedge clk or negedge rst_n[k]) begin
      if (!rst_n[k]) begin
        valid_1 <= 1'b0;
        line_start_1 <= 1'b0;
        frame_start_1 <= 1'b0;
      end else begin
        valid_1 <= pix_valid[k];
        line_start_1 <= pix_line_start[k];
        frame_start_1 <= pix_frame_start[k];
      end
    end

    // Stage towards the centre
    logic valid_2;
    logic line_start_2;
    logic frame_start_2;

    always_ff @(posedge clk or negedge rst_n[k]) begin
      if (!rst_n[k]) begin
        valid_2 <= 1'b0;
        line_start_2 <= 1'b0;
        frame_start_2 <= 1'b0;
      end else begin
        valid_2 <= valid_1;
        line_start_2 <= line_start_1;
        frame_start_2 <= frame_start_1;
      end
    end

    assign stream_valid[k] = valid_2;
    assign stream_line_start[k] = line_start_2;
    assign stream_frame_start[k] = frame_start_2;

    // Keep a valid beside the third pixel stage
    logic valid_3;

    always_ff @(posedge clk or negedge rst_n[k]) begin
      if (!rst_n[k]) begin
        valid_3 <= 1'b0;
      end else begin
        valid_3 <= valid_2;
      end
    end

    // Delay the pixels to meet the flags. The input stage samples every
    // clock, because its valid is still a pin. Each later stage moves only
    // behind a beat, and the slice reads pixels only with pix_valid.
    logic stage_2_clk;
    logic stage_3_clk;
    logic stage_4_clk;

    dmu_clock_gate u_stage_2_gate (
      .clk(clk),
      .enable(valid_1),
      .scan_en(scan_en),
      .clk_gated(stage_2_clk)
    );

    dmu_clock_gate u_stage_3_gate (
      .clk(clk),
      .enable(valid_2),
      .scan_en(scan_en),
      .clk_gated(stage_3_clk)
    );

    dmu_clock_gate u_stage_4_gate (
      .clk(clk),
      .enable(valid_3),
      .scan_en(scan_en),
      .clk_gated(stage_4_clk)
    );

    always_ff @(posedge clk) begin
      data_1[k] <= pix_data[60*k +: 60];
    end

    always_ff @(posedge stage_2_clk) begin
      data_2[k] <= data_1[k];
    end

    always_ff @(posedge stage_3_clk) begin
      data_3[k] <= data_2[k];
    end

    always_ff @(posedge stage_4_clk) begin
      data_4[k] <= data_3[k];
    end

    // Stage back from the centre to the slice pins
    always_ff @(posedge clk or negedge rst_n[k]) begin
      if (!rst_n[k]) begin
        slice_valid[k] <= 1'b0;
        slice_line_start[k] <= 1'b0;
        slice_frame_start[k] <= 1'b0;
        slice_commit[k] <= 1'b0;
        slice_found[k] <= 1'b0;
        slice_base[k] <= 10'd0;
        slice_odd[k] <= 1'b0;
        slice_avail[k] <= 9'd0;
      end else begin
        slice_valid[k] <= centre_valid[k];
        slice_line_start[k] <= centre_line_start[k];
        slice_frame_start[k] <= centre_frame_start[k];
        slice_commit[k] <= centre_commit[k];
        slice_found[k] <= centre_found[k];
        slice_base[k] <= centre_base[k];
        slice_odd[k] <= centre_odd[k];
        slice_avail[k] <= centre_avail[k];
      end
    end

    assign slice_data[k] = data_4[k];
  end

  // ---------------------------------------------------------------------------
  // Extract the halos

  // The centre chooses which halos go to a slice, so that each reaches only the line of the same
  // number. Stream 3's last beat and the right halos it chooses take a register here, as the
  // flags do, and the left halos of slices 1 to 3 go straight on.
  logic       last_4;
  logic [2:0] right_4;

  always_ff @(posedge clk or negedge rst_n[3]) begin
    if (!rst_n[3]) begin
      last_4 <= 1'b0;
    end else begin
      last_4 <= centre_last_beat;
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_right_stage
    always_ff @(posedge clk or negedge rst_n[k]) begin
      if (!rst_n[k]) begin
        right_4[k] <= 1'b0;
      end else begin
        right_4[k] <= centre_halo_right[k];
      end
    end
  end

  // Left halo: pixel 269 of the stream to the west, on a path as long as the pixels', so that it
  // meets the slice's line start of the clock in which the centre chose it; pixel 0 of its own at
  // the west edge, a register behind its line start
  logic [3:0]       left_valid;
  logic [3:0][29:0] left_data;

  assign left_valid = {centre_halo_left, slice_line_start[0]};
  assign left_data = {data_3[2][59:30], data_3[1][59:30], data_3[0][59:30], data_4[0][29:0]};

  // Right halo: pixel 0 of the stream to the east, taken at its line start and sent when the
  // centre chooses it; pixel 269 of its own at the east edge
  logic [3:0]       right_valid;
  logic [3:0]       right_take;
  logic [3:0][29:0] right_data;

  assign right_valid = {last_4, right_4};
  assign right_take = {last_4, slice_line_start[3:1]};
  assign right_data = {data_4[3][59:30], data_4[3][29:0], data_4[2][29:0], data_4[1][29:0]};

  for (genvar k = 0; k < 4; k++) begin : g_halo
    always_ff @(posedge clk or negedge rst_n[k]) begin
      if (!rst_n[k]) begin
        slice_halo_left_valid[k] <= 1'b0;
        slice_halo_right_valid[k] <= 1'b0;
      end else begin
        slice_halo_left_valid[k] <= left_valid[k];
        slice_halo_right_valid[k] <= right_valid[k];
      end
    end
  end

  // Take each halo's pixel only when it is chosen or, for a right halo, at its line start
  for (genvar k = 0; k < 4; k++) begin : g_halo_data
    logic left_clk;
    logic right_clk;

    dmu_clock_gate u_left_gate (
      .clk(clk),
      .enable(left_valid[k]),
      .scan_en(scan_en),
      .clk_gated(left_clk)
    );

    dmu_clock_gate u_right_gate (
      .clk(clk),
      .enable(right_take[k]),
      .scan_en(scan_en),
      .clk_gated(right_clk)
    );

    always_ff @(posedge left_clk) begin
      slice_halo_left_data[k] <= left_data[k];
    end

    always_ff @(posedge right_clk) begin
      slice_halo_right_data[k] <= right_data[k];
    end
  end

endmodule
