// Coefficient loader

module dmu_coef_load (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Coefficient bus
  input  logic [255:0]      coef_data,
  input  logic              coef_frame_start,
  input  logic              coef_valid,
  output logic              coef_ready,

  // Settings and requests from the registers
  input  logic [11:0]       frame_lines,
  input  logic              resync,
  output logic              resync_done,
  output logic              coef_align,
  output logic [10:0]       ring_words,
  output logic [2:0]        ring_lines,

  // Lines in the ring, oldest at the head
  output logic [1:0]        list_head,
  output logic [2:0]        list_count,
  output logic [3:0][9:0]   line_base,
  output logic [3:0][11:0]  line_number,
  output logic [3:0]        line_marked,
  output logic [3:0]        line_loading,
  output logic [3:0]        line_abandoned,
  output logic [3:0][8:0]   line_present,
  output logic              new_line,
  output logic              line_opening,
  output logic [1:0]        new_entry,
  output logic              new_marked,
  output logic [11:0]       new_number,
  input  logic              free_line,

  // Writes, one word to each slice
  output logic [3:0]        slice_valid,
  output logic [3:0][9:0]   slice_addr,
  output logic [3:0][63:0]  slice_data
);

  localparam logic [8:0]  LINE_WORDS = 9'd270;
  localparam logic [10:0] RING_WORDS = 11'd1024;
  localparam logic [2:0]  MAX_LINES = 3'd4;

  // ---------------------------------------------------------------------------
  // Pin registers

  logic         ready_q;
  logic         pin_valid;
  logic         pin_ready;
  logic         pin_mark;
  logic [255:0] pin_data;
  logic         pin_beat;

  assign coef_ready = ready_q;
  assign pin_beat = pin_valid && pin_ready;

  // Take the pins on every edge and keep the ready that they met
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_ready <= 1'b0;
      pin_mark <= 1'b0;
    end else begin
      pin_valid <= coef_valid;
      pin_ready <= ready_q;
      pin_mark <= coef_frame_start;
    end
  end

  // Clock the data pins only while the loader is ready, in two halves
  for (genvar h = 0; h < 2; h++) begin : g_pin
    logic half_clk;

    dmu_clock_gate u_pin_gate (
      .clk(clk),
      .enable(ready_q),
      .scan_en(scan_en),
      .clk_gated(half_clk)
    );

    always_ff @(posedge half_clk) begin
      pin_data[128*h +: 128] <= coef_data[128*h +: 128];
    end
  end

  // ---------------------------------------------------------------------------
  // Skid entry and input register

  logic         skid_valid;
  logic         skid_mark;
  logic [255:0] skid_data;
  logic         input_valid;
  logic         input_fresh;
  logic         input_mark;
  logic [255:0] input_data;
  logic         stall;
  logic         input_free;
  logic         from_skid;
  logic         from_pins;
  logic         input_load;
  logic         skid_load;

  // Move the older beat first, the skid entry's
  assign input_free = !(input_valid && stall);
  assign from_skid = skid_valid && input_free;
  assign from_pins = pin_beat && !skid_valid && input_free;
  assign input_load = from_skid || from_pins;
  assign skid_load = pin_beat && !from_pins;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid_mark <= 1'b0;
      input_valid <= 1'b0;
      input_fresh <= 1'b0;
      input_mark <= 1'b0;
    end else begin
      skid_valid <= skid_load || (skid_valid && !from_skid);
      if (skid_load) begin
        skid_mark <= pin_mark;
      end
      input_valid <= input_load || !input_free;
      input_fresh <= input_load;
      if (input_load) begin
        input_mark <= skid_valid ? skid_mark : pin_mark;
      end
    end
  end

  // Clock the skid entry whenever an accepted beat meets ready low. A beat
  // that goes straight on is copied as well, which does no harm because the
  // entry is always empty while a beat is in the pin registers (ready is high
  // only for a clock in which the input register does not hold).
  logic skid_open;

  assign skid_open = pin_beat && !ready_q;

  for (genvar h = 0; h < 2; h++) begin : g_skid
    logic half_clk;

    dmu_clock_gate u_skid_gate (
      .clk(clk),
      .enable(skid_open),
      .scan_en(scan_en),
      .clk_gated(half_clk)
    );

    always_ff @(posedge half_clk) begin
      skid_data[128*h +: 128] <= pin_data[128*h +: 128];
    end
  end

  // Clock the input register behind a beat in flight. The load condition
  // stays, because the hold decodes the line list.
  logic beat_waiting;

  assign beat_waiting = pin_beat || skid_valid;

  for (genvar h = 0; h < 2; h++) begin : g_input
    logic half_clk;

    dmu_clock_gate u_input_gate (
      .clk(clk),
      .enable(beat_waiting),
      .scan_en(scan_en),
      .clk_gated(half_clk)
    );

    always_ff @(posedge half_clk) begin
      if (input_load) begin
        input_data[128*h +: 128] <= skid_valid ? skid_data[128*h +: 128] : pin_data[128*h +: 128];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stream state and the line list

  logic             aligned;
  logic             resync_pending;
  logic [11:0]      next_number;
  logic [9:0]       write_addr;
  logic [10:0]      held;
  logic [1:0]       head;
  logic [2:0]       count;
  logic [3:0][9:0]  base_q;
  logic [3:0][11:0] number_q;
  logic [3:0]       marked_q;
  logic [3:0]       loading_q;
  logic [3:0]       abandoned_q;
  logic [3:0][8:0]  words_q;
  logic [3:0]       padded_q;

  logic [1:0] tail;
  logic [1:0] slot;
  logic       tail_loading;
  logic       loading_now;
  logic       aligned_now;
  logic [2:0] count_left;
  logic       starts_line;
  logic       go;
  logic       start;
  logic       extend;
  logic       write;
  logic       completes;
  logic       abandon;
  logic       expected;
  logic       misaligned;
  logic       answer;
  logic [11:0] start_number;
  logic [1:0] write_entry;
  logic [8:0] freed_words;
  logic       pad;
  logic [9:0] write_at;

  assign tail = head + count[1:0] - 2'd1;
  assign slot = head + count[1:0];
  assign tail_loading = count != 3'd0 && loading_q[tail];

  // A resynchronization request acts before the beat of the same clock
  assign loading_now = tail_loading && !resync;
  assign aligned_now = aligned && !resync;
  assign count_left = count - {2'd0, free_line};

  // A beat that needs a new list entry waits in the input register for one.
  // Its mark is judged, and the line it cuts abandoned, when it arrives.
  assign starts_line = input_mark || (aligned_now && !loading_now);
  assign stall = input_valid && starts_line && count_left == MAX_LINES;
  assign go = input_valid && !stall;
  assign start = go && starts_line;
  assign extend = go && !starts_line && aligned_now && loading_now;
  assign write = start || extend;
  assign completes = extend && words_q[tail] == LINE_WORDS - 9'd1;
  assign abandon = tail_loading && (resync || (input_valid && input_fresh && input_mark));

  assign expected = next_number == frame_lines;
  assign misaligned = input_valid && input_fresh && aligned_now
                      && (input_mark ? (loading_now || !expected) : (!loading_now && expected));
  assign answer = go && input_mark && (resync_pending || resync);
  assign start_number = input_mark ? 12'd0 : next_number;
  assign write_entry = start ? slot : tail;
  assign freed_words = free_line ? words_q[head] + {8'd0, padded_q[head]} : 9'd0;

  // Start every line at an even ring address, so that a group's two words
  // stay in one bank pair. Only a line abandoned after an odd number of
  // words leaves the address odd; the word skipped then counts with the new
  // line until it is freed.
  assign pad = start && write_addr[0];
  assign write_at = write_addr + {9'd0, pad};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      resync_pending <= 1'b0;
      next_number <= 12'd0;
      write_addr <= 10'd0;
      held <= 11'd0;
      head <= 2'd0;
      count <= 3'd0;
      marked_q <= 4'd0;
      loading_q <= 4'd0;
      abandoned_q <= 4'd0;
      words_q <= '0;
      padded_q <= 4'd0;
      resync_done <= 1'b0;
      coef_align <= 1'b0;
    end else begin
      // Align on marks
      if (go && input_mark) begin
        aligned <= 1'b1;
      end else if (resync) begin
        aligned <= 1'b0;
      end
      if (answer) begin
        resync_pending <= 1'b0;
      end else if (resync) begin
        resync_pending <= 1'b1;
      end
      resync_done <= answer;
      coef_align <= misaligned;

      // Count ring space and lines
      write_addr <= write_at + {9'd0, write};
      held <= held + {10'd0, write} + {10'd0, pad} - {2'd0, freed_words};
      head <= head + {1'b0, free_line};
      count <= count + {2'd0, start} - {2'd0, free_line};

      // Update the line being loaded
      if (abandon) begin
        loading_q[tail] <= 1'b0;
        abandoned_q[tail] <= 1'b1;
      end
      if (extend) begin
        words_q[tail] <= words_q[tail] + 9'd1;
      end
      if (completes) begin
        loading_q[tail] <= 1'b0;
      end

      // A new line takes the entry after the tail
      if (start) begin
        next_number <= start_number + 12'd1;
        marked_q[slot] <= input_mark;
        loading_q[slot] <= 1'b1;
        abandoned_q[slot] <= 1'b0;
        words_q[slot] <= 9'd1;
        padded_q[slot] <= pad;
      end
    end
  end

  // Clock the entries only while a beat may open a line
  logic entry_clk;

  assign line_opening = input_valid && starts_line;

  dmu_clock_gate u_entry_gate (
    .clk(clk),
    .enable(line_opening),
    .scan_en(scan_en),
    .clk_gated(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (start) begin
      base_q[slot] <= write_at;
      number_q[slot] <= start_number;
    end
  end

  // ---------------------------------------------------------------------------
  // Decide on the next beat

  // Count every beat in flight as written, and a beat at the pins whenever
  // ready is high, since the valid pin is not read here. Keep room for the
  // beat after them, and for the word that the next line skips while the
  // address is odd.
  logic       space_ok;
  logic [2:0] count_next;
  logic       aligned_next;
  logic       loading_next;
  logic       mark_next;
  logic       beat_next;
  logic       stall_next;

  assign space_ok = held + {10'd0, write_addr[0]} + {10'd0, input_valid} + {10'd0, skid_valid}
                    + {10'd0, pin_beat} + {10'd0, ready_q} < RING_WORDS;
  assign count_next = count + {2'd0, start} - {2'd0, free_line};
  assign aligned_next = (aligned && !resync) || (go && input_mark);
  assign loading_next = start || (tail_loading && !abandon && !completes);
  assign mark_next = !input_free ? input_mark : skid_valid ? skid_mark : pin_mark;
  assign beat_next = !input_free || beat_waiting;
  assign stall_next = beat_next && (mark_next || (aligned_next && !loading_next)) && count_next == MAX_LINES;

  // Drop ready for every clock in which the input register will hold, so
  // that the beat taken at the edge before waits in the skid entry.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= space_ok && !stall_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Writes, through one stage west and one east of the centre

  // The stage registers west and east hold the same write on purpose,
  // because each drives the two slices on its side, 2.2 mm from the centre.
  logic        west_valid;
  logic        east_valid;
  logic [9:0]  west_addr;
  logic [9:0]  east_addr;
  logic [127:0] west_data;
  logic [127:0] east_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_valid <= 1'b0;
      east_valid <= 1'b0;
    end else begin
      west_valid <= write;
      east_valid <= write;
    end
  end

  // Move the stages only behind a beat, since the slices read them only
  // with coef_valid
  logic west_clk;
  logic east_clk;

  dmu_clock_gate u_west_gate (
    .clk(clk),
    .enable(input_valid),
    .scan_en(scan_en),
    .clk_gated(west_clk)
  );

  dmu_clock_gate u_east_gate (
    .clk(clk),
    .enable(input_valid),
    .scan_en(scan_en),
    .clk_gated(east_clk)
  );

  always_ff @(posedge west_clk) begin
    west_addr <= write_at;
    west_data <= input_data[127:0];
  end

  always_ff @(posedge east_clk) begin
    east_addr <= write_at;
    east_data <= input_data[255:128];
  end

  assign slice_valid = {east_valid, east_valid, west_valid, west_valid};
  assign slice_addr = {east_addr, east_addr, west_addr, west_addr};
  assign slice_data = {east_data, west_data};

  // ---------------------------------------------------------------------------
  // Count the words present at the slices, four clocks after they were sent

  // A write decided here reaches the slice pins one clock later, and the
  // count reaches them two clocks after it leaves the centre. A reused
  // entry forgets the writes of its previous line. The count is registered,
  // so it leaves out only the write of the clock before.
  logic [3:0]      hit_1;
  logic [3:0][8:0] present_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_1 <= 4'd0;
      present_q <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        hit_1[e] <= write && write_entry == 2'(e);
        if (start && slot == 2'(e)) begin
          present_q[e] <= 9'd0;
        end else begin
          present_q[e] <= words_q[e] - {8'd0, hit_1[e]};
        end
      end
    end
  end

  assign line_present = present_q;

  assign new_line = start;
  assign new_entry = slot;
  // The line timing compares the number in both cases and chooses by the mark
  // last, so that the mark is not ahead of its twelve-bit compare
  assign new_marked = input_mark;
  assign new_number = next_number;
  assign list_head = head;
  assign list_count = count;
  assign line_base = base_q;
  assign line_number = number_q;
  assign line_marked = marked_q;
  assign line_loading = loading_q;
  assign line_abandoned = abandoned_q;
  assign ring_words = held;
  assign ring_lines = count;

  // ---------------------------------------------------------------------------
  // Invariants

  logic [10:0] words_listed;
  logic        overwrites;

  always_comb begin
    words_listed = 11'd0;
    overwrites = 1'b0;
    for (int j = 0; j < 4; j++) begin
      logic [1:0] e;
      logic [9:0] offset;
      e = head + 2'(j);
      offset = write_at - base_q[e] + {9'd0, padded_q[e]};
      if (3'(j) < count) begin
        words_listed = words_listed + {2'd0, words_q[e]} + {10'd0, padded_q[e]};
        if (!(extend && e == tail) && offset < words_q[e] + {8'd0, padded_q[e]}) begin
          overwrites = 1'b1;
        end
      end
    end
  end

  // A beat in the pin registers that does not go on finds the skid entry free
  assert property (@(posedge clk) disable iff (!rst_n) pin_beat && !from_pins |-> !skid_valid || from_skid);

  // A beat is never written over a word of a line not yet freed
  assert property (@(posedge clk) disable iff (!rst_n) !(write && overwrites));

  // The ring never holds more than four lines or 1024 words
  assert property (@(posedge clk) disable iff (!rst_n) count <= MAX_LINES && held <= RING_WORDS);
  assert property (@(posedge clk) disable iff (!rst_n) held == words_listed);

  // Only a complete or abandoned line is freed
  assert property (@(posedge clk) disable iff (!rst_n) !free_line || (count != 3'd0 && !loading_q[head]));

endmodule
