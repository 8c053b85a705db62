// Correction lane

module dmu_correct_lane (
  input  logic         clk,

  input  logic [11:0]  level,
  input  logic [1:0]   colour,
  input  logic [143:0] anchors,
  input  logic [143:0] recips,

  input  logic [31:0]  coef,

  output logic [11:0]  code
);

  // Find the segment
  logic [47:0] anchor_set;
  logic [47:0] recip_set;
  logic [11:0] anchor0;
  logic [11:0] anchor1;
  logic [11:0] anchor2;
  logic [11:0] anchor3;
  logic [1:0]  segment;
  logic [15:0] segment_recip;
  logic [12:0] distance;

  assign anchor_set = (colour == 2'd0) ? anchors[0 +: 48]
                    : (colour == 2'd1) ? anchors[48 +: 48]
                    : anchors[96 +: 48];
  assign recip_set = (colour == 2'd0) ? recips[0 +: 48]
                   : (colour == 2'd1) ? recips[48 +: 48]
                   : recips[96 +: 48];

  assign anchor0 = anchor_set[0 +: 12];
  assign anchor1 = anchor_set[12 +: 12];
  assign anchor2 = anchor_set[24 +: 12];
  assign anchor3 = anchor_set[36 +: 12];

  // Subtract every anchor at once and choose by the borrows, to keep the
  // compare off the subtract's path
  logic [12:0] above0;
  logic [12:0] above1;
  logic [12:0] above2;
  logic        at_top;

  assign above0 = {1'b0, level} - {1'b0, anchor0};
  assign above1 = {1'b0, level} - {1'b0, anchor1};
  assign above2 = {1'b0, level} - {1'b0, anchor2};
  assign at_top = level >= anchor3;

  assign segment = at_top ? 2'd3
                 : !above2[12] ? 2'd2
                 : !above1[12] ? 2'd1
                 : 2'd0;

  // Force the position to zero above the last anchor, where the offset is o3
  assign segment_recip = (segment == 2'd3) ? 16'd0
                       : (segment == 2'd2) ? recip_set[32 +: 16]
                       : (segment == 2'd1) ? recip_set[16 +: 16]
                       : recip_set[0 +: 16];

  assign distance = (segment == 2'd2) ? above2
                  : (segment == 2'd1) ? above1
                  : above0;

  logic [1:0]  segment_q;
  logic [11:0] distance_q;
  logic [15:0] recip_q;
  logic [11:0] level_segment_q;

  always_ff @(posedge clk) begin
    segment_q <= segment;
    distance_q <= distance[12] ? 12'd0 : distance[11:0];
    recip_q <= segment_recip;
    level_segment_q <= level;
  end

  // Scale the distance by the reciprocal
  logic [27:0] scaled;
  logic [11:0] position;

  assign scaled = distance_q * recip_q;
  assign position = (scaled >= 28'd65536) ? 12'd4095 : 12'(scaled >> 4);

  // Load the lane operand register with the offset at the segment start
  // and the step to the next anchor. The segment is known a stage ahead,
  // so the offsets are chosen here and the multiply stage starts at once.
  logic [1:0] segment_next;
  logic [7:0] offset_start;
  logic [7:0] offset_end;
  logic [8:0] step;

  assign segment_next = segment_q + 2'd1;
  assign offset_start = coef[8*segment_q +: 8];
  assign offset_end = coef[8*segment_next +: 8];
  assign step = {offset_end[7], offset_end} - {offset_start[7], offset_start};

  logic [7:0]  offset_start_q;
  logic [8:0]  step_q;
  logic [11:0] position_q;
  logic [11:0] level_position_q;

  always_ff @(posedge clk) begin
    offset_start_q <= offset_start;
    step_q <= step;
    position_q <= position;
    level_position_q <= level_segment_q;
  end

  // Interpolate the step
  logic signed [8:0]  step_signed;
  logic signed [12:0] position_signed;
  logic signed [20:0] interpolated;

  assign step_signed = step_q;
  assign position_signed = {1'b0, position_q};
  assign interpolated = step_signed * position_signed;

  logic [9:0]  interpolated_q;
  logic [7:0]  offset_q;
  logic [11:0] level_offset_q;

  always_ff @(posedge clk) begin
    interpolated_q <= 10'(interpolated >>> 11);
    offset_q <= offset_start_q;
    level_offset_q <= level_position_q;
  end

  // Add the rounded offset and clamp
  logic signed [13:0] level_term;
  logic signed [13:0] offset_term;
  logic signed [13:0] step_term;
  logic signed [13:0] round_term;
  logic signed [13:0] corrected;

  assign level_term = {2'b00, level_offset_q};
  assign offset_term = {{6{offset_q[7]}}, offset_q};
  assign step_term = {{5{interpolated_q[9]}}, interpolated_q[9:1]};
  assign round_term = {13'd0, interpolated_q[0]};
  assign corrected = level_term + offset_term + step_term + round_term;

  // Hold black at code 0 whatever the offset, so that a black emitter
  // never glows
  logic black;

  assign black = (level_offset_q == 12'd0);

  assign code = (black || corrected[13]) ? 12'd0
              : (corrected > 14'sd4095) ? 12'd4095
              : corrected[11:0];

endmodule
