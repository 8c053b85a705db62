// Demura engine testbench

`timescale 1ns / 1ps

module dmu_tb;

  // Geometry
  localparam int SLICES = 4;
  localparam int GROUPS = 135;
  localparam int BEATS = 135;
  localparam int WORDS = 270;
  localparam int LANES = 4;
  localparam int LINE_CLOCKS = 387;
  localparam int CONFIG_WORDS = 17;
  localparam int RING_WORDS = 1024;

  // Table sizes
  localparam int MAX_CASE_LINES = 32;
  localparam int MAX_LINES = 2700;
  localparam int MAX_FRAMES = 40;
  localparam int MAX_POLLS = 256;
  localparam int MAX_ERRORS = 40;
  localparam int NEVER = 32'h7fff_ffff;
  localparam int HARD_LIMIT = 60000;

  // Group 1 needs beat 2 of its line, and codes leave from a register
  localparam int EARLIEST_CODE = 3;

  // A line start reaches the line state of the slices five clocks after the pins, so a line that
  // has to wait for group 0 of the line before it waits in the clock after that
  localparam int WAIT_STATE_CLOCKS = 5;

  // Expected content of a line
  localparam int KIND_MODEL = 0;
  localparam int KIND_EITHER = 1;
  localparam int KIND_RENDER = 2;
  localparam int KIND_MIXED = 3;
  localparam int KIND_ZERO = 4;
  localparam int KIND_CUT = 5;
  localparam int KIND_SKIP = 6;

  // Registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_FRAME_LINES = 12'h00C;
  localparam logic [11:0] REG_RING = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h444D_5503;
  localparam logic [31:0] FRAME_LINES_RESET = 32'd2400;

  localparam logic [11:0] CONFIG_ADDRESS [CONFIG_WORDS] = '{
    12'h020, 12'h024, 12'h028, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h040, 12'h044,
    12'h050, 12'h054, 12'h058, 12'h05C, 12'h060, 12'h064, 12'h070, 12'h074};
  localparam logic [31:0] CONFIG_MASK [CONFIG_WORDS] = '{
    32'h00FF_FFFF, 32'h00FF_FFFF, 32'h00FF_FFFF,
    32'h0FFF_0FFF, 32'h0FFF_0FFF, 32'h0FFF_0FFF, 32'h0FFF_0FFF, 32'h0FFF_0FFF, 32'h0FFF_0FFF,
    32'hFFFF_FFFF, 32'h0000_FFFF, 32'hFFFF_FFFF, 32'h0000_FFFF, 32'hFFFF_FFFF, 32'h0000_FFFF,
    32'h1F1F_1F1F, 32'h1F1F_1F1F};
  localparam logic [31:0] CONFIG_RESET [CONFIG_WORDS] = '{
    32'h0040_8040, 32'h0040_8040, 32'h0040_8040,
    32'h0400_0000, 32'h0C00_0800, 32'h0400_0000, 32'h0C00_0800, 32'h0400_0000, 32'h0C00_0800,
    32'h0040_0040, 32'h0000_0040, 32'h0040_0040, 32'h0000_0040, 32'h0040_0040, 32'h0000_0040,
    32'h171A_0500, 32'h1712_0508};

  // The whole register map; every other word of the window is unlisted
  localparam int MAP_WORDS = 22;
  localparam logic [11:0] MAP_ADDRESS [MAP_WORDS] = '{
    12'h000, 12'h004, 12'h008, 12'h00C, 12'h010,
    12'h020, 12'h024, 12'h028, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h040, 12'h044,
    12'h050, 12'h054, 12'h058, 12'h05C, 12'h060, 12'h064, 12'h070, 12'h074};
  localparam int MAP_CTRL = 1;
  localparam int MAP_STATUS = 2;
  localparam int MAP_FRAME_LINES = 3;
  localparam int MAP_RING = 4;
  localparam int MAP_CONFIG = 5;

  // Clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  real clk_period = 7.3;
  real pclk_period = 20.0;
  int cycle = 0;

  // Design ports
  logic [239:0] pix_data = '0;
  logic [3:0] pix_valid = '0;
  logic [3:0] pix_line_start = '0;
  logic [3:0] pix_frame_start = '0;
  logic [255:0] coef_data = '0;
  logic coef_frame_start = 1'b0;
  logic coef_valid = 1'b0;
  wire coef_ready;
  wire [191:0] code_data;
  wire [3:0] code_strobe;
  logic [11:0] apb_addr = '0;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [31:0] apb_wdata = '0;
  wire [31:0] apb_rdata;
  wire apb_ready;
  wire apb_slverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [19:0] scan_in = '0;
  wire [19:0] scan_out;

  dmu_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .pix_data         (pix_data),
    .pix_valid        (pix_valid),
    .pix_line_start   (pix_line_start),
    .pix_frame_start  (pix_frame_start),
    .coef_data        (coef_data),
    .coef_frame_start (coef_frame_start),
    .coef_valid       (coef_valid),
    .coef_ready       (coef_ready),
    .code_data        (code_data),
    .code_strobe      (code_strobe),
    .apb_addr         (apb_addr),
    .apb_sel          (apb_sel),
    .apb_enable       (apb_enable),
    .apb_write        (apb_write),
    .apb_wdata        (apb_wdata),
    .apb_rdata        (apb_rdata),
    .apb_ready        (apb_ready),
    .apb_slverr       (apb_slverr),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // These loop bounds are variables so that the loops calling the emitter model are not unrolled.
  // Unrolled, they copy the model many times over and the build takes minutes.
  int slice_count = SLICES;
  int lane_count = LANES;
  int tap_count = 3;
  int group_words = 2;
  int config_count = CONFIG_WORDS;

  // Run state
  string run_name = "none";
  string case_dir = "tests/cases";
  int errors = 0;
  bit checks_on = 1'b0;
  int reset_cycles = 0;
  int watchdog = HARD_LIMIT;
  bit run_over = 1'b0;
  logic [63:0] junk_state = 64'h9E37_79B9_7F4A_7C15;
  logic [63:0] plan_state = 64'hD1B5_4A32_D192_ED03;

  // Case data
  int case_frames = 0;
  int case_lines = 0;
  bit case_has_b = 1'b0;
  logic [31:0] meta [0:1];
  logic [31:0] config_a [0:CONFIG_WORDS-1];
  logic [31:0] config_b [0:CONFIG_WORDS-1];
  logic [59:0] pixel_mem [0:MAX_CASE_LINES*SLICES*BEATS-1];
  logic [255:0] coef_mem [0:MAX_CASE_LINES*WORDS-1];
  logic [47:0] code_a [0:MAX_CASE_LINES*SLICES*GROUPS-1];
  logic [47:0] code_b [0:MAX_CASE_LINES*SLICES*GROUPS-1];

  // Pixel line events, per stream
  int pix_count [SLICES] = '{default: 0};
  int pix_current [SLICES] = '{default: -1};
  int pix_start [SLICES][MAX_LINES];
  int pix_beats [SLICES][MAX_LINES];
  int pix_case [SLICES][MAX_LINES];
  bit pix_frame [SLICES][MAX_LINES];
  int pix_gap_at [SLICES][MAX_LINES];
  int pix_gap_length [SLICES][MAX_LINES];

  // Options for the next planned line
  int next_skew [SLICES] = '{default: 0};
  int next_beats [SLICES] = '{default: BEATS};
  int next_gap_at [SLICES] = '{default: NEVER};
  int next_gap_length [SLICES] = '{default: 0};

  // Coefficient line events
  int coef_count = 0;
  int coef_current = 0;
  int coef_word = 0;
  bit coef_pause = 1'b0;
  int coef_stall = 0;
  logic coef_ready_seen = 1'b0;
  int coef_case [MAX_LINES];
  int coef_words [MAX_LINES];
  bit coef_mark [MAX_LINES];
  int coef_hold [MAX_LINES];
  int coef_first [MAX_LINES];
  int coef_last [MAX_LINES];
  int coef_frame_index [MAX_FRAMES];

  // Expected lines and frames
  int exp_count = 0;
  int exp_kind [MAX_LINES];
  int exp_case [MAX_LINES];
  int exp_frame [MAX_LINES];
  int exp_number [MAX_LINES];
  int exp_keep [MAX_LINES];
  bit exp_set_b [MAX_LINES];
  bit exp_split [MAX_LINES];
  int slice_kind [MAX_LINES][SLICES];
  int slice_keep [MAX_LINES][SLICES];
  int frame_cycle [MAX_FRAMES];
  int frame_first_line [MAX_FRAMES];
  int line_cycle [MAX_LINES];

  // Code checker state
  int line_pointer [SLICES] = '{default: 0};
  int strobe_count [SLICES] = '{default: 0};
  int line_begin [SLICES] = '{default: 0};
  bit word_gone [SLICES] = '{default: 0};
  bit word_seen [SLICES] = '{default: 0};
  bit bad_a [MAX_LINES][SLICES];
  bit bad_b [MAX_LINES][SLICES];
  int bad_group [MAX_LINES][SLICES][2];
  logic [47:0] bad_got [MAX_LINES][SLICES][2];
  int words_present [MAX_LINES][SLICES];
  int words_missing [MAX_LINES][SLICES];
  bit measure_code_clocks = 1'b0;
  int code_clocks = 0;

  // Black emitters met, by row parity, lane and offset above, at or below 0, and level-1 emitters
  // with an offset above 0
  bit black_checks = 1'b0;
  int black_seen [2][LANES][3] = '{default: '{default: '{default: 0}}};
  int level_one_seen [2][LANES] = '{default: '{default: 0}};

  // APB results
  logic [31:0] apb_result = '0;
  bit apb_error = 1'b0;
  bit apb_aborted = 1'b0;
  int apb_begin_cycle = 0;
  int apb_end_cycle = 0;
  realtime apb_end_time = 0.0;
  realtime apb_done_time = 0.0;
  realtime apb_begin_time = 0.0;

  // ---------------------------------------------------------------------------
  // Reporting

  function automatic void fail(string text);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR %s: %s", run_name, text);
    if (errors == MAX_ERRORS)
      $display("ERROR %s: too many errors, ending the run", run_name);
  endfunction

  function automatic void finish_run();
    if (run_over)
      return;
    run_over = 1'b1;
    if (errors == 0) begin
      $display("%s: %0d clocks, no errors", run_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", run_name, errors);
      $error("testbench run %s failed", run_name);
    end
    $finish;
  endfunction

  function automatic logic [63:0] junk();
    junk_state ^= junk_state << 13;
    junk_state ^= junk_state >> 7;
    junk_state ^= junk_state << 17;
    return junk_state;
  endfunction

  function automatic int plan_random(int range);
    plan_state ^= plan_state << 13;
    plan_state ^= plan_state >> 7;
    plan_state ^= plan_state << 17;
    return int'({1'b0, plan_state[40:10]}) % range;
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks

  initial begin
    if ($value$plusargs("period_ns=%f", clk_period))
      $display("bench: clk period %0.3f ns", clk_period);
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // pclk starts at another phase, so the two clocks share no edges
  localparam realtime PCLK_START = 3.1;

  initial begin
    #(PCLK_START);
    forever #(pclk_period / 2.0) pclk = ~pclk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // ---------------------------------------------------------------------------
  // Case files

  // A missing or short file leaves these fill patterns in place
  localparam logic [31:0] FILL_WORD = 32'hA5A5_5A5A;
  localparam logic [59:0] FILL_PIXELS = {15{4'hA}};
  localparam logic [255:0] FILL_COEF = {64{4'hA}};
  localparam logic [47:0] FILL_CODE = {12{4'hA}};

  task automatic load_case(string name, bit with_b);
    string folder;
    int lines;
    bit missing;
    folder = {case_dir, "/", name};
    foreach (meta[i])
      meta[i] = '0;
    $readmemh({folder, "/meta.hex"}, meta, 0, 1);
    case_frames = int'(meta[0]);
    case_lines = int'(meta[1]);
    lines = case_frames * case_lines;
    if (case_frames < 1 || case_lines < 2 || lines > MAX_CASE_LINES) begin
      fail($sformatf("case %s: meta.hex gives %0d frames of %0d lines, the bench takes 2 to %0d lines a frame and %0d in all",
                     folder, case_frames, case_lines, MAX_CASE_LINES, MAX_CASE_LINES));
      finish_run();
    end

    foreach (config_a[i]) begin
      config_a[i] = FILL_WORD;
      config_b[i] = FILL_WORD;
    end
    foreach (code_a[i]) begin
      code_a[i] = FILL_CODE;
      code_b[i] = FILL_CODE;
    end
    foreach (pixel_mem[i])
      pixel_mem[i] = FILL_PIXELS;
    foreach (coef_mem[i])
      coef_mem[i] = FILL_COEF;

    // Read each file to its exact length
    $readmemh({folder, "/config.hex"}, config_a, 0, CONFIG_WORDS - 1);
    $readmemh({folder, "/pixels.hex"}, pixel_mem, 0, lines * SLICES * BEATS - 1);
    $readmemh({folder, "/coef.hex"}, coef_mem, 0, lines * WORDS - 1);
    $readmemh({folder, "/codes.hex"}, code_a, 0, lines * SLICES * GROUPS - 1);
    case_has_b = with_b;
    if (with_b) begin
      $readmemh({folder, "/config_b.hex"}, config_b, 0, CONFIG_WORDS - 1);
      $readmemh({folder, "/codes_b.hex"}, code_b, 0, lines * SLICES * GROUPS - 1);
    end

    // Reject a missing or short file
    missing = 1'b0;
    for (int i = 0; i < CONFIG_WORDS; i++)
      if (config_a[i] === FILL_WORD || (case_has_b && config_b[i] === FILL_WORD))
        missing = 1'b1;
    if (pixel_mem[0] === FILL_PIXELS || pixel_mem[lines * SLICES * BEATS - 1] === FILL_PIXELS ||
        coef_mem[0] === FILL_COEF || coef_mem[lines * WORDS - 1] === FILL_COEF ||
        code_a[0] === FILL_CODE || code_a[lines * SLICES * GROUPS - 1] === FILL_CODE ||
        (case_has_b && (code_b[0] === FILL_CODE || code_b[lines * SLICES * GROUPS - 1] === FILL_CODE)))
      missing = 1'b1;
    if (missing) begin
      fail($sformatf("case %s: a file is missing or shorter than %0d lines", folder, lines));
      finish_run();
    end
    if (case_has_b)
      $display("%s: case %s, %0d frames of %0d lines, sets A and B", run_name, name, case_frames, case_lines);
    else
      $display("%s: case %s, %0d frames of %0d lines", run_name, name, case_frames, case_lines);
    cross_check_case(name);
  endtask

  // Recompute the first two lines, so that a misread file is caught before any traffic
  task automatic cross_check_case(string name);
    int wrong;
    logic [47:0] want;
    wrong = 0;
    for (int n = 0; n < 2; n++)
      for (int k = 0; k < slice_count; k++)
        for (int c = 0; c < GROUPS; c++)
          for (int set = 0; set < (case_has_b ? 2 : 1); set++) begin
            want = group_code(set == 1, n, k, c, 1'b1);
            if (want !== model_code(set == 1, n, k, c)) begin
              wrong++;
              if (wrong <= 4)
                fail($sformatf("case %s: %s line %0d slice %0d group %0d holds %h, the formulas give %h",
                               name, set == 1 ? "codes_b.hex" : "codes.hex  ", n, k, c, model_code(set == 1, n, k, c), want));
            end
          end
    if (wrong != 0)
      finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Expected codes

  function automatic logic [31:0] config_word(bit set_b, int index);
    return set_b ? config_b[index] : config_a[index];
  endfunction

  function automatic logic [47:0] model_code(bit set_b, int n, int k, int c);
    int index;
    index = (n * SLICES + k) * GROUPS + c;
    return set_b ? code_b[index] : code_a[index];
  endfunction

  // Pixel x of slice k's line, with the halos and the panel edges
  function automatic logic [29:0] pixel_at(int n, int k, int x);
    int s;
    int p;
    logic [59:0] beat;
    s = k;
    p = x;
    if (x < 0) begin
      if (k > 0) begin
        s = k - 1;
        p = 269;
      end else
        p = 0;
    end else if (x > 269) begin
      if (k < SLICES - 1) begin
        s = k + 1;
        p = 0;
      end else
        p = 269;
    end
    beat = pixel_mem[(n * SLICES + s) * BEATS + p / 2];
    return (p % 2 == 1) ? beat[59:30] : beat[29:0];
  endfunction

  function automatic int lane_slot(bit set_b, int n, int lane);
    logic [31:0] map;
    map = config_word(set_b, 15 + (n % case_lines) % 2);
    return int'(map[8 * lane +: 2]);
  endfunction

  // One emitter, with its coefficient or with zero offsets
  function automatic logic [11:0] lane_code(bit set_b, int n, int k, int c, int lane, bit corrected);
    int level;
    int shift;
    return emitter_code(set_b, n, k, c, lane, corrected, level, shift);
  endfunction

  function automatic logic [11:0] emitter_code(bit set_b, int n, int k, int c, int lane, bit corrected,
                                               output int level, output int shift);
    logic [31:0] map;
    logic [4:0] field;
    logic [31:0] weight;
    logic [31:0] anchor_low;
    logic [31:0] anchor_high;
    logic [31:0] recip_low;
    logic [31:0] recip_high;
    logic [29:0] pixel;
    logic [63:0] word;
    logic [31:0] coefficient;
    int slot;
    int colour;
    int index;
    int sample [3];
    int anchor [4];
    int recip [3];
    int offset [4];
    int sum;
    int segment;
    int distance;
    int position;
    int delta;
    int result;

    map = config_word(set_b, 15 + (n % case_lines) % 2);
    field = map[8 * lane +: 5];
    slot = int'(field[1:0]);
    colour = int'(field[3:2]);
    index = (colour > 2) ? 2 : colour;
    weight = config_word(set_b, index);
    for (int i = 0; i < tap_count; i++) begin
      pixel = pixel_at(n, k, 2 * c - 1 + int'(field[4]) + i);
      case (colour)
        0: sample[i] = int'(pixel[29:20]);
        1: sample[i] = int'(pixel[19:10]);
        default: sample[i] = int'(pixel[9:0]);
      endcase
    end
    sum = int'(weight[7:0]) * sample[0] + int'(weight[15:8]) * sample[1] + int'(weight[23:16]) * sample[2];
    level = (sum + 32) >>> 6;
    if (level > 4095)
      level = 4095;
    shift = 0;
    if (!corrected)
      return 12'(level);

    word = coef_mem[n * WORDS + 2 * c + slot / 2][64 * k +: 64];
    coefficient = (slot % 2 == 1) ? word[63:32] : word[31:0];
    for (int j = 0; j < 4; j++)
      offset[j] = int'($signed(coefficient[8 * j +: 8]));
    anchor_low = config_word(set_b, 3 + 2 * index);
    anchor_high = config_word(set_b, 4 + 2 * index);
    recip_low = config_word(set_b, 9 + 2 * index);
    recip_high = config_word(set_b, 10 + 2 * index);
    anchor[0] = int'(anchor_low[11:0]);
    anchor[1] = int'(anchor_low[27:16]);
    anchor[2] = int'(anchor_high[11:0]);
    anchor[3] = int'(anchor_high[27:16]);
    recip[0] = int'(recip_low[15:0]);
    recip[1] = int'(recip_low[31:16]);
    recip[2] = int'(recip_high[15:0]);

    if (level >= anchor[3])
      shift = offset[3];
    else begin
      segment = (level >= anchor[2]) ? 2 : (level >= anchor[1]) ? 1 : 0;
      distance = (level >= anchor[segment]) ? level - anchor[segment] : 0;
      position = (distance * recip[segment]) >>> 4;
      if (position > 4095)
        position = 4095;
      delta = offset[segment + 1] - offset[segment];
      shift = offset[segment] + ((delta * position + 2048) >>> 12);
    end
    if (level == 0)
      return 12'd0;
    result = level + shift;
    if (result < 0)
      result = 0;
    if (result > 4095)
      result = 4095;
    return 12'(result);
  endfunction

  function automatic logic [47:0] group_code(bit set_b, int n, int k, int c, bit corrected);
    logic [47:0] word;
    for (int lane = 0; lane < lane_count; lane++)
      word[12 * lane +: 12] = lane_code(set_b, n, k, c, lane, corrected);
    return word;
  endfunction

  // ---------------------------------------------------------------------------
  // Code checker

  function automatic string line_name(int m);
    return $sformatf("frame %0d line %0d", exp_frame[m], exp_number[m]);
  endfunction

  function automatic void code_error(int k, int m, int c, logic [47:0] want, logic [47:0] got);
    fail($sformatf("slice %0d %s group %0d: expected %h, got %h", k, line_name(m), c, want, got));
  endfunction

  // A group of a late line, each word either present (model code) or missing (zero offsets)
  function automatic void check_mixed(int k, int m, int c, logic [47:0] got);
    logic [47:0] model;
    logic [47:0] plain;
    bit corrected;
    bit uncorrected;
    bit used;
    int slot;
    model = model_code(exp_set_b[m], exp_case[m], k, c);
    plain = group_code(exp_set_b[m], exp_case[m], k, c, 1'b0);
    for (int w = 0; w < group_words; w++) begin
      corrected = 1'b1;
      uncorrected = 1'b1;
      used = 1'b0;
      for (int lane = 0; lane < lane_count; lane++) begin
        slot = lane_slot(exp_set_b[m], exp_case[m], lane);
        if (slot / 2 == w) begin
          used = 1'b1;
          if (got[12 * lane +: 12] !== model[12 * lane +: 12])
            corrected = 1'b0;
          if (got[12 * lane +: 12] !== plain[12 * lane +: 12])
            uncorrected = 1'b0;
        end
      end
      if (!used || (corrected && uncorrected))
        continue;
      if (!corrected && !uncorrected) begin
        fail($sformatf("slice %0d %s group %0d word %0d: got %h, neither the corrected %h nor the uncorrected %h",
                       k, line_name(m), c, 2 * c + w, got, model, plain));
        return;
      end
      if (corrected) begin
        words_present[m][k]++;
        if (c != 0 && word_gone[k])
          fail($sformatf("slice %0d %s group %0d word %0d: corrected after an earlier word was missing, got %h",
                         k, line_name(m), c, 2 * c + w, got));
        word_seen[k] = 1'b1;
      end else begin
        words_missing[m][k]++;
        if (c != 0)
          word_gone[k] = 1'b1;
        else if (word_seen[k])
          fail($sformatf("slice %0d %s group 0 word %0d: missing although later words were present, expected %h, got %h",
                         k, line_name(m), w, model, got));
      end
    end
  endfunction

  // Judge the lanes at level 0, and those at level 1 with an offset above 0, on their own, so that
  // a failure names them. Returns the expected word with those lanes taken as received, so that
  // the caller reports only the others.
  function automatic logic [47:0] check_black(int k, int m, int c, logic [47:0] want, logic [47:0] got);
    logic [31:0] map;
    logic [11:0] formula;
    int parity;
    int level;
    int shift;
    string where;
    parity = (exp_case[m] % case_lines) % 2;
    map = config_word(exp_set_b[m], 15 + parity);
    for (int lane = 0; lane < lane_count; lane++) begin
      formula = emitter_code(exp_set_b[m], exp_case[m], k, c, lane, 1'b1, level, shift);
      if (level > 1 || (level == 1 && shift <= 0))
        continue;
      if (level == 0)
        black_seen[parity][lane][(shift > 0) ? 0 : (shift == 0) ? 1 : 2]++;
      else
        level_one_seen[parity][lane]++;
      where = $sformatf("black emitter check: slice %0d %s group %0d lane %0d (slot %0d, colour %0d, %s row, level %0d, offset %0d)",
                        k, line_name(m), c, lane, map[8 * lane +: 2], map[8 * lane + 2 +: 2], row_name(parity),
                        level, shift);
      if (got[12 * lane +: 12] !== formula)
        fail($sformatf("%s: code %h, expected %h", where, got[12 * lane +: 12], formula));
      else if (want[12 * lane +: 12] !== formula)
        fail($sformatf("%s: the case holds %h, the formulas give %h", where, want[12 * lane +: 12], formula));
      want[12 * lane +: 12] = got[12 * lane +: 12];
    end
    return want;
  endfunction

  function automatic string row_name(int parity);
    if (parity == 0)
      return "even";
    return "odd";
  endfunction

  function automatic void check_black_coverage();
    string signs [3] = '{"above", "at", "below"};
    logic [31:0] map;
    int total;
    for (int parity = 0; parity < 2; parity++) begin
      map = config_word(1'b0, 15 + parity);
      total = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        total += level_one_seen[parity][lane];
        for (int sign = 0; sign < 3; sign++)
          if (black_seen[parity][lane][sign] == 0)
            fail($sformatf("black emitter check: no emitter at level 0 with an offset %s 0 in lane %0d (slot %0d, colour %0d) of the %s rows",
                           signs[sign], lane, map[8 * lane +: 2], map[8 * lane + 2 +: 2], row_name(parity)));
        $display("%s: %s rows, lane %0d: black emitters with offsets above, at and below 0: %0d %0d %0d; level 1 above 0: %0d",
                 run_name, row_name(parity), lane, black_seen[parity][lane][0], black_seen[parity][lane][1],
                 black_seen[parity][lane][2], level_one_seen[parity][lane]);
      end
      if (total == 0)
        fail($sformatf("black emitter check: no emitter at level 1 with an offset above 0 in the %s rows",
                       row_name(parity)));
    end
  endfunction

  // A slice may be given its own kind of line, where one stream's timing differs
  function automatic int kind_of(int m, int k);
    return (slice_kind[m][k] >= 0) ? slice_kind[m][k] : exp_kind[m];
  endfunction

  function automatic int keep_of(int m, int k);
    return (slice_keep[m][k] >= 0) ? slice_keep[m][k] : exp_keep[m];
  endfunction

  function automatic void check_strobe(int k, logic [47:0] got);
    int m;
    int j;
    int c;
    logic [47:0] want;
    m = line_pointer[k];
    j = strobe_count[k];
    if (m >= exp_count) begin
      fail($sformatf("slice %0d: strobe after the last expected line, got %h", k, got));
      return;
    end
    c = (j == GROUPS - 1) ? 0 : j + 1;
    if (j == 0) begin
      line_begin[k] = cycle;
      word_gone[k] = 1'b0;
      word_seen[k] = 1'b0;
      if (cycle < line_cycle[m] + EARLIEST_CODE)
        fail($sformatf("slice %0d %s: first strobe at clock %0d, before its line started at %0d",
                       k, line_name(m), cycle, line_cycle[m]));
    end

    case (kind_of(m, k))
      KIND_MODEL: begin
        want = model_code(exp_set_b[m], exp_case[m], k, c);
        if (black_checks || got !== want)
          want = check_black(k, m, c, want, got);
        if (got !== want)
          code_error(k, m, c, want, got);
      end
      KIND_CUT: begin
        want = (j < keep_of(m, k)) ? model_code(exp_set_b[m], exp_case[m], k, c) : '0;
        if (j < keep_of(m, k) && got !== want)
          want = check_black(k, m, c, want, got);
        if (got !== want)
          code_error(k, m, c, want, got);
      end
      KIND_ZERO: begin
        if (got !== '0)
          code_error(k, m, c, '0, got);
      end
      KIND_RENDER: begin
        want = group_code(exp_set_b[m], exp_case[m], k, c, 1'b0);
        if (got !== want)
          code_error(k, m, c, want, got);
      end
      KIND_MIXED:
        check_mixed(k, m, c, got);
      KIND_EITHER: begin
        for (int set = 0; set < 2; set++) begin
          want = model_code(set == 1, exp_case[m], k, c);
          if (got !== want) begin
            if (set == 0 && !bad_a[m][k]) begin
              bad_a[m][k] = 1'b1;
              bad_group[m][k][0] = c;
              bad_got[m][k][0] = got;
            end
            if (set == 1 && !bad_b[m][k]) begin
              bad_b[m][k] = 1'b1;
              bad_group[m][k][1] = c;
              bad_got[m][k][1] = got;
            end
          end
        end
      end
      default: ;
    endcase

    strobe_count[k]++;
    if (strobe_count[k] == GROUPS) begin
      if (measure_code_clocks && kind_of(m, k) == KIND_MODEL && cycle - line_begin[k] + 1 > code_clocks)
        code_clocks = cycle - line_begin[k] + 1;
      strobe_count[k] = 0;
      line_pointer[k]++;
      if (k == SLICES - 1)
        $display("%s: frame %0d line %0d received in slice %0d (clock %0d)", run_name, exp_frame[m],
                 exp_number[m], k, cycle);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Drivers and monitors, all on the falling edge of clk

  function automatic void monitor_outputs();
    if (!checks_on)
      return;
    if (cycle > watchdog) begin
      fail($sformatf("watchdog: clock %0d, lines received per slice %0d %0d %0d %0d of %0d", cycle,
                     line_pointer[0], line_pointer[1], line_pointer[2], line_pointer[3], exp_count));
      finish_run();
    end
    if (rst_n === 1'b0)
      reset_cycles++;
    else
      reset_cycles = 0;
    if ($isunknown(code_strobe) || $isunknown(coef_ready)) begin
      fail($sformatf("clock %0d: code_strobe %b or coef_ready %b unknown", cycle, code_strobe, coef_ready));
      return;
    end
    if (reset_cycles > 0 && (code_strobe !== '0 || coef_ready !== 1'b0))
      fail($sformatf("clock %0d: code_strobe %b, coef_ready %b while rst_n is asserted", cycle, code_strobe,
                     coef_ready));
    for (int k = 0; k < slice_count; k++) begin
      if (code_strobe[k] === 1'b1) begin
        if (reset_cycles == 0)
          check_strobe(k, code_data[48 * k +: 48]);
      end else if (code_data[48 * k +: 48] !== '0)
        fail($sformatf("slice %0d clock %0d: code_data %h without a strobe", k, cycle, code_data[48 * k +: 48]));
    end
    if (errors >= MAX_ERRORS)
      finish_run();
  endfunction

  function automatic void drive_pixels();
    logic [239:0] data;
    logic [3:0] valid;
    logic [3:0] line_start;
    logic [3:0] frame_start;
    logic [63:0] noise;
    int e;
    int offset;
    int beat;
    for (int s = 0; s < SLICES; s++) begin
      while (pix_current[s] + 1 < pix_count[s] && pix_start[s][pix_current[s] + 1] <= cycle)
        pix_current[s]++;
      e = pix_current[s];
      beat = -1;
      if (e >= 0 && cycle >= pix_start[s][e]) begin
        offset = cycle - pix_start[s][e];
        if (offset < pix_gap_at[s][e])
          beat = offset;
        else if (offset >= pix_gap_at[s][e] + pix_gap_length[s][e])
          beat = offset - pix_gap_length[s][e];
        if (beat >= pix_beats[s][e])
          beat = -1;
      end

      // Noise on every bit of an idle stream but pix_valid
      noise = junk();
      if (beat >= 0) begin
        valid[s] = 1'b1;
        line_start[s] = (beat == 0);
        frame_start[s] = (beat == 0) && pix_frame[s][e];
        data[60 * s +: 60] = (beat < BEATS) ? pixel_mem[(pix_case[s][e] * SLICES + s) * BEATS + beat] : noise[59:0];
      end else begin
        valid[s] = 1'b0;
        line_start[s] = noise[60];
        frame_start[s] = noise[61];
        data[60 * s +: 60] = noise[59:0];
      end
    end
    pix_valid = valid;
    pix_line_start = line_start;
    pix_frame_start = frame_start;
    pix_data = data;
  endfunction

  function automatic void accept_coef();
    if (coef_valid === 1'b1 && coef_ready_seen === 1'b1) begin
      if (coef_word == 0)
        coef_first[coef_current] = cycle;
      coef_word++;
      if (coef_word == coef_words[coef_current]) begin
        coef_last[coef_current] = cycle;
        coef_current++;
        coef_word = 0;
      end
    end
    if (coef_valid === 1'b1 && coef_ready_seen !== 1'b1)
      coef_stall++;
    else
      coef_stall = 0;
  endfunction

  function automatic void drive_coef();
    logic [255:0] noise;
    for (int i = 0; i < 4; i++)
      noise[64 * i +: 64] = junk();
    if (coef_current < coef_count && !coef_pause && cycle >= coef_hold[coef_current]) begin
      coef_valid = 1'b1;
      coef_data = coef_mem[coef_case[coef_current] * WORDS + coef_word];
      coef_frame_start = coef_mark[coef_current] && coef_word == 0;
    end else begin
      coef_valid = 1'b0;
      coef_data = noise;
      coef_frame_start = noise[7];
    end
  endfunction

  // coef_ready is sampled just after the inputs change, as the next rising edge will see it
  always @(negedge clk) begin
    monitor_outputs();
    accept_coef();
    drive_pixels();
    drive_coef();
    #0.1;
    coef_ready_seen = coef_ready;
  end

  // ---------------------------------------------------------------------------
  // APB master

  // An access that waits from the release of presetn ends in cycle 9 at the earliest, and by
  // cycle 8 plus the pclk cycles that three clk periods span while no transfer holds it
  localparam int PRESET_FIRST_READY = 9;
  localparam int PRESET_COUNT_LIMIT = 1000;

  // Count pclk cycles since presetn was released, cycle 0 being the one in which it rises
  int preset_cycle = 0;
  int apb_ready_cycle = 0;

  always @(posedge pclk or negedge presetn)
    if (!presetn)
      preset_cycle <= 0;
    else if (preset_cycle < PRESET_COUNT_LIMIT)
      preset_cycle <= preset_cycle + 1;

  // Check that the bridge answers nothing before its first possible response
  always @(negedge pclk) begin
    #(pclk_period / 2.0 - 1.0);
    if (checks_on && presetn === 1'b1 && preset_cycle < PRESET_FIRST_READY
        && {apb_ready, apb_slverr, apb_rdata} !== '0)
      fail($sformatf("cycle %0d after presetn: apb_ready %b, apb_slverr %b, apb_rdata %h, expected all 0",
                     preset_cycle, apb_ready, apb_slverr, apb_rdata));
    if (checks_on && presetn === 1'b1 && apb_slverr === 1'b1 && apb_ready !== 1'b1)
      fail($sformatf("APB at %h: apb_slverr high without apb_ready", apb_addr));
    if (checks_on && presetn === 1'b1 && apb_ready === 1'b1 && !(apb_sel === 1'b1 && apb_enable === 1'b1))
      fail($sformatf("APB: apb_ready high outside an access phase (apb_sel %b, apb_enable %b)", apb_sel, apb_enable));
  end

  function automatic int preset_last_ready();
    return PRESET_FIRST_READY - 1 + int'($ceil(3.0 * clk_period / pclk_period));
  endfunction

  // One process makes every access, so that the transfer exists once in the compiled bench
  bit apb_request = 1'b0;
  bit apb_request_write = 1'b0;
  logic [11:0] apb_request_address = '0;
  logic [31:0] apb_request_data = '0;
  bit apb_request_now = 1'b0;

  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] data, bit now = 1'b0);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_request_now = now;
    apb_request = 1'b1;
    wait (apb_request == 1'b0);
  endtask

  initial forever begin
    wait (apb_request == 1'b1);
    apb_master(apb_request_write, apb_request_address, apb_request_data, apb_request_now);
    apb_request = 1'b0;
  end

  // Drive on the falling edge of pclk, sample 1 ns before the rising edge
  task automatic apb_master(bit write, logic [11:0] address, logic [31:0] data, bit now);
    int waited;
    apb_result = '0;
    apb_error = 1'b0;
    apb_aborted = 1'b0;
    apb_done_time = -1.0;
    if (!now)
      @(negedge pclk);
    if (presetn !== 1'b1) begin
      apb_aborted = 1'b1;
      return;
    end
    apb_begin_cycle = cycle;
    apb_begin_time = $realtime;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = write ? data : 32'(junk());
    @(negedge pclk);
    if (presetn !== 1'b1) begin
      apb_aborted = 1'b1;
      return;
    end
    apb_enable = 1'b1;
    waited = 0;
    forever begin
      #(pclk_period / 2.0 - 1.0);
      if (presetn !== 1'b1) begin
        apb_sel = 1'b0;
        apb_enable = 1'b0;
        apb_aborted = 1'b1;
        return;
      end
      if ($isunknown(apb_ready)) begin
        fail($sformatf("APB access to %h: apb_ready unknown", address));
        apb_give_up();
        return;
      end
      if (apb_ready === 1'b1) begin
        apb_done_time = $realtime + 1.0;
        apb_ready_cycle = preset_cycle;
        apb_result = apb_rdata;
        apb_error = apb_slverr;
        if ($isunknown(apb_slverr) || (!write && !apb_slverr && $isunknown(apb_rdata)))
          fail($sformatf("APB access to %h: apb_slverr %b or apb_rdata %h unknown", address, apb_slverr, apb_rdata));
        @(negedge pclk);
        apb_sel = 1'b0;
        apb_enable = 1'b0;
        apb_end_cycle = cycle;
        apb_end_time = $realtime;
        return;
      end
      @(negedge pclk);
      waited++;
      if (waited > 200) begin
        fail($sformatf("APB %s of %h: no apb_ready after 200 pclk cycles", write ? "write" : "read", address));
        apb_give_up();
        return;
      end
    end
  endtask

  task automatic apb_give_up();
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_aborted = 1'b1;
    finish_run();
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data, bit now = 1'b0);
    apb_transfer(1'b1, address, data, now);
    if (apb_aborted)
      fail($sformatf("write of %h to %h did not end", data, address));
    else if (apb_error)
      fail($sformatf("write of %h to %h ended with apb_slverr", data, address));
  endtask

  task automatic read_register(logic [11:0] address, bit now = 1'b0);
    apb_transfer(1'b0, address, '0, now);
    if (apb_aborted)
      fail($sformatf("read of %h did not end", address));
    else if (apb_error)
      fail($sformatf("read of %h ended with apb_slverr", address));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] mask, logic [31:0] value, string what);
    read_register(address);
    if ((apb_result & mask) !== (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, apb_result, value, mask));
  endtask

  task automatic expect_status(logic [31:0] mask, logic [31:0] value, string what);
    expect_register(REG_STATUS, mask, value, {"STATUS ", what});
  endtask

  // Resets placed against pclk are moved 0.02 ns later, which keeps them off the edges of both
  // clocks at both grades. A reset in the time step of a falling clk edge would race the monitor,
  // which then sees rst_n low before the design has reacted.
  localparam realtime OFF_EDGE = 0.02;

  function automatic string access_kind(bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  function automatic string outcome_name();
    if (apb_error === 1'b1)
      return "ended with apb_slverr";
    return "completed";
  endfunction

  // Judge an access that rst_n met lead ns before the edge that sampled apb_ready. A reset exactly
  // two pclk cycles before that edge meets the bridge's sampling edge, so it may give either outcome.
  localparam realtime SAME_TIME = 0.001;

  function automatic void check_interrupted(bit write, logic [11:0] address, logic [31:0] held, realtime lead,
                                            string what);
    string access;
    access = $sformatf("%s: %s of %h with rst_n %0.2f ns before apb_ready", what, access_kind(write), address, lead);
    if (apb_aborted)
      fail({access, ": did not end"});
    else if (apb_error === 1'b1 && lead < 2.0 * pclk_period - SAME_TIME)
      fail({access, ": ended with apb_slverr, less than two pclk cycles after rst_n"});
    else if (apb_error === 1'b1 && apb_result !== '0)
      fail($sformatf("%s: ended with apb_slverr and read data %h, expected 0", access, apb_result));
    else if (apb_error !== 1'b1 && lead > 2.0 * pclk_period + SAME_TIME)
      fail($sformatf("%s: ended without apb_slverr (read data %h), more than two pclk cycles after rst_n",
                     access, apb_result));
    else if (apb_error !== 1'b1 && !write && apb_result !== held)
      fail($sformatf("%s: completed with read data %h, the register held %h", access, apb_result, held));
    else if (apb_error !== 1'b1 && write && apb_result !== '0)
      fail($sformatf("%s: completed with read data %h, expected 0", access, apb_result));
  endfunction

  // ---------------------------------------------------------------------------
  // Sequencing helpers, on the rising edge of clk

  task automatic wait_clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until(int when);
    while (cycle < when)
      @(posedge clk);
  endtask

  task automatic start_bench();
    rst_n = 1'b0;
    presetn = 1'b0;
    wait_clocks(6);
    checks_on = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge pclk);
    rst_n = 1'b1;
    $display("%s: resets released at clock %0d", run_name, cycle);
  endtask

  task automatic write_config(bit set_b);
    for (int i = 0; i < config_count; i++)
      write_register(CONFIG_ADDRESS[i], config_word(set_b, i));
  endtask

  task automatic check_config(bit set_b, string what);
    for (int i = 0; i < config_count; i++)
      expect_register(CONFIG_ADDRESS[i], 32'hFFFF_FFFF, config_word(set_b, i) & CONFIG_MASK[i], what);
    expect_register(REG_FRAME_LINES, 32'hFFFF_FFFF, case_lines, what);
  endtask

  // Write FRAME_LINES and set A, read them back and request the commit
  task automatic configure(bit now = 1'b0);
    write_register(REG_FRAME_LINES, case_lines, now);
    write_config(1'b0);
    check_config(1'b0, "readback of set A");
    write_register(REG_CTRL, 32'h1);
    expect_register(REG_CTRL, 32'h1, 32'h1, "CTRL.COMMIT before the first frame");
  endtask

  // Line of the case data for a line of a frame. Frames longer than the case repeat its
  // lines, which keeps the row parity because a case has an even number of lines.
  function automatic int case_line(int frame, int number);
    return (frame % case_frames) * case_lines + number % case_lines;
  endfunction

  // Coefficient lines of frame i, the last one possibly cut to a number of words
  function automatic void plan_coef_frame(int frame, int lines, int last_words = WORDS);
    if (coef_count + lines > MAX_LINES || frame >= MAX_FRAMES) begin
      fail("bench: the run plans more coefficient lines than its tables hold");
      finish_run();
    end
    coef_frame_index[frame] = coef_count;
    for (int number = 0; number < lines; number++) begin
      coef_case[coef_count] = case_line(frame, number);
      coef_words[coef_count] = (number == lines - 1) ? last_words : WORDS;
      coef_mark[coef_count] = (number == 0);
      coef_hold[coef_count] = 0;
      coef_first[coef_count] = -1;
      coef_last[coef_count] = -1;
      coef_count++;
    end
  endfunction

  function automatic int coef_index(int frame, int number);
    return coef_frame_index[frame] + number;
  endfunction

  // One line of all four streams, and the line each slice must deliver for it
  function automatic int plan_line(int frame, int number, int start, int kind);
    int n;
    int m;
    n = case_line(frame, number);
    if (exp_count >= MAX_LINES || frame >= MAX_FRAMES) begin
      fail("bench: the run plans more lines or frames than its tables hold");
      finish_run();
    end
    for (int s = 0; s < SLICES; s++) begin
      pix_start[s][pix_count[s]] = start + next_skew[s];
      pix_beats[s][pix_count[s]] = next_beats[s];
      pix_case[s][pix_count[s]] = n;
      pix_frame[s][pix_count[s]] = (number == 0);
      pix_gap_at[s][pix_count[s]] = next_gap_at[s];
      pix_gap_length[s][pix_count[s]] = next_gap_length[s];
      pix_count[s]++;
    end
    if (number == 0) begin
      frame_cycle[frame] = start + min_skew();
      frame_first_line[frame] = exp_count;
    end
    m = exp_count;
    exp_kind[m] = kind;
    exp_case[m] = n;
    exp_frame[m] = frame;
    exp_number[m] = number;
    exp_keep[m] = GROUPS;
    exp_set_b[m] = 1'b0;
    exp_split[m] = 1'b0;
    line_cycle[m] = start + min_skew();
    for (int k = 0; k < SLICES; k++) begin
      slice_kind[m][k] = -1;
      slice_keep[m][k] = -1;
      bad_a[m][k] = 1'b0;
      bad_b[m][k] = 1'b0;
      words_present[m][k] = 0;
      words_missing[m][k] = 0;
    end
    exp_count++;
    for (int s = 0; s < SLICES; s++) begin
      next_skew[s] = 0;
      next_beats[s] = BEATS;
      next_gap_at[s] = NEVER;
      next_gap_length[s] = 0;
    end
    return m;
  endfunction

  function automatic int min_skew();
    int low;
    low = next_skew[0];
    for (int s = 1; s < SLICES; s++)
      if (next_skew[s] < low)
        low = next_skew[s];
    return low;
  endfunction

  // Aligned frames, a line every 387 clocks, up to the returned clock
  function automatic int plan_frames(int first, int count, int start);
    for (int frame = first; frame < first + count; frame++)
      for (int number = 0; number < case_lines; number++) begin
        void'(plan_line(frame, number, start, KIND_MODEL));
        start += LINE_CLOCKS;
      end
    return start;
  endfunction

  function automatic int line_index(int frame, int number);
    return frame_first_line[frame] + number;
  endfunction

  // Return once coefficient line 0 is in the ring
  task automatic wait_first_line();
    while (coef_last[0] < 0)
      @(posedge clk);
  endtask

  task automatic wait_ring_full();
    while (coef_stall < 32)
      @(posedge clk);
  endtask

  // Wait for every expected line, then for strobes that should not come
  task automatic finish_traffic();
    bit done;
    done = 1'b0;
    while (!done) begin
      @(posedge clk);
      done = 1'b1;
      for (int k = 0; k < SLICES; k++)
        if (line_pointer[k] < exp_count)
          done = 1'b0;
    end
    wait_clocks(2 * LINE_CLOCKS);
    for (int k = 0; k < SLICES; k++)
      if (strobe_count[k] != 0)
        fail($sformatf("slice %0d: %0d strobes after the last expected line", k, strobe_count[k]));
    for (int m = 0; m < exp_count; m++)
      if (exp_split[m])
        for (int k = 0; k < SLICES; k++)
          if (words_present[m][k] == 0 || words_missing[m][k] == 0)
            fail($sformatf("slice %0d %s: %0d words corrected and %0d missing, expected some of each",
                           k, line_name(m), words_present[m][k], words_missing[m][k]));
    $display("%s: all %0d lines received in every slice", run_name, exp_count);
  endtask

  task automatic expect_empty_ring();
    expect_register(REG_RING, 32'h0007_07FF, 32'h0, "RING after the last line");
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  // Sustained aligned traffic and the throughput figures. The edges run also reads the ID and
  // judges every black emitter.
  task automatic run_workload(int frames);
    int coef_clocks;
    int measured [4];
    black_checks = (run_name == "edges");
    start_bench();
    if (run_name == "edges")
      expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID read");
    configure();
    for (int frame = 0; frame < frames; frame++)
      plan_coef_frame(frame, case_lines);

    // Frame 2 waits on the bus until the ring is empty
    coef_hold[coef_index(2, 0)] = NEVER;
    wait_first_line();
    watchdog = plan_frames(0, frames, cycle + 8) + 6 * LINE_CLOCKS;
    measure_code_clocks = 1'b1;

    wait_until(frame_cycle[0] + 64);
    expect_register(REG_CTRL, 32'h3, 32'h0, "CTRL after the first frame start");
    for (int k = 0; k < SLICES; k++)
      while (line_pointer[k] <= line_index(1, case_lines - 1))
        @(posedge clk);
    expect_register(REG_RING, 32'h0007_07FF, 32'h0, "RING after the last line of frame 1");
    coef_hold[coef_index(2, 0)] = 0;
    finish_traffic();
    expect_status(32'h3FF, 32'h0, "after the run");
    expect_empty_ring();
    if (black_checks)
      check_black_coverage();

    // The ring is empty before lines 0 and 1 of frames 0 and 2
    measured[0] = coef_index(0, 0);
    measured[1] = coef_index(0, 1);
    measured[2] = coef_index(2, 0);
    measured[3] = coef_index(2, 1);
    coef_clocks = 0;
    foreach (measured[i])
      if (coef_last[measured[i]] - coef_first[measured[i]] + 1 > coef_clocks)
        coef_clocks = coef_last[measured[i]] - coef_first[measured[i]] + 1;
    if (run_name == "workload") begin
      $display("FIGURE code_clocks %0d", code_clocks);
      $display("FIGURE coef_clocks %0d", coef_clocks);
    end else
      $display("%s: code_clocks %0d, coef_clocks %0d", run_name, code_clocks, coef_clocks);
    if (code_clocks > GROUPS)
      fail($sformatf("a line took %0d clocks from first to last strobe, more than %0d", code_clocks, GROUPS));
    if (coef_clocks > WORDS)
      fail($sformatf("a line of coefficients took %0d clocks into an empty ring, more than %0d", coef_clocks, WORDS));
  endtask

  // Skewed line starts and early valid gaps with the ring full
  task automatic run_skew();
    int start;
    int pattern [4][SLICES] = '{'{0, 0, 0, 16}, '{16, 0, 0, 0}, '{0, 16, 8, 4}, '{5, 0, 16, 12}};
    int frames;
    frames = 4;
    start_bench();
    configure();
    for (int frame = 0; frame < frames; frame++)
      plan_coef_frame(frame, case_lines);
    wait_ring_full();
    expect_register(REG_RING, 32'h0007_07FF, 32'h0004_0000 | RING_WORDS, "RING with the ring full");

    start = cycle + 8;
    for (int frame = 0; frame < frames; frame++)
      for (int number = 0; number < case_lines; number++) begin
        int j;
        j = frame * case_lines + number;
        for (int s = 0; s < SLICES; s++)
          next_skew[s] = (j < 4) ? pattern[j][s] : plan_random(17);
        next_gap_at[j % SLICES] = 1 + plan_random(6);
        next_gap_length[j % SLICES] = 4 + plan_random(9);
        if (plan_random(2) == 1) begin
          next_gap_at[(j + 2) % SLICES] = 1 + plan_random(4);
          next_gap_length[(j + 2) % SLICES] = 1 + plan_random(16);
        end
        // The last line has one stream 20 clocks late
        if (frame == frames - 1 && number == case_lines - 1) begin
          next_skew = '{0, 0, 20, 0};
          next_gap_at = '{default: NEVER};
          next_gap_length = '{default: 0};
        end
        void'(plan_line(frame, number, start, KIND_MODEL));
        start += LINE_CLOCKS;
      end
    watchdog = start + 6 * LINE_CLOCKS;
    wait_until(line_cycle[exp_count - 1] - 100);
    expect_status(32'h3FF, 32'h0, "after skews of at most 16 clocks");
    finish_traffic();
    expect_status(32'h30F, 32'h200, "after a line start 20 clocks late");
    expect_empty_ring();
  endtask

  // Commit of another set at times around a frame start
  int poll_count = 0;
  int poll_begin [MAX_POLLS];
  int poll_end [MAX_POLLS];
  int poll_request [MAX_POLLS];
  bit poll_value [MAX_POLLS];

  function automatic string set_name(int set);
    case (set)
      0: return "set A";
      1: return "set B";
      2: return "either set";
      default: return "no single set";
    endcase
  endfunction

  task automatic run_commit();
    int offsets [7] = '{-200, -40, -16, -6, -1, 2, 12};
    int trial_offsets [6] = '{-4, 4, 8, 12, 16, 24};
    int requests;
    int trials;
    int replaced;
    int frames;
    int start;
    int request_begin [7];
    int request_end [7];
    int frame_set [MAX_FRAMES];
    int target;
    int switch_frame;
    int after;
    requests = 7;
    trials = 6;
    replaced = 2 + 2 * requests;
    frames = replaced + 1 + 2 * trials;
    start_bench();
    configure();
    for (int frame = 0; frame < frames; frame++)
      plan_coef_frame(frame, case_lines);
    wait_first_line();

    // Frame starts skewed by up to 12 clocks, so that the first stream decides. The frames of the
    // replacing requests have slower lines, to leave time for writing two sets, and streams 2 and 3
    // 12 clocks late.
    start = cycle + 8;
    for (int frame = 0; frame < frames; frame++)
      for (int number = 0; number < case_lines; number++) begin
        for (int s = 0; s < SLICES; s++)
          next_skew[s] = (frame == 0) ? 0 : (frame >= replaced) ? 12 * (s / 2) : (frame * 5 + s * 7) % 13;
        void'(plan_line(frame, number, start, KIND_EITHER));
        start += (frame >= replaced) ? 800 : LINE_CLOCKS;
      end
    watchdog = start + 6 * LINE_CLOCKS;

    for (int r = 0; r < requests; r++) begin
      int s;
      int late;
      int advance;
      int poison;
      s = 1 + 2 * r;
      target = (r % 2 == 0) ? 1 : 0;

      // Write the set, one word held back to go just before the commit
      late = (r * 5 + 16) % CONFIG_WORDS;
      for (int i = 0; i < config_count; i++)
        if (i != late)
          write_register(CONFIG_ADDRESS[i], config_word(target == 1, i));
      advance = apb_end_cycle - apb_begin_cycle + 2;

      // The first request is preceded by a commit with a wrong word, which the second replaces
      if (r == 0) begin
        write_register(CONFIG_ADDRESS[late], config_word(target == 1, late) ^ 32'h0001_0101);
        write_register(REG_CTRL, 32'h1);
        $display("%s: commit with a wrong word issued at clock %0d", run_name, apb_begin_cycle);
      end
      if (cycle >= frame_cycle[s] + offsets[r] - advance)
        fail($sformatf("request %0d: staging writes ended at clock %0d, after the planned commit at %0d",
                       r, cycle, frame_cycle[s] + offsets[r]));
      wait_until(frame_cycle[s] + offsets[r] - advance);
      write_register(CONFIG_ADDRESS[late], config_word(target == 1, late));
      write_register(REG_CTRL, 32'h1);
      request_begin[r] = apb_begin_cycle;
      request_end[r] = apb_end_cycle;
      $display("%s: commit of %s issued at clock %0d, frame %0d starts at %0d", run_name,
               set_name(target), apb_begin_cycle, s, frame_cycle[s]);

      // A staging write right behind the request must stay out of this commit
      poison = r % 3;
      write_register(CONFIG_ADDRESS[poison], config_word(target == 1, poison) ^ 32'h0001_0101);
      do begin
        read_register(REG_CTRL);
        if (poll_count < MAX_POLLS) begin
          poll_begin[poll_count] = apb_begin_cycle;
          poll_end[poll_count] = apb_end_cycle;
          poll_request[poll_count] = r;
          poll_value[poll_count] = apb_result[0];
          poll_count++;
        end
        if (cycle > frame_cycle[s + 1] + 2 * LINE_CLOCKS) begin
          fail($sformatf("request %0d: CTRL.COMMIT still reads 1 at clock %0d", r, cycle));
          break;
        end
      end while (apb_result[0] === 1'b1);
    end

    // A commit ready and pending when a new request arrives around the frame start, so that the frame
    // start may take the pending set while the new transfer begins. Set X is committed a frame ahead,
    // then the staging registers are written back to the set in use and committed again.
    for (int t = 0; t < trials; t++) begin
      int s;
      int advance;
      int now_set;
      s = replaced + 1 + 2 * t;
      now_set = target;
      wait_until(frame_cycle[s - 1] + 20);
      write_config(now_set == 0);
      write_register(REG_CTRL, 32'h1);
      write_config(now_set == 1);
      advance = apb_end_cycle - apb_begin_cycle + 2;
      if (cycle >= frame_cycle[s] + trial_offsets[t] - advance)
        fail($sformatf("replacing request %0d: staging writes ended at clock %0d, after the planned commit at %0d",
                       t, cycle, frame_cycle[s] + trial_offsets[t]));
      wait_until(frame_cycle[s] + trial_offsets[t] - advance);
      write_register(REG_CTRL, 32'h1);
      $display("%s: %s pending, commit of %s issued at clock %0d, frame %0d starts at %0d", run_name,
               set_name(1 - now_set), set_name(now_set), apb_begin_cycle, s, frame_cycle[s]);
      do begin
        read_register(REG_CTRL);
        if (cycle > frame_cycle[s + 1] + 2 * LINE_CLOCKS) begin
          fail($sformatf("replacing request %0d: CTRL.COMMIT still reads 1 at clock %0d", t, cycle));
          break;
        end
      end while (apb_result[0] === 1'b1);
    end
    finish_traffic();

    // Decide each frame's set from all its lines in all slices
    for (int frame = 0; frame < frames; frame++) begin
      bit all_a;
      bit all_b;
      all_a = 1'b1;
      all_b = 1'b1;
      for (int m = frame_first_line[frame]; m < frame_first_line[frame] + case_lines; m++)
        for (int k = 0; k < SLICES; k++) begin
          all_a &= !bad_a[m][k];
          all_b &= !bad_b[m][k];
        end
      frame_set[frame] = all_a && !all_b ? 0 : all_b && !all_a ? 1 : all_a ? 2 : -1;
      $display("%s: frame %0d rendered with %s", run_name, frame, set_name(frame_set[frame]));
      if (frame_set[frame] < 0)
        for (int m = frame_first_line[frame]; m < frame_first_line[frame] + case_lines; m++)
          for (int k = 0; k < SLICES; k++)
            if (bad_a[m][k] || bad_b[m][k])
              fail($sformatf("slice %0d %s: %s", k, line_name(m),
                             !bad_a[m][k] ? "matches set A" : !bad_b[m][k] ? "matches set B" :
                             $sformatf("group %0d got %h, set A expects %h; group %0d got %h, set B expects %h",
                                       bad_group[m][k][0], bad_got[m][k][0],
                                       model_code(1'b0, exp_case[m], k, bad_group[m][k][0]),
                                       bad_group[m][k][1], bad_got[m][k][1],
                                       model_code(1'b1, exp_case[m], k, bad_group[m][k][1]))));
    end
    if (frame_set[0] == 1)
      fail("frame 0 was rendered with set B, not with set A written before it");

    // Each request keeps the old set until its frame and the new one from then on
    for (int r = 0; r < requests; r++) begin
      int s;
      s = 1 + 2 * r;
      target = (r % 2 == 0) ? 1 : 0;
      after = s - 1;
      while (after < frames && frame_cycle[after] <= request_end[r])
        after++;
      switch_frame = -1;
      for (int frame = s - 1; frame <= s + 1; frame++)
        if (switch_frame < 0 && frame_set[frame] == target)
          switch_frame = frame;
      if (switch_frame < 0) begin
        fail($sformatf("request %0d: %s never applied", r, set_name(target)));
        continue;
      end
      for (int frame = s - 1; frame <= s + 1; frame++)
        if ((frame < switch_frame && frame_set[frame] == target) ||
            (frame >= switch_frame && frame_set[frame] == 1 - target))
          fail($sformatf("request %0d: frame %0d has %s, %s applies from frame %0d", r, frame,
                         set_name(frame_set[frame]), set_name(target), switch_frame));
      if (frame_cycle[switch_frame] < request_begin[r])
        fail($sformatf("request %0d: frame %0d started at clock %0d with the new set, before the request at %0d",
                       r, switch_frame, frame_cycle[switch_frame], request_begin[r]));
      if (switch_frame > after + 1 ||
          (switch_frame > after && frame_cycle[after] - request_end[r] >= 64))
        fail($sformatf("request %0d ended at clock %0d: set applied only from frame %0d (start %0d), frame %0d started at %0d",
                       r, request_end[r], switch_frame, frame_cycle[switch_frame], after, frame_cycle[after]));
      for (int p = 0; p < poll_count; p++)
        if (poll_request[p] == r) begin
          if (poll_value[p] && poll_begin[p] > frame_cycle[switch_frame] + 12)
            fail($sformatf("request %0d: CTRL.COMMIT read 1 at clocks %0d to %0d, after frame %0d applied it at %0d",
                           r, poll_begin[p], poll_end[p], switch_frame, frame_cycle[switch_frame]));
          if (!poll_value[p] && poll_end[p] < frame_cycle[switch_frame])
            fail($sformatf("request %0d: CTRL.COMMIT read 0 at clocks %0d to %0d, before frame %0d at %0d",
                           r, poll_begin[p], poll_end[p], switch_frame, frame_cycle[switch_frame]));
        end
    end

    // The frame of a replacing request has either set, and the one after it the set in use
    for (int t = 0; t < trials; t++) begin
      int s;
      s = replaced + 1 + 2 * t;
      if (frame_set[s - 1] != target || frame_set[s + 1] != target || frame_set[s] < 0)
        fail($sformatf("replacing request %0d: frames %0d to %0d have %s, %s and %s, expected %s, either set, %s",
                       t, s - 1, s + 1, set_name(frame_set[s - 1]), set_name(frame_set[s]), set_name(frame_set[s + 1]),
                       set_name(target), set_name(target)));
    end
    expect_status(32'h3FF, 32'h0, "after the commits");
    expect_empty_ring();
  endtask

  // Resynchronization with the ring full, a mark in mid-line, a short coefficient frame and a short pixel frame
  task automatic run_resync();
    int frames;
    int middle;
    int start;
    int m;
    int stuck;
    int stuck_words;
    logic [31:0] ring_before;
    frames = 7;
    middle = case_lines / 2;
    start_bench();
    configure();

    // Coefficients: frame 3 ends with 101 words of line middle, an odd count, frame 4 lacks its last line
    for (int frame = 0; frame < frames; frame++)
      if (frame == 3)
        plan_coef_frame(frame, middle + 1, 101);
      else if (frame == 4)
        plan_coef_frame(frame, case_lines - 1);
      else
        plan_coef_frame(frame, case_lines);
    wait_ring_full();

    // Pixels: frame 5 lacks its last line
    start = cycle + 8;
    for (int frame = 0; frame < frames; frame++)
      for (int number = 0; number < case_lines; number++) begin
        if (frame == 5 && number == case_lines - 1)
          continue;
        void'(plan_line(frame, number, start,
                      (frame == 3 && number >= middle) || (frame == 4 && number == case_lines - 1) ?
                      KIND_RENDER : KIND_MODEL));
        start += LINE_CLOCKS;
      end
    watchdog = start + 6 * LINE_CLOCKS;
    expect_status(32'h3FF, 32'h0, "before the resynchronization");

    // Resynchronize while the source is stalled in mid-line of frame 1
    while (!(coef_current >= coef_index(1, 1) && coef_current < coef_index(2, 0) && coef_word > 0 && coef_stall > 8))
      @(posedge clk);
    coef_pause = 1'b1;
    wait_clocks(2);
    stuck = coef_current;
    stuck_words = coef_word;
    write_register(REG_CTRL, 32'h2);
    expect_register(REG_CTRL, 32'h2, 32'h2, "CTRL.RESYNC before the next mark");
    $display("%s: resynchronized at clock %0d with %0d words of frame 1 line %0d in the ring", run_name, cycle,
             stuck_words, stuck - coef_index(1, 0));

    // Lines complete in the ring keep their coefficients, the one being loaded may keep a part
    for (int e = stuck; e < coef_index(2, 0); e++) begin
      m = e;
      if (line_pointer[0] > m || strobe_count[0] != 0 && line_pointer[0] == m)
        fail($sformatf("bench: %s already started before the resynchronization", line_name(m)));
      exp_kind[m] = (e == stuck) ? KIND_MIXED : KIND_RENDER;
    end
    coef_pause = 1'b0;

    // The mark after the resynchronization is expected
    while (coef_first[coef_index(2, 0)] < 0)
      @(posedge clk);
    wait_clocks(16);
    expect_register(REG_CTRL, 32'h2, 32'h0, "CTRL.RESYNC after the mark");
    expect_status(32'h100, 32'h0, "COEF_ALIGN after the mark that ends the resynchronization");

    // A mark in mid-line of frame 3
    while (coef_first[coef_index(4, 0)] < 0)
      @(posedge clk);
    wait_clocks(16);
    expect_status(32'h100, 32'h100, "COEF_ALIGN after a mark in mid-line");
    write_register(REG_STATUS, 32'h100);
    expect_status(32'h100, 32'h0, "COEF_ALIGN after clearing");

    // The line that the mark abandoned is freed by the first pixel line that walks over it. The
    // source pauses meanwhile, so that the ring holds fewer words after that line start.
    m = line_index(3, middle);
    if (cycle >= line_cycle[m] - 60)
      fail($sformatf("bench: the mark in mid-line came after clock %0d", line_cycle[m] - 60));
    wait_until(line_cycle[m] - 60);
    coef_pause = 1'b1;
    read_register(REG_RING);
    ring_before = apb_result;
    wait_until(line_cycle[m] + 80);
    read_register(REG_RING);
    if (apb_result[10:0] + 100 > ring_before[10:0])
      fail($sformatf("RING reads %h after %s started and %h before it: the abandoned line of 101 words is held",
                     apb_result, line_name(m), ring_before));
    coef_pause = 1'b0;

    // A coefficient frame one line short
    while (coef_first[coef_index(5, 0)] < 0)
      @(posedge clk);
    wait_clocks(16);
    expect_status(32'h100, 32'h100, "COEF_ALIGN after a coefficient frame one line short");
    write_register(REG_STATUS, 32'h100);

    finish_traffic();
    expect_status(32'h3FF, 32'h00F, "after the run");
    expect_empty_ring();
  endtask

  // Short, long and cut lines
  task automatic run_cutline();
    int frames;
    int start;
    int short_line;
    int long_line;
    int cut_line;
    int frame_cut;
    frames = 6;
    if (case_lines < 4) begin
      fail("the cutline run needs frames of at least 4 lines");
      finish_run();
    end
    start_bench();
    configure();
    for (int frame = 0; frame < frames; frame++)
      plan_coef_frame(frame, case_lines);
    wait_first_line();
    start = plan_frames(0, 1, cycle + 8);

    // Line 1 of 130 beats, so line 2 starts before its group 0 and is dropped
    void'(plan_line(1, 0, start, KIND_MODEL));
    next_beats = '{default: 130};
    short_line = plan_line(1, 1, start + LINE_CLOCKS, KIND_CUT);
    exp_keep[short_line] = 128;
    void'(plan_line(1, 2, start + 2 * LINE_CLOCKS, KIND_ZERO));
    start += 3 * LINE_CLOCKS;
    for (int number = 3; number < case_lines; number++) begin
      void'(plan_line(1, number, start, KIND_MODEL));
      start += LINE_CLOCKS;
    end

    // Line 0 of 137 beats, line 1 cut by line 2 after 50 beats, line 3 while zero codes are owed
    next_beats = '{default: 137};
    long_line = plan_line(2, 0, start, KIND_MODEL);
    cut_line = plan_line(2, 1, start + LINE_CLOCKS, KIND_CUT);
    exp_keep[cut_line] = 48;
    void'(plan_line(2, 2, start + LINE_CLOCKS + 50, KIND_ZERO));
    void'(plan_line(2, 3, start + LINE_CLOCKS + 150, KIND_ZERO));
    start += 4 * LINE_CLOCKS;
    for (int number = 4; number < case_lines; number++) begin
      void'(plan_line(2, number, start, KIND_MODEL));
      start += LINE_CLOCKS;
    end

    // The last line of frame 3 cut by the start of frame 4 after 50 beats
    for (int number = 0; number < case_lines - 1; number++) begin
      void'(plan_line(3, number, start, KIND_MODEL));
      start += LINE_CLOCKS;
    end
    frame_cut = plan_line(3, case_lines - 1, start, KIND_CUT);
    exp_keep[frame_cut] = 48;
    start += 50;
    void'(plan_line(4, 0, start, KIND_ZERO));
    start += LINE_CLOCKS;
    for (int number = 1; number < case_lines; number++) begin
      void'(plan_line(4, number, start, KIND_MODEL));
      start += LINE_CLOCKS;
    end
    watchdog = plan_frames(5, 1, start) + 6 * LINE_CLOCKS;

    wait_until(line_cycle[short_line + 1] + 200);
    expect_status(32'h0F0, 32'h0F0, "ALIGN after a line of 130 beats");
    write_register(REG_STATUS, 32'h0F0);
    expect_status(32'h0F0, 32'h0, "ALIGN after clearing");
    wait_until(line_cycle[long_line] + 200);
    expect_status(32'h0F0, 32'h0F0, "ALIGN after a line of 137 beats");
    write_register(REG_STATUS, 32'h0F0);
    wait_until(line_cycle[cut_line + 1] + 300);
    expect_status(32'h0F0, 32'h0F0, "ALIGN after a line start after 50 beats");
    write_register(REG_STATUS, 32'h0F0);
    wait_until(line_cycle[frame_cut + 1] + 300);
    expect_status(32'h0F0, 32'h0F0, "ALIGN after a frame start after 50 beats");
    write_register(REG_STATUS, 32'h0F0);
    finish_traffic();
    expect_status(32'h3FF, 32'h0, "after the run");
    expect_empty_ring();
  endtask

  // Coefficient lines that come late
  task automatic run_underrun();
    int frames;
    int late;
    int absent;
    frames = 4;
    start_bench();
    configure();
    for (int frame = 0; frame < frames; frame++)
      plan_coef_frame(frame, case_lines);
    wait_first_line();
    watchdog = plan_frames(0, frames, cycle + 8) + 6 * LINE_CLOCKS;

    // Line 1 of frame 1 starts loading 100 clocks before its pixels, line 1 of frame 2 50 clocks after
    late = line_index(1, 1);
    absent = line_index(2, 1);
    coef_hold[coef_index(1, 1)] = line_cycle[late] - 100;
    coef_hold[coef_index(2, 1)] = line_cycle[absent] + 50;
    exp_kind[late] = KIND_MIXED;
    exp_split[late] = 1'b1;
    exp_kind[absent] = KIND_RENDER;
    exp_kind[absent + 1] = KIND_MIXED;
    exp_split[absent + 1] = 1'b1;

    wait_until(line_cycle[late] - 120);
    expect_status(32'h00F, 32'h0, "UNDERRUN before the late line");
    wait_until(line_cycle[late] + 300);
    expect_status(32'h00F, 32'h00F, "UNDERRUN after a line whose coefficients came late");
    write_register(REG_STATUS, 32'h00F);
    expect_status(32'h00F, 32'h0, "UNDERRUN after clearing");
    wait_until(line_cycle[absent] + 300);
    expect_status(32'h00F, 32'h00F, "UNDERRUN after a line with no coefficients");
    finish_traffic();
    expect_status(32'h3F0, 32'h0, "after the run");
    expect_empty_ring();
  endtask

  // presetn pulses in mid-frame, one of them in mid-access
  task automatic run_presetn();
    int frames;
    int start;
    frames = 4;
    start_bench();
    configure();
    for (int frame = 0; frame < frames; frame++)
      plan_coef_frame(frame, case_lines);
    wait_first_line();

    // In frames 2 and 3 stream 0 starts each line one to four clocks after the others, so that
    // slice 0 holds its right halo for as many clocks before its line start
    start = cycle + 8;
    for (int frame = 0; frame < frames; frame++)
      for (int number = 0; number < case_lines; number++) begin
        if (frame >= 2)
          next_skew[0] = 1 + number % 4;
        void'(plan_line(frame, number, start, KIND_MODEL));
        start += LINE_CLOCKS;
      end
    watchdog = start + 6 * LINE_CLOCKS;

    wait_until(line_cycle[line_index(1, 1)] + 100);
    fork
      apb_transfer(1'b0, REG_STATUS, '0);
      begin
        @(negedge pclk);
        #(2 * pclk_period + 3.3);
        presetn = 1'b0;
        apb_sel = 1'b0;
        apb_enable = 1'b0;
      end
    join
    $display("%s: presetn asserted at clock %0d in mid-access", run_name, cycle);
    #(3 * pclk_period);
    @(negedge pclk);
    presetn = 1'b1;
    expect_register_now(REG_ID, ID_VALUE, "ID read in the first pclk cycle after presetn");
    check_preset_latency("ID read in the first pclk cycle after presetn");
    check_config(1'b0, "set A after presetn");

    wait_until(line_cycle[line_index(2, 2)] + 50);
    fork
      apb_transfer(1'b1, CONFIG_ADDRESS[0], config_a[0]);
      begin
        @(negedge pclk);
        #(pclk_period + 7.9);
        presetn = 1'b0;
        apb_sel = 1'b0;
        apb_enable = 1'b0;
      end
    join
    #(2 * pclk_period + 4.4);
    presetn = 1'b1;
    $display("%s: presetn pulse in mid-write at clock %0d", run_name, cycle);
    check_config(1'b0, "set A after a presetn pulse in mid-write");
    expect_register(REG_CTRL, 32'h3, 32'h0, "CTRL after presetn");
    finish_traffic();
    expect_status(32'h3FF, 32'h0, "after the run");
    expect_empty_ring();
  endtask

  task automatic expect_register_now(logic [11:0] address, logic [31:0] value, string what);
    apb_transfer(1'b0, address, '0, 1'b1);
    if (apb_aborted || apb_error || apb_result !== value)
      fail($sformatf("%s: %h reads %h with apb_slverr %b, expected %h", what, address, apb_result, apb_error, value));
  endtask

  // Check the pclk cycle in which an access started with the release of presetn ended
  function automatic void check_preset_latency(string what);
    if (apb_aborted)
      return;
    if (apb_ready_cycle < PRESET_FIRST_READY || apb_ready_cycle > preset_last_ready())
      fail($sformatf("%s: apb_ready in cycle %0d after presetn, expected cycle %0d to %0d", what, apb_ready_cycle,
                     PRESET_FIRST_READY, preset_last_ready()));
    else
      $display("%s: %s ended in pclk cycle %0d after presetn", run_name, what, apb_ready_cycle);
  endfunction

  // rst_n alone in mid-traffic, once ending between skewed frame starts
  task automatic run_core_reset();
    int frames;
    int start;
    int skew [SLICES] = '{0, 4, 12, 16};
    int cut;
    int waiting;
    frames = 8;
    if (case_lines < 4) begin
      fail("the core_reset run needs frames of at least 4 lines");
      finish_run();
    end
    for (int i = 0; i < config_count; i++)
      if ((config_a[i] & CONFIG_MASK[i]) !== CONFIG_RESET[i]) begin
        fail("bench: the core_reset run needs a case that holds the reset configuration");
        finish_run();
      end
    start_bench();
    configure();
    for (int frame = 0; frame < frames; frame++)
      plan_coef_frame(frame, case_lines);

    // The decompressor is not reset, and waits before the marks that follow each reset
    coef_hold[coef_index(2, 0)] = NEVER;
    coef_hold[coef_index(4, 0)] = NEVER;
    coef_hold[coef_index(6, 0)] = NEVER;
    coef_hold[coef_index(7, 0)] = NEVER;
    wait_first_line();

    start = cycle + 8;
    for (int frame = 0; frame < 5; frame++)
      for (int number = 0; number < case_lines; number++) begin
        if (frame == 3)
          for (int s = 0; s < SLICES; s++)
            next_skew[s] = skew[s];
        void'(plan_line(frame, number, start, (frame == 1 && number > 0) || frame == 3 ? KIND_SKIP : KIND_MODEL));
        start += LINE_CLOCKS;
      end

    // Frame 5: line 1 cut by line 2 after 50 beats, so that zero codes are owed
    void'(plan_line(5, 0, start, KIND_MODEL));
    cut = plan_line(5, 1, start + LINE_CLOCKS, KIND_CUT);
    exp_keep[cut] = 48;
    void'(plan_line(5, 2, start + LINE_CLOCKS + 50, KIND_SKIP));
    for (int number = 3; number < case_lines; number++)
      void'(plan_line(5, number, start + number * LINE_CLOCKS, KIND_SKIP));
    start += case_lines * LINE_CLOCKS;

    // Frame 6: line 1 right behind line 0, so that it waits a clock for group 0 of line 0
    void'(plan_line(6, 0, start, KIND_MODEL));
    waiting = plan_line(6, 1, start + BEATS, KIND_SKIP);
    for (int number = 2; number < case_lines; number++)
      void'(plan_line(6, number, start + number * LINE_CLOCKS, KIND_SKIP));
    start += case_lines * LINE_CLOCKS;
    start = plan_frames(7, 1, start);
    watchdog = start + 6 * LINE_CLOCKS;

    // Reset in line 0 of frame 1, traffic goes on
    core_reset(line_index(1, 0), line_index(2, 0), coef_index(1, 0), coef_index(2, 0), line_cycle[line_index(1, 0)] + 60,
               -1);

    // Reset in the last line of frame 2, released between the frame starts of frame 3
    core_reset(line_index(2, case_lines - 1), line_index(4, 0), coef_index(3, 0), coef_index(4, 0),
               line_cycle[line_index(2, case_lines - 1)] + 60, frame_cycle[3] + 5);

    // Pulses in test mode, while the zero codes of the cut line are sent and while line 1 of
    // frame 6 waits for group 0 of line 0
    reset_pulse(cut, line_index(6, 0), coef_index(5, 0), coef_index(6, 0), line_cycle[cut + 1] + 60);
    reset_pulse(waiting, line_index(7, 0), coef_index(6, 0), coef_index(7, 0), line_cycle[waiting] + WAIT_STATE_CLOCKS);
    finish_traffic();
    expect_status(32'h3FF, 32'h0, "after the run");
    expect_empty_ring();
  endtask

  task automatic core_reset(int cut, int resume, int passed_mark, int next_mark, int when, int release_at);
    wait_until(when);
    for (int k = 0; k < SLICES; k++)
      if (line_pointer[k] != cut)
        fail($sformatf("slice %0d: at clock %0d the lines before %s are not all received", k, cycle,
                       line_name(cut)));
    if (coef_first[passed_mark] < 0 || coef_first[next_mark] >= 0)
      fail("bench: the coefficient source is not between the marks around the reset");
    #(1.3);
    rst_n = 1'b0;
    for (int k = 0; k < SLICES; k++) begin
      line_pointer[k] = resume;
      strobe_count[k] = 0;
    end
    $display("%s: rst_n asserted at clock %0d in %s", run_name, cycle, line_name(cut));
    wait_clocks(20);
    if (release_at > 0)
      wait_until(release_at);
    @(negedge pclk);
    rst_n = 1'b1;
    $display("%s: rst_n released at clock %0d", run_name, cycle);
    if (release_at > 0)
      $display("%s: frame starts of the four streams at clocks %0d %0d %0d %0d", run_name, pix_start[0][resume - case_lines],
               pix_start[1][resume - case_lines], pix_start[2][resume - case_lines], pix_start[3][resume - case_lines]);
    configure(1'b1);
    expect_status(32'h3FF, 32'h0, "after rst_n");
    coef_hold[next_mark] = 0;
  endtask

  // rst_n low for a fraction of a clock in test mode, where no synchronizer stretches it, so that
  // no clock edge comes while it is asserted. The whole clk domain must still start afresh.
  task automatic reset_pulse(int during, int resume, int passed_mark, int next_mark, int when);
    wait_until(when);
    if (coef_first[passed_mark] < 0 || coef_first[next_mark] >= 0)
      fail("bench: the coefficient source is not between the marks around the reset pulse");
    test_mode = 1'b1;
    #(0.2 * clk_period);
    rst_n = 1'b0;
    #(0.2 * clk_period);
    rst_n = 1'b1;
    for (int k = 0; k < SLICES; k++) begin
      line_pointer[k] = resume;
      strobe_count[k] = 0;
    end
    $display("%s: rst_n pulse in test mode at clock %0d in %s", run_name, cycle, line_name(during));

    // Leave test mode once the synchronizers have filled, so that they do not assert the reset again
    wait_clocks(4);
    test_mode = 1'b0;
    expect_register(REG_FRAME_LINES, 32'hFFFF_FFFF, FRAME_LINES_RESET, "FRAME_LINES after a reset pulse");
    write_register(REG_FRAME_LINES, case_lines);
    coef_hold[next_mark] = 0;
    expect_status(32'h3FF, 32'h0, "after a reset pulse");
  endtask

  // Each reset alone in mid-access, and an access in the first pclk cycle after each
  logic [11:0] rw_address [CONFIG_WORDS + 1];
  logic [31:0] rw_mask [CONFIG_WORDS + 1];
  logic [31:0] rw_reset [CONFIG_WORDS + 1];
  logic [31:0] rw_value [CONFIG_WORDS + 1];

  task automatic check_registers(string what);
    for (int i = 0; i <= config_count; i++)
      expect_register(rw_address[i], 32'hFFFF_FFFF, rw_value[i] & rw_mask[i], what);
  endtask

  function automatic logic [31:0] fresh_value(int i);
    logic [63:0] noise;
    logic [31:0] value;
    do begin
      noise = junk();
      value = noise[31:0] & rw_mask[i];
    end while (value == (rw_value[i] & rw_mask[i]));
    return value;
  endfunction

  // Leads of rst_n before the end of an undisturbed access, over its last pclk cycles
  localparam int RESET_LEADS = 10;
  realtime reset_lead [RESET_LEADS] = '{75.0, 67.0, 59.0, 51.0, 43.0, 35.0, 27.0, 19.0, 11.0, 3.0};

  task automatic run_apb_reset();
    realtime access_time;
    realtime read_time;
    realtime begin_time;
    realtime reset_time;
    logic [31:0] value;
    logic [31:0] other;
    int target;
    int second;
    watchdog = HARD_LIMIT;
    for (int i = 0; i < CONFIG_WORDS; i++) begin
      rw_address[i] = CONFIG_ADDRESS[i];
      rw_mask[i] = CONFIG_MASK[i];
      rw_reset[i] = CONFIG_RESET[i];
    end
    rw_address[CONFIG_WORDS] = REG_FRAME_LINES;
    rw_mask[CONFIG_WORDS] = 32'h0000_0FFF;
    rw_reset[CONFIG_WORDS] = FRAME_LINES_RESET;
    start_bench();

    // Reset values of the whole map, and the unlisted words between
    for (int word = 0; word < 32; word++) begin
      logic [11:0] address;
      string what;
      address = 12'(4 * word);
      if (!is_listed(address)) begin
        expect_unlisted(1'b0, address, "reset value scan");
        continue;
      end
      value = 32'h0;
      what = "reset value";
      if (address == REG_ID) begin
        value = ID_VALUE;
        what = "ID read, reset value";
      end
      if (address == REG_FRAME_LINES)
        value = FRAME_LINES_RESET;
      for (int i = 0; i < CONFIG_WORDS; i++)
        if (address == CONFIG_ADDRESS[i])
          value = CONFIG_RESET[i];
      expect_register(address, 32'hFFFF_FFFF, value, what);
    end

    // Every bit written and read back
    for (int i = 0; i <= CONFIG_WORDS; i++) begin
      rw_value[i] = rw_reset[i];
      write_register(rw_address[i], 32'hFFFF_FFFF);
      expect_register(rw_address[i], 32'hFFFF_FFFF, rw_mask[i], "all ones written");
      rw_value[i] = fresh_value(i);
      write_register(rw_address[i], rw_value[i]);
    end
    check_registers("readback");
    begin_time = $realtime;
    write_register(rw_address[0], rw_value[0]);
    access_time = apb_end_time - begin_time;
    $display("%s: a write takes %0.1f ns", run_name, access_time);

    // presetn at points spread over a write, then an access in the first cycle after it
    for (int trial = 0; trial < 10; trial++) begin
      bit done;
      target = (trial * 7) % (CONFIG_WORDS + 1);
      second = (target + 5) % (CONFIG_WORDS + 1);
      value = fresh_value(target);
      fork
        apb_transfer(1'b1, rw_address[target], value);
        begin
          @(negedge pclk);
          #((trial * (access_time + pclk_period)) / 10.0 + 0.7);
          reset_time = $realtime;
          presetn = 1'b0;
          apb_sel = 1'b0;
          apb_enable = 1'b0;
        end
      join
      done = !apb_aborted && apb_done_time <= reset_time;
      $display("%s: presetn trial %0d, asserted %0.1f ns into a write to %h, %s", run_name, trial,
               reset_time - apb_begin_time, rw_address[target], done ? "after it ended" : "before it ended");
      #(2 * pclk_period + 1.9);
      @(negedge pclk);
      presetn = 1'b1;
      if (trial % 2 == 0) begin
        expect_register_now(REG_ID, ID_VALUE, "ID read in the first pclk cycle after presetn");
        check_preset_latency("ID read in the first pclk cycle after presetn");
      end else begin
        other = fresh_value(second);
        apb_transfer(1'b1, rw_address[second], other, 1'b1);
        if (apb_aborted || apb_error)
          fail("write in the first pclk cycle after presetn ended with apb_slverr");
        check_preset_latency("write in the first pclk cycle after presetn");
        rw_value[second] = other;
      end

      // The interrupted write is done as issued or not at all
      read_register(rw_address[target]);
      if (apb_result !== (value & rw_mask[target]) && (done || apb_result !== (rw_value[target] & rw_mask[target])))
        fail($sformatf("presetn %0.1f ns into a write of %h to %h: register reads %h, was %h",
                       reset_time - apb_begin_time, value, rw_address[target], apb_result, rw_value[target]));
      rw_value[target] = apb_result;
      check_registers($sformatf("after presetn in mid-write, trial %0d", trial));
    end

    // Time from the setup phase of a read to the edge that samples apb_ready, from an idle bridge
    repeat (8) @(negedge pclk);
    expect_register(rw_address[0], 32'hFFFF_FFFF, rw_value[0] & rw_mask[0], "read before the rst_n trials");
    read_time = apb_done_time - apb_begin_time;
    $display("%s: a read ends %0.1f ns after its setup phase", run_name, read_time);

    // rst_n over the last pclk cycles of a write or a read, each lead taken by both
    for (int trial = 0; trial < 2 * RESET_LEADS; trial++) begin
      logic [31:0] held;
      realtime lead;
      bit write;
      write = trial % 2 == 0;
      target = (trial * 5 + 3) % (CONFIG_WORDS + 1);
      second = (target + 7) % (CONFIG_WORDS + 1);

      // Give the target a value other than its reset value, so that a completed read shows it
      do
        held = fresh_value(target);
      while (held == (rw_reset[target] & rw_mask[target]));
      write_register(rw_address[target], held);
      rw_value[target] = held;
      value = write ? fresh_value(target) : 32'h0;
      repeat (8) @(negedge pclk);
      fork
        apb_transfer(write, rw_address[target], value);
        begin
          @(negedge pclk);
          #(read_time - reset_lead[trial / 2] + OFF_EDGE);
          reset_time = $realtime;
          rst_n = 1'b0;
        end
      join
      lead = apb_done_time - reset_time;
      check_interrupted(write, rw_address[target], held, lead, $sformatf("rst_n trial %0d", trial));
      $display("%s: rst_n trial %0d, %s of %h, rst_n %0.2f ns before apb_ready, %s", run_name, trial,
               access_kind(write), rw_address[target], lead, outcome_name());

      // Accesses during the reset end with an error and read 0
      apb_transfer(1'b1, rw_address[second], fresh_value(second));
      if (!apb_error)
        fail("write while rst_n is asserted ended without apb_slverr");
      apb_transfer(1'b0, rw_address[second], '0);
      if (!apb_error || apb_result !== '0)
        fail($sformatf("read while rst_n is asserted: apb_slverr %b, data %h", apb_error, apb_result));
      wait_clocks(4);
      @(negedge pclk);
      rst_n = 1'b1;

      // Served once and in order, so the second write stays
      for (int i = 0; i <= CONFIG_WORDS; i++)
        rw_value[i] = rw_reset[i];
      other = fresh_value(second);
      apb_transfer(1'b1, rw_address[second], other, 1'b1);
      if (apb_aborted || apb_error)
        fail("write in the first pclk cycle after rst_n ended with apb_slverr");
      rw_value[second] = fresh_value(second);
      write_register(rw_address[second], rw_value[second]);
      check_registers($sformatf("after rst_n in mid-access, trial %0d", trial));
      expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after rst_n");
      expect_status(32'hFFFF_FFFF, 32'h0, "after rst_n");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Lines that follow each other closely

  task automatic wait_received(int m);
    for (int k = 0; k < SLICES; k++)
      while (line_pointer[k] <= m)
        @(posedge clk);
  endtask

  // Let the source refill the ring once the lines before have been freed
  task automatic refill_ring(int m);
    wait_received(m);
    wait_clocks(64);
    wait_ring_full();
  endtask

  task automatic run_backtoback();
    int frames;
    int lines;
    int start;
    int m;
    frames = 6;
    lines = 70;
    if (case_lines != 4) begin
      fail("the backtoback run needs frames of 4 lines");
      finish_run();
    end
    start_bench();
    configure();
    for (int frame = 0; frame < frames + 3; frame++)
      plan_coef_frame(frame, (frame < frames || frame == frames + 2) ? case_lines : lines);
    coef_hold[coef_index(frames, 0)] = NEVER;

    // Line 1 right behind line 0, line 2 one clock after line 1 and line 3 two clocks after line 2
    wait_ring_full();
    start = cycle + 8;
    for (int number = 0; number < case_lines; number++) begin
      m = plan_line(0, number, start, KIND_MODEL);
      start += BEATS + number;
    end
    watchdog = start + 6 * LINE_CLOCKS;
    refill_ring(m);
    expect_status(32'h3FF, 32'h0, "after lines back to back");

    // A clock between lines, with each stream a clock ahead of the one to its west. The left halo
    // then comes with the next line start, and group 0 takes it in the same clock.
    start = cycle + 8;
    for (int number = 0; number < case_lines; number++) begin
      next_skew = '{3, 2, 1, 0};
      m = plan_line(1, number, start, KIND_MODEL);
      start += BEATS + 1;
    end
    watchdog = start + 6 * LINE_CLOCKS;
    refill_ring(m);
    expect_status(32'h3FF, 32'h0, "after lines a clock apart with the halos a clock late");

    // Back to back with streams 1 and 3 late. Slice 2's left halo then comes three clocks after
    // its line, so it cuts line 0 at group 0 and drops the lines that follow while zeros are owed.
    start = cycle + 8;
    for (int number = 0; number < case_lines; number++) begin
      next_skew = '{0, 3, 0, 5};
      m = plan_line(2, number, start, KIND_MODEL);
      slice_kind[m][2] = (number == 0) ? KIND_CUT : KIND_ZERO;
      slice_keep[m][2] = GROUPS - 1;
      start += BEATS;
    end
    watchdog = start + 6 * LINE_CLOCKS;
    refill_ring(m);
    expect_status(32'h3FF, 32'h040, "after back-to-back lines with slice 2's halo late");
    write_register(REG_STATUS, 32'h3FF);

    // Line 1 of one beat right behind line 0, and line 2 in the next clock. Each stream leads the one
    // to its west by two clocks, so that every right halo comes before its own line start. Slice 0
    // still completes line 0; slices 1 to 3 see their left halo two clocks late and cut it at group 0.
    start = cycle + 8;
    next_skew = '{6, 4, 2, 0};
    m = plan_line(3, 0, start, KIND_CUT);
    exp_keep[m] = GROUPS - 1;
    slice_kind[m][0] = KIND_MODEL;
    next_skew = '{6, 4, 2, 0};
    next_beats = '{default: 1};
    void'(plan_line(3, 1, start + BEATS, KIND_ZERO));
    next_skew = '{6, 4, 2, 0};
    void'(plan_line(3, 2, start + BEATS + 1, KIND_ZERO));
    next_skew = '{6, 4, 2, 0};
    m = plan_line(3, 3, start + 2 * BEATS + 400, KIND_MODEL);
    watchdog = start + 2 * BEATS + 400 + 6 * LINE_CLOCKS;
    refill_ring(m);

    // SKEW after one-beat lines is left to the shortline run
    expect_status(32'h1FF, 32'h0F0, "after a line start in the clock after a back-to-back one");
    write_register(REG_STATUS, 32'h3FF);

    // Twenty one-beat lines, one a clock, cut line 1 after 50 beats. Each adds 135 zero codes.
    start = cycle + 8;
    next_skew = '{6, 4, 2, 0};
    void'(plan_line(4, 0, start, KIND_MODEL));
    next_skew = '{6, 4, 2, 0};
    m = plan_line(4, 1, start + LINE_CLOCKS, KIND_CUT);
    exp_keep[m] = 48;
    start += LINE_CLOCKS + 50;
    for (int number = 2; number < 22; number++) begin
      next_skew = '{6, 4, 2, 0};
      next_beats = '{default: 1};
      void'(plan_line(4, number, start, KIND_ZERO));
      start++;
    end
    start += (GROUPS - 48) + 20 * GROUPS + 200;
    watchdog = plan_frames(5, 1, start) + 6 * LINE_CLOCKS;
    wait_until(start - 100);
    expect_status(32'h0F0, 32'h0F0, "after twenty line starts in a row");

    // Lines beyond the coefficient frame have no line, so UNDERRUN is left open here
    write_register(REG_STATUS, 32'h3FF);
    wait_received(line_index(5, case_lines - 1));

    // Two frames of 70 lines, so that the line numbers pass 64. Lines come every 280 clocks,
    // a little slower than the coefficients.
    // The new length counts from the mark of the first long frame
    coef_hold[coef_index(frames, 0)] = 0;
    while (coef_first[coef_index(frames, 0)] < 0)
      @(posedge clk);
    write_register(REG_FRAME_LINES, lines);
    while (coef_last[coef_index(frames, 0)] < 0)
      @(posedge clk);
    start = cycle + 8;
    for (int frame = frames; frame < frames + 2; frame++)
      for (int number = 0; number < lines; number++) begin
        m = plan_line(frame, number, start, KIND_MODEL);
        start += 280;
      end
    watchdog = start + 6 * LINE_CLOCKS;
    refill_ring(m);
    expect_status(32'h3FF, 32'h0, "after two frames of 70 lines");

    // Back to back with stream 0 a clock late. Slice 1's left halo then comes in the clock in which
    // the next line start waits for group 0, so group 0 takes it there, and the next line waits for
    // its own. No line is cut.
    start = cycle + 8;
    for (int number = 0; number < case_lines; number++) begin
      next_skew = '{1, 0, 0, 0};
      void'(plan_line(frames + 2, number, start, KIND_MODEL));
      start += BEATS;
    end
    watchdog = start + 6 * LINE_CLOCKS;
    finish_traffic();
    expect_status(32'h3FF, 32'h0, "after the run");
    expect_empty_ring();
  endtask

  // A line of one beat with the next line start in the clock after it, first with each stream two
  // clocks ahead of the one to its west, then aligned. Line starts of the same line stay within six
  // clocks, so SKEW must stay clear. With aligned streams the right halo of the short line comes with
  // the next line start, and must not be taken for that line's.
  task automatic run_shortline();
    int start;
    int m;
    start_bench();
    configure();
    for (int frame = 0; frame < 4; frame++)
      plan_coef_frame(frame, case_lines);
    wait_first_line();
    start = cycle + 8;
    for (int frame = 0; frame < 2; frame++) begin
      for (int number = 0; number < case_lines; number++) begin
        if (frame == 0)
          next_skew = '{6, 4, 2, 0};
        if (number == 1)
          next_beats = '{default: 1};
        m = plan_line(frame, number, start + (number == 2 ? 1 - LINE_CLOCKS : 0),
                      (number == 1 || number == 2) ? KIND_ZERO : KIND_MODEL);
        start += (number == 2) ? 1 : LINE_CLOCKS;
      end
      start += 2 * LINE_CLOCKS;
    end
    watchdog = plan_frames(2, 2, start) + 6 * LINE_CLOCKS;
    wait_received(line_index(0, case_lines - 1));
    expect_status(32'h2F0, 32'h0F0, "after one-beat lines with the streams six clocks apart");
    write_register(REG_STATUS, 32'h3FF);
    finish_traffic();
    expect_status(32'h3FF, 32'h0F0, "after the run");
    expect_empty_ring();
  endtask

  // ---------------------------------------------------------------------------
  // Halos after a dropped line

  // Line A of 125 to 134 beats is cut by line D, which starts in the clock after A's last beat and
  // is dropped. After D's 135 beats the streams idle for 1 to 31 clocks before line B. The top
  // still sends D's halos, to slice 3 its pixel 269 in the clock after the 135th beat, and B must
  // take only its own. B is dropped too when it starts while zero codes are still owed, and line C
  // then follows it.
  localparam int HALO_SHORTEST = 125;
  localparam int HALO_LONGEST = 134;
  localparam int HALO_GAPS = 31;
  localparam int HALO_SPACING = 32;

  // Skews, lines of each frame and the next line of the halo runs, counted over their frames
  int halo_skew [SLICES] = '{default: 0};
  int halo_frame_lines = 1;
  int halo_number = 0;

  // Zero codes run from the clock after D's line start, A's missing groups first, then D's 135
  function automatic bit halo_drops_b(int length, int gap);
    return BEATS + gap <= (GROUPS - (length - 2)) + GROUPS;
  endfunction

  function automatic int halo_trial_lines(int length, int gap);
    return halo_drops_b(length, gap) ? 4 : 3;
  endfunction

  task automatic wait_coef_line(int number);
    while (coef_last[coef_index(number / halo_frame_lines, number % halo_frame_lines)] < 0)
      @(posedge clk);
  endtask

  // Plan the next line of the halo runs, a frame start after every frame_lines lines
  function automatic int halo_line(int start, int beats, int kind);
    int m;
    next_skew = halo_skew;
    next_beats = '{default: beats};
    m = plan_line(halo_number / halo_frame_lines, halo_number % halo_frame_lines, start, kind);
    halo_number++;
    watchdog = start + 6 * LINE_CLOCKS;
    return m;
  endfunction

  // Configure, load the coefficient frames of the given number of lines and send line 0
  task automatic halo_frame(int lines, int frame_lines);
    start_bench();
    configure();
    halo_frame_lines = frame_lines;
    write_register(REG_FRAME_LINES, frame_lines);
    for (int frame = 0; frame * frame_lines < lines; frame++)
      plan_coef_frame(frame, frame_lines);
    halo_number = 0;
    wait_coef_line(0);
    void'(halo_line(cycle + 8, BEATS, KIND_MODEL));
  endtask

  // Send whole lines until the next line has the given number within its frame
  task automatic halo_fill(int number);
    while (halo_number % halo_frame_lines != number) begin
      wait_received(exp_count - 1);
      wait_clocks(8);
      wait_coef_line(halo_number);
      void'(halo_line(cycle + 8, BEATS, KIND_MODEL));
    end
  endtask

  // Whole lines ahead of a trial of the given lines that would otherwise span a frame start without
  // D as the frame's last line, so that every frame start but the first follows a line D
  function automatic int halo_fillers(int number, int lines);
    int position;
    position = number % halo_frame_lines;
    if (position + lines <= halo_frame_lines || position >= halo_frame_lines - 2)
      return 0;
    return halo_frame_lines - 2 - position;
  endfunction

  // Plan lines A, D and B, and C after a dropped B
  task automatic halo_trial(int length, int gap);
    int start;
    int m;
    bit dropped;
    dropped = halo_drops_b(length, gap);
    if (halo_fillers(halo_number, halo_trial_lines(length, gap)) > 0)
      halo_fill(halo_frame_lines - 2);

    // Wait until the earlier lines are received, so that a spare strobe fails, and A, D and B have
    // their coefficients in the ring
    wait_received(exp_count - 1);
    wait_clocks(8);
    wait_coef_line(halo_number + 2);
    start = cycle + 8;
    m = halo_line(start, length, KIND_CUT);
    exp_keep[m] = length - 2;
    void'(halo_line(start + length, BEATS, KIND_ZERO));
    start += length + BEATS + gap;
    void'(halo_line(start, BEATS, dropped ? KIND_ZERO : KIND_MODEL));

    // C waits for its coefficients, which fit in the ring only once A is freed
    if (dropped) begin
      wait_coef_line(halo_number);
      start += BEATS + HALO_SPACING;
      void'(halo_line(start > cycle + 8 ? start : cycle + 8, BEATS, KIND_MODEL));
    end
  endtask

  task automatic run_halo_drop();
    int lines;
    int first;

    // Count the lines of the frame
    lines = 1;
    for (int length = HALO_SHORTEST; length <= HALO_LONGEST; length++)
      for (int gap = 1; gap <= HALO_GAPS; gap++)
        lines += halo_trial_lines(length, gap);
    halo_frame(lines, lines);

    // Sweep every length and gap
    for (int length = HALO_SHORTEST; length <= HALO_LONGEST; length++) begin
      first = halo_number;
      for (int gap = 1; gap <= HALO_GAPS; gap++)
        halo_trial(length, gap);
      $display("%s: A of %0d beats, gaps of 1 to %0d clocks in lines %0d to %0d", run_name, length, HALO_GAPS,
               first, halo_number - 1);
    end

    // UNDERRUN is left open after dropped lines
    finish_traffic();
    expect_status(32'h3F0, 32'h0F0, "after the run");
    expect_empty_ring();
  endtask

  // The same trials with one stream late by 1 to 31 clocks, each stream in turn, b from two below
  // the lag to one above it, and A of 125 to 134 beats in turn. Slice k's left halo is pixel 269 of
  // stream k - 1, which the top sends after D's 135th beat too, so a late stream k - 1 brings D's
  // halo after B has started when the lag exceeds b. The late stream also delays the right halo of
  // the slice to its west and brings forward that of its own slice. A frame start follows every 65
  // lines, so that line 64 has the number of the frame start modulo 64. A trial that would span a
  // frame start gives way to whole lines and a frame trial: A of 134 beats as line 63, D as line
  // 64 and B as the frame start, with stream 0, 1 or 2 late by 8 to 31 clocks and b two to four
  // clocks below the lag, so that D's halo comes after B has started.
  localparam int HALO_SKEW_FRAME = 65;

  int halo_frame_trials = 0;

  function automatic int halo_skew_length(int lag, int late, int gap);
    return HALO_SHORTEST + (lag + late + gap) % (HALO_LONGEST - HALO_SHORTEST + 1);
  endfunction

  // One trial of the sweep, or only its lines counted from the given line
  task automatic halo_skew_trial(int lag, int late, int gap, bit count, inout int lines);
    int length;
    int trial;
    int frame_lag;
    length = halo_skew_length(lag, late, gap);
    trial = halo_trial_lines(length, gap);
    if (lines % halo_frame_lines + trial > halo_frame_lines && lines % halo_frame_lines <= halo_frame_lines - 2) begin
      frame_lag = 8 + (halo_frame_trials * 5) % 24;
      if (count) begin
        lines += halo_frame_lines - 2 - lines % halo_frame_lines;
        lines += halo_trial_lines(HALO_LONGEST, frame_lag - 2 - halo_frame_trials % 3);
      end else begin
        halo_fill(halo_frame_lines - 2);
        halo_skew = '{default: 0};
        halo_skew[halo_frame_trials % 3] = frame_lag;
        halo_trial(HALO_LONGEST, frame_lag - 2 - halo_frame_trials % 3);
        $display("%s: frame trial, lag %0d on stream %0d, gap %0d, in lines %0d to %0d", run_name, frame_lag,
                 halo_frame_trials % 3, frame_lag - 2 - halo_frame_trials % 3, halo_number - 3, halo_number - 1);
        lines = halo_number;
      end
      halo_frame_trials++;
    end
    if (count) begin
      lines += trial;
    end else begin
      halo_skew = '{default: 0};
      halo_skew[late] = lag;
      halo_trial(length, gap);
      lines = halo_number;
    end
  endtask

  task automatic halo_skew_sweep(bit count, inout int lines);
    halo_frame_trials = 0;
    for (int lag = 1; lag <= HALO_GAPS; lag++)
      for (int late = 0; late < SLICES; late++) begin
        int first;
        first = lines;
        for (int gap = lag - 2; gap <= lag + 1; gap++)
          if (gap >= 1 && gap <= HALO_GAPS)
            halo_skew_trial(lag, late, gap, count, lines);
        if (!count)
          $display("%s: lag %0d on stream %0d in lines %0d to %0d", run_name, lag, late, first, lines - 1);
      end
    halo_skew = '{default: 0};
  endtask

  task automatic run_halo_skew();
    int lines;

    // Count the lines, the last frame filled
    halo_frame_lines = HALO_SKEW_FRAME;
    lines = 1;
    halo_skew_sweep(1'b1, lines);
    lines += (HALO_SKEW_FRAME - lines % HALO_SKEW_FRAME) % HALO_SKEW_FRAME;
    halo_frame(lines, HALO_SKEW_FRAME);

    // Delay each stream in turn
    lines = halo_number;
    halo_skew_sweep(1'b0, lines);
    halo_fill(0);
    $display("%s: %0d lines in %0d frames of %0d, %0d frame trials", run_name, halo_number,
             halo_number / halo_frame_lines, halo_frame_lines, halo_frame_trials);

    // Lags above 16 clocks set SKEW
    finish_traffic();
    expect_status(32'h3F0, 32'h2F0, "after the run");
    expect_empty_ring();
  endtask

  // ---------------------------------------------------------------------------
  // Unlisted addresses

  localparam int MAX_PHASES = 1000;
  localparam int IDLE_CYCLES = 8;

  // Both clocks come back to the same phase every phases pclk cycles (73 at 7.3 ns). Accesses that
  // start at the same phase from an idle bridge cross alike, so an unlisted access must end after as
  // many pclk cycles as the listed read at its phase.
  int phases = 0;
  int slot = 0;
  int slot_cycles = 20;
  int listed_span [MAX_PHASES] = '{default: -1};
  logic [31:0] map_value [MAP_WORDS];
  logic [31:0] map_mask [MAP_WORDS];

  function automatic bit is_listed(logic [11:0] address);
    for (int i = 0; i < MAP_WORDS; i++)
      if (address[11:2] == MAP_ADDRESS[i][11:2])
        return 1'b1;
    return 1'b0;
  endfunction

  // Falling edge of pclk at or before the present time
  function automatic int pclk_index();
    return $rtoi($floor(($realtime - PCLK_START - pclk_period / 2.0) / pclk_period + 1.0e-6));
  endfunction

  function automatic int clock_phases();
    longint clk_ps;
    longint pclk_ps;
    clk_ps = 2 * longint'($rtoi(clk_period * 500.0 + 0.5));
    pclk_ps = longint'($rtoi(pclk_period * 1000.0 + 0.5));
    for (int n = 1; n <= MAX_PHASES; n++)
      if ((n * pclk_ps) % clk_ps == 0)
        return n;
    return 0;
  endfunction

  function automatic int greatest_divisor(int a, int b);
    while (b != 0) begin
      int r;
      r = a % b;
      a = b;
      b = r;
    end
    return a;
  endfunction

  // pclk cycles from the setup phase to the cycle with apb_ready
  function automatic int apb_span();
    return $rtoi((apb_done_time - apb_begin_time) / pclk_period);
  endfunction

  function automatic logic [11:0] random_unlisted();
    logic [11:0] address;
    do
      address = 12'(plan_random(4096));
    while (is_listed(address));
    return address;
  endfunction

  function automatic logic [11:0] with_low_bits(logic [11:0] address, int low);
    return {address[11:2], 2'(low)};
  endfunction

  task automatic wait_pclk(int index);
    do
      @(negedge pclk);
    while (pclk_index() < index);
  endtask

  // Next slot of the fixed spacing, at least IDLE_CYCLES after the present cycle
  task automatic wait_slot();
    slot += slot_cycles;
    if (slot < pclk_index() + IDLE_CYCLES)
      slot = pclk_index() + IDLE_CYCLES;
    wait_pclk(slot);
  endtask

  // Next falling edge of pclk at a phase, at least IDLE_CYCLES after the present cycle
  task automatic wait_phase(int phase);
    int index;
    index = pclk_index() + IDLE_CYCLES;
    index += ((phase - index) % phases + phases) % phases;
    wait_pclk(index);
  endtask

  function automatic int phase_now();
    return pclk_index() % phases;
  endfunction

  task automatic map_reset();
    map_value[0] = ID_VALUE;
    map_mask[0] = 32'hFFFF_FFFF;
    map_value[MAP_CTRL] = 32'h0;
    map_mask[MAP_CTRL] = 32'h0000_0003;
    map_value[MAP_STATUS] = 32'h0;
    map_mask[MAP_STATUS] = 32'h0000_03FF;
    map_value[MAP_FRAME_LINES] = FRAME_LINES_RESET;
    map_mask[MAP_FRAME_LINES] = 32'h0000_0FFF;
    map_value[MAP_RING] = 32'h0;
    map_mask[MAP_RING] = 32'h0007_07FF;
    for (int i = 0; i < CONFIG_WORDS; i++) begin
      map_value[MAP_CONFIG + i] = CONFIG_RESET[i];
      map_mask[MAP_CONFIG + i] = CONFIG_MASK[i];
    end
  endtask

  function automatic string map_what(int i, string what);
    return i == 0 ? {"ID read, ", what} : what;
  endfunction

  // Checks of the access that has just ended
  function automatic void check_listed(int i, bit write, string what);
    if (apb_aborted)
      fail($sformatf("%s: %s of %h did not end", what, write ? "write" : "read", apb_addr));
    else if (apb_error !== 1'b0)
      fail($sformatf("%s: %s of %h ended with apb_slverr", what, write ? "write" : "read", MAP_ADDRESS[i]));
    else if (!write && apb_result !== map_value[i])
      fail($sformatf("%s: register %h reads %h, expected %h under mask ffffffff", map_what(i, what), MAP_ADDRESS[i],
                     apb_result, map_value[i]));
    else if (write && apb_result !== '0)
      fail($sformatf("%s: write of %h returned apb_rdata %h, expected 0", what, MAP_ADDRESS[i], apb_result));
  endfunction

  function automatic void check_unlisted(bit write, logic [11:0] address, string what);
    if (apb_aborted)
      fail($sformatf("unlisted %s of %h, %s: did not end", write ? "write" : "read", address, what));
    else if (apb_error !== 1'b1 || apb_result !== '0)
      fail($sformatf("unlisted %s of %h, %s: apb_slverr %b, apb_rdata %h, expected 1 and 0",
                     write ? "write" : "read", address, what, apb_error, apb_result));
  endfunction

  function automatic void check_span(int phase, bit write, logic [11:0] address, string what);
    if (apb_aborted || listed_span[phase] < 0)
      return;
    if (apb_span() != listed_span[phase])
      fail($sformatf("unlisted %s of %h, %s: ended after %0d pclk cycles, a listed read at the same phase after %0d",
                     write ? "write" : "read", address, what, apb_span(), listed_span[phase]));
  endfunction

  // Access at the present falling edge of pclk
  task automatic access_listed(int i, bit write, logic [31:0] data, string what);
    apb_transfer(write, with_low_bits(MAP_ADDRESS[i], plan_random(4)), data, 1'b1);
    check_listed(i, write, what);
  endtask

  task automatic access_unlisted(bit write, logic [11:0] address, string what);
    apb_transfer(write, address, write ? 32'(junk()) : '0, 1'b1);
    check_unlisted(write, address, what);
  endtask

  task automatic expect_unlisted(bit write, logic [11:0] address, string what);
    @(negedge pclk);
    access_unlisted(write, address, what);
  endtask

  // Every listed register read back, each read against the listed read of its phase
  task automatic check_map(string what);
    int phase;
    for (int i = 0; i < MAP_WORDS; i++) begin
      wait_slot();
      phase = phase_now();
      access_listed(i, 1'b0, '0, what);
      if (!apb_aborted && listed_span[phase] >= 0 && apb_span() != listed_span[phase])
        fail($sformatf("%s: read of %h ended after %0d pclk cycles, the listed read at the same phase after %0d",
                       what, MAP_ADDRESS[i], apb_span(), listed_span[phase]));
    end
  endtask

  // Unlisted access at a slot, against the listed read of its phase
  task automatic timed_unlisted(bit write, logic [11:0] address, string what);
    int phase;
    wait_slot();
    phase = phase_now();
    access_unlisted(write, address, what);
    check_span(phase, write, address, what);
  endtask

  // Pulse presetn so that it rises at a phase, and start an access in that cycle
  task automatic preset_pulse(int phase);
    wait_phase((phase - 4 + phases) % phases);
    #(1.7);
    presetn = 1'b0;
    wait_pclk(pclk_index() + 4);
    presetn = 1'b1;
  endtask

  // Assert rst_n and release it lead ns before a falling edge of pclk at a phase, where an access
  // starts. A lead of -1 releases it just after the clk edge before that falling edge, so that no
  // clk edge comes between the release and the setup phase.
  task automatic core_pulse(int phase, realtime lead);
    realtime edge_time;
    realtime clk_edge;
    wait_phase((phase - 8 + phases) % phases);
    #(1.3);
    rst_n = 1'b0;
    wait_pclk(pclk_index() + 7);
    edge_time = $realtime + pclk_period;
    if (lead < 0.0) begin
      clk_edge = clk_period / 2.0 + clk_period * $floor((edge_time - clk_period / 2.0) / clk_period);
      if (clk_edge >= edge_time)
        clk_edge -= clk_period;
      lead = edge_time - clk_edge - 0.3;
    end
    #(pclk_period - lead);
    rst_n = 1'b1;
    @(negedge pclk);
  endtask

  task automatic run_unlisted();
    logic [11:0] gap_first [16];
    logic [11:0] gap_last [16];
    logic [11:0] address;
    int gaps;
    int filled;
    int count;
    int phase;
    int index;
    int frame;
    int spans [5];
    logic [11:0] addresses [5];
    string what;
    string kinds [5];
    watchdog = cycle + HARD_LIMIT;
    phases = clock_phases();
    if (phases == 0) begin
      fail($sformatf("bench: clk and pclk do not come back to one phase within %0d pclk cycles", MAX_PHASES));
      finish_run();
    end
    while (greatest_divisor(slot_cycles, phases) != 1)
      slot_cycles++;
    start_bench();

    // Gaps of the map
    gaps = 0;
    for (int word = 1; word < 1024; word++)
      if (!is_listed(12'(4 * word))) begin
        if (is_listed(12'(4 * (word - 1))))
          gap_first[gaps] = 12'(4 * word);
        if (word == 1023 || is_listed(12'(4 * (word + 1)))) begin
          gap_last[gaps] = 12'(4 * word);
          $display("%s: gap %0d from %h to %h", run_name, gaps, gap_first[gaps], gap_last[gaps]);
          gaps++;
        end
      end

    // Fresh values in every register that keeps what is written
    map_reset();
    for (int i = 0; i < MAP_WORDS; i++) begin
      logic [31:0] value;
      value = (i == MAP_CTRL || i == MAP_STATUS) ? 32'h0 : 32'(junk());
      wait_slot();
      access_listed(i, 1'b1, value, "listed write");
      if (i == MAP_FRAME_LINES || i >= MAP_CONFIG)
        map_value[i] = value & map_mask[i];
    end

    // Listed reads at every phase, with apb_addr[1:0] varied
    filled = 0;
    count = 0;
    while (filled < phases) begin
      if (count >= 4 * phases) begin
        fail($sformatf("bench: listed reads met %0d of %0d phases", filled, phases));
        finish_run();
      end
      wait_slot();
      phase = phase_now();
      index = count % MAP_WORDS;
      access_listed(index, 1'b0, '0, "listed read");
      count++;
      if (apb_aborted || apb_error)
        continue;
      if (listed_span[phase] < 0) begin
        listed_span[phase] = apb_span();
        filled++;
      end else if (apb_span() != listed_span[phase])
        fail($sformatf("listed reads at phase %0d ended after %0d and %0d pclk cycles", phase, listed_span[phase],
                       apb_span()));
    end
    $display("%s: listed reads at %0d phases in %0d reads", run_name, phases, count);

    // First and last word of each gap, read and written, with apb_addr[1:0] varied
    for (int g = 0; g < gaps; g++)
      for (int access = 0; access < 4; access++) begin
        address = with_low_bits(access < 2 ? gap_first[g] : gap_last[g], g + access);
        timed_unlisted(access % 2 == 1, address, $sformatf("gap %0d", g));
      end

    // A sample over the whole window
    for (int sample = 0; sample < 48; sample++)
      timed_unlisted(sample % 2 == 1, random_unlisted(), "sample");

    // Writes to the read-only registers end without an error and change nothing
    for (int i = 0; i <= MAP_RING; i += MAP_RING) begin
      wait_slot();
      access_listed(i, 1'b1, 32'(junk()), "write to a read-only register");
    end
    check_map("after the unlisted accesses");

    // CTRL.COMMIT, then at once an ID read, an unlisted read or write, or a configuration access. The
    // unlisted accesses must end as the ID read does. A first commit leaves one pending, so that each
    // trial restarts a transfer.
    kinds = '{"ID read", "unlisted read", "unlisted write", "configuration read", "configuration write"};
    wait_slot();
    access_listed(MAP_CTRL, 1'b1, 32'h1, "first commit");
    frame = 0;
    for (int trial = 0; trial < 8; trial++) begin
      bit held;
      held = trial >= 4;
      phase = (trial * 19) % phases;
      for (int kind = 0; kind < 5; kind++) begin
        what = $sformatf("%s behind CTRL.COMMIT, trial %0d", kinds[kind], trial);
        wait_phase(phase);

        // From trial 4 on, a frame start with the commit holds the transfer for 20 clocks
        if (held) begin
          void'(plan_line(frame, 0, cycle + 1, KIND_SKIP));
          frame++;
        end
        access_listed(MAP_CTRL, 1'b1, 32'h1, "commit");
        index = MAP_CONFIG + plan_random(CONFIG_WORDS);
        addresses[kind] = kind == 0 ? MAP_ADDRESS[0] : kind >= 3 ? MAP_ADDRESS[index] : random_unlisted();
        case (kind)
          0: access_listed(0, 1'b0, '0, what);
          1: access_unlisted(1'b0, addresses[kind], what);
          2: access_unlisted(1'b1, addresses[kind], what);
          3: access_listed(index, 1'b0, '0, what);
          default: access_listed(index, 1'b1, map_value[index], what);
        endcase
        spans[kind] = apb_span();
      end
      $display("%s: behind CTRL.COMMIT at phase %0d%s: ID read %0d, unlisted read %0d and write %0d, configuration read %0d and write %0d pclk cycles",
               run_name, phase, held ? " with a frame start" : "", spans[0], spans[1], spans[2], spans[3], spans[4]);
      for (int kind = 1; kind < 3; kind++)
        if (spans[kind] != spans[0])
          fail($sformatf("unlisted %s of %h behind CTRL.COMMIT, trial %0d: ended after %0d pclk cycles, the ID read after %0d",
                         kind == 2 ? "write" : "read", addresses[kind], trial, spans[kind], spans[0]));
      for (int kind = 3; kind < 5; kind++)
        if (held && spans[kind] <= spans[0])
          fail($sformatf("configuration %s of %h behind CTRL.COMMIT, trial %0d: ended after %0d pclk cycles, the ID read after %0d, so the transfer did not hold it",
                         kind == 4 ? "write" : "read", addresses[kind], trial, spans[kind], spans[0]));
    end

    // The frames applied the commits before the last; their lines set STATUS.UNDERRUN
    wait_received(exp_count - 1);
    wait_slot();
    access_listed(MAP_STATUS, 1'b1, 32'h3FF, "STATUS cleared");
    map_value[MAP_CTRL] = 32'h1;
    check_map("with a commit pending");

    // An access in the first pclk cycle after presetn, at two phases
    kinds = '{"ID read", "unlisted read", "unlisted write", "", ""};
    for (int trial = 0; trial < 2; trial++) begin
      phase = (11 + trial * 37) % phases;
      for (int kind = 0; kind < 3; kind++) begin
        what = $sformatf("%s in the first pclk cycle after presetn", kinds[kind]);
        preset_pulse(phase);
        if (kind == 0)
          access_listed(0, 1'b0, '0, what);
        else begin
          addresses[kind] = trial == 0 ? gap_first[kind] : random_unlisted();
          access_unlisted(kind == 2, addresses[kind], what);
        end
        spans[kind] = apb_span();
        check_preset_latency(what);
      end
      for (int kind = 1; kind < 3; kind++)
        if (spans[kind] != spans[0])
          fail($sformatf("unlisted %s of %h in the first pclk cycle after presetn: ended after %0d pclk cycles, the ID read after %0d",
                         kind == 2 ? "write" : "read", addresses[kind], spans[kind], spans[0]));
    end
    check_map("after presetn");

    // Accesses while rst_n is asserted end with apb_slverr, a listed read as an unlisted access
    wait_slot();
    #(1.3);
    rst_n = 1'b0;
    $display("%s: rst_n asserted at clock %0d", run_name, cycle);
    map_reset();
    phase = (phase_now() + 30) % phases;
    for (int kind = 0; kind < 3; kind++) begin
      wait_phase(phase);
      addresses[kind] = kind == 0 ? MAP_ADDRESS[MAP_FRAME_LINES] : random_unlisted();
      apb_transfer(kind == 2, addresses[kind], 32'(junk()), 1'b1);
      spans[kind] = apb_span();
      if (apb_aborted || apb_error !== 1'b1 || apb_result !== '0)
        fail($sformatf("%s of %h while rst_n is asserted: apb_slverr %b, apb_rdata %h, expected 1 and 0",
                       kind == 2 ? "write" : "read", addresses[kind], apb_error, apb_result));
    end
    $display("%s: while rst_n is asserted, listed read %0d, unlisted read %0d and write %0d pclk cycles", run_name,
             spans[0], spans[1], spans[2]);
    for (int kind = 1; kind < 3; kind++)
      if (spans[kind] != spans[0])
        fail($sformatf("unlisted %s of %h while rst_n is asserted: ended after %0d pclk cycles, a listed read after %0d",
                       kind == 2 ? "write" : "read", addresses[kind], spans[kind], spans[0]));

    // The same in the first pclk cycle after presetn, which ends in cycle 38
    for (int kind = 0; kind < 2; kind++) begin
      preset_pulse(phase);
      addresses[kind] = kind == 0 ? MAP_ADDRESS[MAP_FRAME_LINES] : random_unlisted();
      apb_transfer(1'b0, addresses[kind], '0, 1'b1);
      if (apb_aborted || apb_error !== 1'b1 || apb_result !== '0 || apb_ready_cycle != 38)
        fail($sformatf("%s read of %h after presetn while rst_n is asserted: apb_slverr %b, apb_rdata %h in cycle %0d, expected 1 and 0 in cycle 38",
                       kind == 0 ? "listed" : "unlisted", addresses[kind], apb_error, apb_result, apb_ready_cycle));
    end
    wait_slot();
    rst_n = 1'b1;
    wait_clocks(8);
    check_map("after rst_n");

    // An access in the first clk cycle after rst_n is released, at two phases and two leads
    kinds = '{"ID read", "unlisted read", "unlisted write", "", ""};
    for (int trial = 0; trial < 4; trial++) begin
      phase = (5 + trial * 23) % phases;
      for (int kind = 0; kind < 3; kind++) begin
        what = $sformatf("%s in the first clk cycle after rst_n, trial %0d", kinds[kind], trial);
        core_pulse(phase, trial % 2 == 0 ? 0.0 : -1.0);
        if (kind == 0)
          access_listed(0, 1'b0, '0, what);
        else begin
          addresses[kind] = trial == 0 ? gap_last[kind] : random_unlisted();
          access_unlisted(kind == 2, addresses[kind], what);
        end
        spans[kind] = apb_span();

        // Served once: the next access finds its own answer
        wait_slot();
        access_listed(MAP_FRAME_LINES, 1'b0, '0, {"listed read after an ", what});
      end
      $display("%s: first clk cycle after rst_n at phase %0d, ID read %0d, unlisted read %0d and write %0d pclk cycles",
               run_name, phase, spans[0], spans[1], spans[2]);
      for (int kind = 1; kind < 3; kind++)
        if (spans[kind] != spans[0])
          fail($sformatf("unlisted %s of %h in the first clk cycle after rst_n, trial %0d: ended after %0d pclk cycles, the ID read after %0d",
                         kind == 2 ? "write" : "read", addresses[kind], trial, spans[kind], spans[0]));
    end
    check_map("after the accesses behind rst_n");
  endtask

  // ---------------------------------------------------------------------------
  // rst_n swept over the end of an access

  localparam int SWEEP_STEPS = 163;
  localparam realtime SWEEP_STEP = 0.5;

  // The clk side re-arms 19 clocks after rst_n is released: the synchronizer, then 16 clocks of a
  // low request
  localparam int ARM_CLOCKS = 24;

  realtime sweep_span [MAX_PHASES];
  int sweep_count [2];
  realtime sweep_least [2];
  realtime sweep_greatest [2];
  bit sweep_phase_met [MAX_PHASES];

  function automatic logic [31:0] fresh_frame_lines(logic [31:0] previous);
    logic [31:0] value;
    do
      value = 32'(junk()) & 32'h0000_0FFF;
    while (value == FRAME_LINES_RESET || value == previous);
    return value;
  endfunction

  function automatic void tally_interrupted(realtime lead);
    int outcome;
    outcome = apb_error === 1'b1 ? 1 : 0;
    if (sweep_count[outcome] == 0 || lead < sweep_least[outcome])
      sweep_least[outcome] = lead;
    if (sweep_count[outcome] == 0 || lead > sweep_greatest[outcome])
      sweep_greatest[outcome] = lead;
    sweep_count[outcome]++;
  endfunction

  function automatic string outcome_range(int outcome);
    if (sweep_count[outcome] == 0)
      return "";
    return $sformatf(" (rst_n %0.2f to %0.2f ns before apb_ready)", sweep_least[outcome], sweep_greatest[outcome]);
  endfunction

  task automatic run_apb_rst_sweep();
    realtime pulse [2] = '{12.0, 400.0};
    realtime reset_time;
    realtime lead;
    logic [31:0] held;
    logic [31:0] data;
    bit write;
    int phase;
    int filled;
    int first [2];
    int met;
    realtime shortest;
    realtime longest;
    watchdog = cycle + HARD_LIMIT;
    phases = clock_phases();
    if (phases == 0) begin
      fail($sformatf("bench: clk and pclk do not come back to one phase within %0d pclk cycles", MAX_PHASES));
      finish_run();
    end
    while (greatest_divisor(slot_cycles, phases) != 1)
      slot_cycles++;
    start_bench();
    wait_clocks(ARM_CLOCKS);

    // Reference read at every phase, from an idle bridge
    for (int i = 0; i < phases; i++)
      sweep_span[i] = -1.0;
    filled = 0;
    while (filled < phases) begin
      wait_slot();
      phase = phase_now();
      apb_transfer(1'b0, REG_FRAME_LINES, '0, 1'b1);
      if (apb_aborted || apb_error || apb_result !== FRAME_LINES_RESET)
        fail($sformatf("rst_n sweep, reference read at phase %0d: FRAME_LINES reads %h with apb_slverr %b, expected %h",
                       phase, apb_result, apb_error, FRAME_LINES_RESET));
      else if (sweep_span[phase] < 0.0) begin
        sweep_span[phase] = apb_done_time - apb_begin_time;
        filled++;
      end
    end
    shortest = sweep_span[0];
    longest = sweep_span[0];
    for (int i = 1; i < phases; i++) begin
      shortest = sweep_span[i] < shortest ? sweep_span[i] : shortest;
      longest = sweep_span[i] > longest ? sweep_span[i] : longest;
    end
    $display("%s: rst_n sweep, reference reads at %0d phases end %0.1f to %0.1f ns after their setup phase", run_name,
             phases, shortest, longest);
    if (shortest < SWEEP_STEPS * SWEEP_STEP) begin
      fail($sformatf("bench: a reference read ends %0.1f ns after its setup phase, the sweep reaches %0.1f ns before it",
                     shortest, SWEEP_STEPS * SWEEP_STEP));
      finish_run();
    end

    // Reads and writes of FRAME_LINES, with short and long pulses, rst_n stepped back from the
    // reference end to more than four pclk cycles before it
    sweep_count = '{0, 0};
    for (int pass = 0; pass < 4; pass++) begin
      write = pass % 2 == 1;
      first = sweep_count;
      for (int step = 0; step < SWEEP_STEPS; step++) begin
        watchdog = cycle + 2000;
        held = fresh_frame_lines(32'h0);
        write_register(REG_FRAME_LINES, held);
        data = write ? fresh_frame_lines(held) : 32'h0;

        // A random wait varies the phase of clk at which the access starts
        wait_pclk(pclk_index() + IDLE_CYCLES + plan_random(4));
        phase = phase_now();
        sweep_phase_met[phase] = 1'b1;
        fork
          apb_transfer(write, REG_FRAME_LINES, data, 1'b1);
          begin
            #(sweep_span[phase] - step * SWEEP_STEP + OFF_EDGE);
            reset_time = $realtime;
            rst_n = 1'b0;
            #(pulse[pass / 2]);
            rst_n = 1'b1;
          end
        join
        lead = apb_done_time - reset_time;
        check_interrupted(write, REG_FRAME_LINES, held, lead,
                          $sformatf("rst_n sweep, %0.0f ns pulse at phase %0d", pulse[pass / 2], phase));
        tally_interrupted(lead);

        // The reset cleared the register and nothing is replayed once the clk side has re-armed
        wait_clocks(ARM_CLOCKS);
        expect_register(REG_FRAME_LINES, 32'hFFFF_FFFF, FRAME_LINES_RESET,
                        $sformatf("rst_n sweep, after a %s with rst_n %0.2f ns before apb_ready", access_kind(write),
                                  lead));
      end
      $display("%s: rst_n sweep, %ss with %0.0f ns pulses, %0d completed and %0d with apb_slverr", run_name,
               access_kind(write), pulse[pass / 2], sweep_count[0] - first[0], sweep_count[1] - first[1]);
    end
    met = 0;
    for (int i = 0; i < phases; i++)
      met += int'(sweep_phase_met[i]);
    if (met < phases)
      fail($sformatf("bench: the rst_n sweep met %0d of %0d phases", met, phases));
    $display("%s: rst_n sweep, %0d accesses at %0d of %0d phases, %0d completed%s, %0d with apb_slverr%s", run_name,
             sweep_count[0] + sweep_count[1], met, phases, sweep_count[0], outcome_range(0), sweep_count[1],
             outcome_range(1));
  endtask

  // ---------------------------------------------------------------------------
  // Run selection

  task automatic run_test(string test);
    string folder;
    case (test)
      "workload", "skew", "resync", "cutline", "underrun", "backtoback", "shortline", "unlisted":
        folder = "workload";
      "halo_drop", "halo_skew": folder = "workload";
      "edges": folder = "edges";
      "commit": folder = "commit";
      "presetn", "core_reset": folder = "reset";
      default: folder = "";
    endcase
    if (folder != "")
      load_case(folder, test == "commit");
    case (test)
      "workload", "edges": run_workload(test == "workload" ? 4 : 3);
      "skew": run_skew();
      "commit": run_commit();
      "resync": run_resync();
      "apb_reset": run_apb_reset();
      "presetn": run_presetn();
      "cutline": run_cutline();
      "core_reset": run_core_reset();
      "underrun": run_underrun();
      "backtoback": run_backtoback();
      "shortline": run_shortline();
      "unlisted": run_unlisted();
      "apb_rst_sweep": run_apb_rst_sweep();
      "halo_drop": run_halo_drop();
      "halo_skew": run_halo_skew();
      default: fail($sformatf("unknown run '%s'", test));
    endcase
  endtask

  initial begin
    string test;
    string next;
    int seed;
    test = "";
    next = "";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("then=%s", next));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case_dir=%s", case_dir));
    run_name = test;
    junk_state ^= 64'(seed) * 64'h2545_F491_4F6C_DD1D;
    plan_state ^= 64'(seed) * 64'h9E37_79B9_7F4A_7C15;
    $display("%s: seed %0d, cases from %s", run_name, seed, case_dir);
    run_test(test);

    // The sign-off takes twelve runs at most, so a run can follow another in its simulation
    if (next != "") begin
      $display("%s: run %s follows at clock %0d", run_name, next, cycle);
      run_name = next;
      run_test(next);
    end
    finish_run();
  end

endmodule
