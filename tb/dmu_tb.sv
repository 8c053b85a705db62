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
  localparam int MAX_LINES = 192;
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
  localparam logic [31:0] ID_VALUE = 32'h444D_5501;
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
  initial begin
    #(3.1);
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
    int level;
    int segment;
    int distance;
    int position;
    int delta;
    int shift;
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
        if (got !== want)
          code_error(k, m, c, want, got);
      end
      KIND_CUT: begin
        want = (j < keep_of(m, k)) ? model_code(exp_set_b[m], exp_case[m], k, c) : '0;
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

  // Sustained aligned traffic and the throughput figures
  task automatic run_workload(int frames);
    int coef_clocks;
    int measured [4];
    start_bench();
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

  task automatic run_apb_reset();
    realtime access_time;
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

    // Reset values of the whole map
    for (int word = 0; word < 32; word++) begin
      logic [11:0] address;
      address = 12'(4 * word);
      value = 32'h0;
      if (address == REG_ID)
        value = ID_VALUE;
      if (address == REG_FRAME_LINES)
        value = FRAME_LINES_RESET;
      for (int i = 0; i < CONFIG_WORDS; i++)
        if (address == CONFIG_ADDRESS[i])
          value = CONFIG_RESET[i];
      expect_register(address, 32'hFFFF_FFFF, value, "reset value");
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

    // rst_n at points spread over a write
    for (int trial = 0; trial < 6; trial++) begin
      realtime ended;
      realtime trial_begin;
      target = (trial * 5 + 3) % (CONFIG_WORDS + 1);
      second = (target + 7) % (CONFIG_WORDS + 1);
      value = fresh_value(target);
      fork
        apb_transfer(1'b1, rw_address[target], value);
        begin
          @(negedge pclk);
          #((trial * (access_time + pclk_period)) / 6.0 + 1.3);
          reset_time = $realtime;
          rst_n = 1'b0;
        end
      join
      ended = apb_done_time;
      trial_begin = apb_begin_time;
      if (ended <= reset_time && apb_error)
        fail($sformatf("write to %h ended before rst_n with apb_slverr", rw_address[target]));
      if (ended > reset_time + 3 * pclk_period && !apb_error)
        fail($sformatf("write to %h interrupted by rst_n %0.1f ns before its end: no apb_slverr",
                       rw_address[target], ended - reset_time));

      // Accesses during the reset end with an error and read 0
      apb_transfer(1'b1, rw_address[second], fresh_value(second));
      if (!apb_error)
        fail("write while rst_n is asserted ended without apb_slverr");
      apb_transfer(1'b0, rw_address[second], '0);
      if (!apb_error || apb_result !== '0)
        fail($sformatf("read while rst_n is asserted: apb_slverr %b, data %h", apb_error, apb_result));
      $display("%s: rst_n trial %0d, asserted %0.1f ns into a write to %h", run_name, trial,
               reset_time - trial_begin, rw_address[target]);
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
      check_registers($sformatf("after rst_n in mid-write, trial %0d", trial));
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
  // Run selection

  initial begin
    string test;
    string folder;
    int seed;
    test = "";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case_dir=%s", case_dir));
    run_name = test;
    junk_state ^= 64'(seed) * 64'h2545_F491_4F6C_DD1D;
    plan_state ^= 64'(seed) * 64'h9E37_79B9_7F4A_7C15;
    $display("%s: seed %0d, cases from %s", run_name, seed, case_dir);
    case (test)
      "workload", "skew", "resync", "cutline", "underrun", "backtoback", "shortline":
        folder = "workload";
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
      default: fail($sformatf("unknown run '%s'", test));
    endcase
    finish_run();
  end

endmodule
