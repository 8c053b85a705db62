// Gather crossbar

module dmu_gather (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [119:0] window,
  input  logic         odd,
  input  logic [19:0]  map_even,
  input  logic [19:0]  map_odd,
  output logic [119:0] lane_taps,
  output logic [7:0]   lane_colour,
  output logic [7:0]   lane_slot,

  input  logic [255:0] bank_data,
  input  logic [3:0]   bank_fresh,
  input  logic [7:0]   level_slot,
  output logic [127:0] lane_coef
);

  // Select the taps of each lane
  logic [19:0] map;

  assign map = odd ? map_odd : map_even;

  for (genvar l = 0; l < 4; l++) begin : g_taps
    logic [1:0]  slot;
    logic [1:0]  colour;
    logic        base;
    logic [29:0] first;
    logic [29:0] second;
    logic [29:0] third;

    assign slot = map[5*l +: 2];
    assign colour = map[5*l+2 +: 2];
    assign base = map[5*l+4];

    assign first = base ? window[30 +: 30] : window[0 +: 30];
    assign second = base ? window[60 +: 30] : window[30 +: 30];
    assign third = base ? window[90 +: 30] : window[60 +: 30];

    always_comb begin
      case (colour)
        2'd0: lane_taps[30*l +: 30] = {third[29:20], second[29:20], first[29:20]};
        2'd1: lane_taps[30*l +: 30] = {third[19:10], second[19:10], first[19:10]};
        default: lane_taps[30*l +: 30] = {third[9:0], second[9:0], first[9:0]};
      endcase
    end

    assign lane_colour[2*l +: 2] = colour;
    assign lane_slot[2*l +: 2] = slot;
  end

  // Load the word register of each lane with the word of its slot. Only
  // the banks read for the group hold fresh words, so a word that was not
  // read gives zero. The gate also opens in the clock after a fresh word,
  // to clear it, and in the first clock after reset, because the registers
  // have no reset and must read zero before the first read.
  logic words_loaded_q;
  logic word_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_loaded_q <= 1'b1;
    end else begin
      words_loaded_q <= bank_fresh != 4'd0;
    end
  end

  dmu_clock_gate u_word_gate (
    .clk(clk),
    .enable(bank_fresh != 4'd0 || words_loaded_q),
    .scan_en(scan_en),
    .clk_gated(word_clk)
  );

  for (genvar l = 0; l < 4; l++) begin : g_word
    logic [1:0]  slot;
    logic [31:0] word_q;

    assign slot = level_slot[2*l +: 2];

    always_ff @(posedge word_clk) begin
      if (bank_fresh[{1'b0, slot[1]}]) begin
        word_q <= bank_data[32*slot +: 32];
      end else if (bank_fresh[{1'b1, slot[1]}]) begin
        word_q <= bank_data[128 + 32*slot +: 32];
      end else begin
        word_q <= 32'd0;
      end
    end

    assign lane_coef[32*l +: 32] = word_q;
  end

endmodule
