// Rendering lane

module dmu_render_lane (
  input  logic        clk,

  input  logic [29:0] taps,
  input  logic [1:0]  colour,
  input  logic [1:0]  slot,
  input  logic [71:0] weights,

  output logic [11:0] level,
  output logic [1:0]  level_colour,
  output logic [1:0]  level_slot
);

  // Register the taps
  logic [29:0] taps_q;
  logic [1:0]  tap_colour_q;
  logic [1:0]  tap_slot_q;

  always_ff @(posedge clk) begin
    taps_q <= taps;
    tap_colour_q <= colour;
    tap_slot_q <= slot;
  end

  // Weigh the three taps
  logic [23:0] weight;
  logic [17:0] first_product;
  logic [17:0] second_product;
  logic [17:0] third_product;

  assign weight = (tap_colour_q == 2'd0) ? weights[0 +: 24]
                : (tap_colour_q == 2'd1) ? weights[24 +: 24]
                : weights[48 +: 24];

  assign first_product = weight[7:0] * taps_q[9:0];
  assign second_product = weight[15:8] * taps_q[19:10];
  assign third_product = weight[23:16] * taps_q[29:20];

  logic [17:0] first_product_q;
  logic [17:0] second_product_q;
  logic [17:0] third_product_q;
  logic [1:0]  product_colour_q;
  logic [1:0]  product_slot_q;

  always_ff @(posedge clk) begin
    first_product_q <= first_product;
    second_product_q <= second_product;
    third_product_q <= third_product;
    product_colour_q <= tap_colour_q;
    product_slot_q <= tap_slot_q;
  end

  // Sum, round to the 12-bit scale and clamp
  logic [19:0] sum;
  logic [13:0] rounded;

  assign sum = {2'b00, first_product_q} + {2'b00, second_product_q} + {2'b00, third_product_q} + 20'd32;
  assign rounded = 14'(sum >> 6);

  always_ff @(posedge clk) begin
    level <= (rounded > 14'd4095) ? 12'd4095 : rounded[11:0];
    level_colour <= product_colour_q;
    level_slot <= product_slot_q;
  end

endmodule
