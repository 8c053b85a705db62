// Line timing

module dmu_line_timing (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Streams as they reach the centre
  input  logic [3:0]        stream_valid,
  input  logic [3:0]        stream_line_start,
  input  logic [3:0]        stream_frame_start,

  // Accepted beats and line choices, towards the slices
  output logic [3:0]        slice_valid,
  output logic [3:0]        slice_line_start,
  output logic [3:0]        slice_frame_start,
  output logic [3:0]        slice_commit,
  output logic              slice_last_beat,
  output logic [2:0]        halo_left_send,
  output logic [2:0]        halo_right_send,
  output logic [3:0]        slice_found,
  output logic [3:0][9:0]   slice_base,
  output logic [3:0]        slice_odd,
  output logic [3:0][8:0]   slice_avail,

  // Slice reports, from the slice pins
  input  logic [3:0]        stat_line_done,
  input  logic [3:0]        stat_underrun,
  input  logic [3:0]        stat_align,

  // Lines in the ring
  input  logic [1:0]        list_head,
  input  logic [2:0]        list_count,
  input  logic [3:0][9:0]   line_base,
  input  logic [3:0][11:0]  line_number,
  input  logic [3:0]        line_marked,
  input  logic [3:0]        line_loading,
  input  logic [3:0]        line_abandoned,
  input  logic [3:0][8:0]   line_present,
  input  logic              new_line,
  input  logic              line_opening,
  input  logic [1:0]        new_entry,
  input  logic              new_marked,
  input  logic [11:0]       new_number,
  output logic              free_line,

  // Status and commit
  input  logic              coef_align,
  input  logic [9:0]        status_clear,
  output logic [9:0]        status,
  input  logic              commit_ready,
  output logic              commit_window,
  output logic              commit_applied
);

  localparam logic [5:0] IDLE_CLOCKS = 6'd32;
  localparam logic [7:0] HALO_BEAT = 8'd134;
  localparam logic [4:0] SKEW_LIMIT = 5'd16;
  localparam logic [4:0] COMMIT_WINDOW = 5'd20;
  localparam logic [1:0] WARM_CLOCKS = 2'd3;
  localparam logic [5:0] HALO_WINDOW = 6'd32;

  // ---------------------------------------------------------------------------
  // Stage the slice reports

  logic [3:0] done_q;
  logic [3:0] underrun_q;
  logic [3:0] align_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= 4'd0;
      underrun_q <= 4'd0;
      align_q <= 4'd0;
    end else begin
      done_q <= stat_line_done;
      underrun_q <= stat_underrun;
      align_q <= stat_align;
    end
  end

  // ---------------------------------------------------------------------------
  // Pixel acceptance

  // The stream registers hold reset values for the first clocks after reset,
  // so idle clocks are counted from real samples only. The gate opens in the
  // clock in which the count reaches IDLE_CLOCKS.
  logic [1:0] warm;
  logic [5:0] idle_count;
  logic [3:0] accepted;
  logic       gate_open;
  logic [3:0] beat;
  logic [3:0] line_start;
  logic [3:0] frame_start;

  assign beat = stream_valid & (accepted | (gate_open ? stream_frame_start : 4'd0));
  assign line_start = beat & (stream_line_start | stream_frame_start);
  assign frame_start = beat & stream_frame_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      warm <= 2'd0;
      idle_count <= 6'd0;
      gate_open <= 1'b0;
      accepted <= 4'd0;
    end else begin
      if (warm != WARM_CLOCKS) begin
        warm <= warm + 2'd1;
      end
      if (warm != WARM_CLOCKS || stream_valid != 4'd0) begin
        idle_count <= 6'd0;
      end else if (idle_count != IDLE_CLOCKS) begin
        idle_count <= idle_count + 6'd1;
      end
      if (warm == WARM_CLOCKS && stream_valid == 4'd0 && idle_count == IDLE_CLOCKS - 6'd1) begin
        gate_open <= 1'b1;
      end
      accepted <= accepted | frame_start;
    end
  end

  // ---------------------------------------------------------------------------
  // Clock gates of the state that moves only at beats, line starts and line ends

  // The enables decode the stream flags before acceptance, a superset of
  // the beats and line starts that the registers below act on. Each gate
  // also stays open while the reset is asserted, because a simulation that
  // starts in reset sees no reset edge and clears a flop only on its clock.
  logic any_start;
  logic number_clk;
  logic use_clk;
  logic beat_clk;
  logic skew_clk;
  logic [3:0] skew_open;

  assign any_start = (stream_line_start | stream_frame_start) != 4'd0;

  dmu_clock_gate u_number_gate (
    .clk(clk),
    .enable(any_start || line_opening || !rst_n),
    .scan_en(scan_en),
    .clk_gated(number_clk)
  );

  dmu_clock_gate u_use_gate (
    .clk(clk),
    .enable(any_start || done_q != 4'd0 || !rst_n),
    .scan_en(scan_en),
    .clk_gated(use_clk)
  );

  dmu_clock_gate u_beat_gate (
    .clk(clk),
    .enable(stream_valid != 4'd0 || !rst_n),
    .scan_en(scan_en),
    .clk_gated(beat_clk)
  );

  dmu_clock_gate u_skew_gate (
    .clk(clk),
    .enable(any_start || skew_open != 4'd0 || !rst_n),
    .scan_en(scan_en),
    .clk_gated(skew_clk)
  );

  // ---------------------------------------------------------------------------
  // Count beats and lines of each stream

  // Each stream keeps the number that its next line will have, saturating at
  // 4095, and the row parity of its current line.
  logic [3:0][7:0]  beat_index;
  logic [3:0][11:0] wanted;
  logic [3:0]       line_odd;
  logic [3:0]       wanted_full;
  logic [3:0]       searching;
  logic [3:0]       last_beat;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      last_beat[k] = beat[k] && !line_start[k] && beat_index[k] == HALO_BEAT - 8'd1;
      wanted_full[k] = wanted[k] == 12'hFFF;
    end
  end

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_index <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (line_start[k]) begin
          beat_index[k] <= 8'd0;
        end else if (beat[k] && beat_index[k] != 8'hFF) begin
          beat_index[k] <= beat_index[k] + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge number_clk or negedge rst_n) begin
    if (!rst_n) begin
      wanted <= {4{12'd1}};
      line_odd <= 4'd0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (frame_start[k]) begin
          wanted[k] <= 12'd1;
          line_odd[k] <= 1'b0;
        end else if (line_start[k]) begin
          wanted[k] <= wanted_full[k] ? wanted[k] : wanted[k] + 12'd1;
          line_odd[k] <= wanted[k][0];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Compare each line's number with each stream's next line, a clock ahead

  // The walk below would otherwise compare twelve-bit numbers in series over
  // four entries, behind the stream flags that cross the spine. Instead each
  // entry keeps, for each stream, whether its number lies below or equals the
  // wanted number. When the wanted number steps on by one, below takes in
  // equal and equal is compared afresh with the number after the wanted one.
  // A frame start sets the wanted number to 1, and a new entry is compared in
  // full when the loader opens it.
  logic [3:0][11:0] wanted_plus_one;
  logic [3:0][3:0]  below;
  logic [3:0][3:0]  equal;
  logic [3:0]       new_below;
  logic [3:0]       new_equal;

  // A marked line takes number 0 and an unmarked one new_number, so both are
  // compared and the mark chooses last.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [12:0] difference;
      logic        unmarked_below;
      logic        unmarked_equal;
      logic        marked_below;
      logic        marked_equal;
      wanted_plus_one[k] = wanted[k] + 12'd1;
      difference = {1'b0, new_number} - {1'b0, wanted[k]};
      if (frame_start[k]) begin
        unmarked_below = new_number == 12'd0;
        unmarked_equal = new_number == 12'd1;
        marked_below = 1'b1;
        marked_equal = 1'b0;
      end else if (line_start[k] && !wanted_full[k]) begin
        unmarked_below = difference[12] || difference == 13'd0;
        unmarked_equal = difference == 13'd1;
        marked_below = 1'b1;
        marked_equal = 1'b0;
      end else begin
        unmarked_below = difference[12];
        unmarked_equal = difference == 13'd0;
        marked_below = wanted[k] != 12'd0;
        marked_equal = wanted[k] == 12'd0;
      end
      new_below[k] = new_marked ? marked_below : unmarked_below;
      new_equal[k] = new_marked ? marked_equal : unmarked_equal;
    end
  end

  always_ff @(posedge number_clk or negedge rst_n) begin
    if (!rst_n) begin
      below <= '0;
      equal <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        for (int e = 0; e < 4; e++) begin
          if (new_line && new_entry == 2'(e)) begin
            below[k][e] <= new_below[k];
            equal[k][e] <= new_equal[k];
          end else if (frame_start[k]) begin
            below[k][e] <= line_number[e] == 12'd0;
            equal[k][e] <= line_number[e] == 12'd1;
          end else if (line_start[k] && !wanted_full[k]) begin
            below[k][e] <= below[k][e] || equal[k][e];
            equal[k][e] <= line_number[e] == wanted_plus_one[k];
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Walk the list from the oldest line each slice has not passed

  // Every entry is judged at once, for a frame start and for another line
  // start, and the stream flags pick one at the end. An abandoned line is
  // passed, and so is an unmarked line during a search. The marked line that
  // ends a search counts as line 0: it is chosen after a frame start, and
  // passed after a later line start, whose number is at least 1. After that
  // a marked line stops the walk, a line numbered below the wanted number is
  // passed, an equal one is chosen and a higher one stops the walk.
  logic [3:0][2:0] passed;
  logic [3:0][2:0] passed_walk;
  logic [3:0]      found;
  logic [3:0][1:0] chosen;
  logic [3:0][9:0] chosen_base;
  logic [3:0][8:0] chosen_present;
  logic [3:0]      searching_next;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [1:0] e;
      logic [3:0] in_range;
      logic [3:0] abandoned;
      logic [3:0] marked;
      logic [3:0] older;
      logic [3:0] same;
      logic [3:0] mark_found;
      logic [3:0] first_mark;
      logic [3:0] after_mark;
      logic [3:0] looked_at;
      logic [3:0] blocking;
      logic [3:0] first_block;
      logic [3:0] pick_frame;
      logic [3:0] pick_line;
      logic [1:0] mark_index;
      logic [1:0] block_index;
      logic [2:0] range_end;
      logic [2:0] passed_frame;
      logic [2:0] passed_line;
      logic [9:0] base_frame;
      logic [9:0] base_line;
      logic [8:0] present_frame;
      logic [8:0] present_line;

      for (int j = 0; j < 4; j++) begin
        e = list_head + 2'(j);
        in_range[j] = 3'(j) >= passed[k] && 3'(j) < list_count;
        abandoned[j] = line_abandoned[e];
        marked[j] = line_marked[e];
        older[j] = below[k][e];
        same[j] = equal[k][e];
      end
      range_end = passed[k] < list_count ? list_count : passed[k];

      // Find the marked line that ends a search
      mark_found = in_range & ~abandoned & marked;
      first_mark = mark_found & (~mark_found + 4'd1);
      after_mark = ~(first_mark | (first_mark - 4'd1));
      mark_index = {first_mark[3] | first_mark[2], first_mark[3] | first_mark[1]};
      pick_frame = first_mark;
      passed_frame = first_mark != 4'd0 ? {1'b0, mark_index} + 3'd1 : range_end;

      // Find the first line that the walk by number cannot pass
      looked_at = searching[k] ? after_mark : 4'hF;
      blocking = in_range & looked_at & ~abandoned & (marked | ~older);
      first_block = blocking & (~blocking + 4'd1);
      block_index = {first_block[3] | first_block[2], first_block[3] | first_block[1]};
      pick_line = first_block & ~marked & same;
      passed_line = first_block != 4'd0 ? {1'b0, block_index} + {2'd0, pick_line != 4'd0} : range_end;

      // Read the base and the words present of either choice
      base_frame = 10'd0;
      base_line = 10'd0;
      present_frame = 9'd0;
      present_line = 9'd0;
      for (int j = 0; j < 4; j++) begin
        e = list_head + 2'(j);
        if (pick_frame[j]) begin
          base_frame = base_frame | line_base[e];
          present_frame = present_frame | line_present[e];
        end
        if (pick_line[j]) begin
          base_line = base_line | line_base[e];
          present_line = present_line | line_present[e];
        end
      end

      // Pick by the stream flags
      if (frame_start[k]) begin
        passed_walk[k] = passed_frame;
        found[k] = pick_frame != 4'd0;
        chosen[k] = list_head + mark_index;
        chosen_base[k] = base_frame;
        chosen_present[k] = present_frame;
        searching_next[k] = first_mark == 4'd0;
      end else if (line_start[k]) begin
        passed_walk[k] = passed_line;
        found[k] = pick_line != 4'd0;
        chosen[k] = list_head + block_index;
        chosen_base[k] = base_line;
        chosen_present[k] = present_line;
        searching_next[k] = searching[k] && first_mark == 4'd0;
      end else begin
        passed_walk[k] = passed[k];
        found[k] = 1'b0;
        chosen[k] = list_head + block_index;
        chosen_base[k] = base_line;
        chosen_present[k] = present_line;
        searching_next[k] = searching[k];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lines each slice still reads

  // Slices report line ends in order, one for every line start. A line stays
  // in use until the report for the line start that chose it.
  logic [3:0][3:0]      open_lines;
  logic [3:0][3:0][3:0] hold;
  logic [3:0]           done;
  logic [3:0][3:0]      open_next;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      done[k] = done_q[k] && open_lines[k] != 4'd0;
      open_next[k] = open_lines[k] + {3'd0, line_start[k]} - {3'd0, done[k]};
    end
  end

  // Free the oldest line once every slice has passed it and none reads it
  always_comb begin
    free_line = list_count != 3'd0 && !line_loading[list_head];
    for (int k = 0; k < 4; k++) begin
      if (passed[k] == 3'd0 || hold[list_head][k] != 4'd0) begin
        free_line = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      searching <= 4'd0;
      passed <= '0;
    end else begin
      searching <= searching_next;
      for (int k = 0; k < 4; k++) begin
        passed[k] <= passed_walk[k] - {2'd0, free_line};
      end
    end
  end

  always_ff @(posedge use_clk or negedge rst_n) begin
    if (!rst_n) begin
      open_lines <= '0;
      hold <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        open_lines[k] <= open_next[k];
        for (int e = 0; e < 4; e++) begin
          if (line_start[k] && found[k] && chosen[k] == 2'(e)) begin
            hold[e][k] <= open_next[k];
          end else if (done[k] && hold[e][k] != 4'd0) begin
            hold[e][k] <= hold[e][k] - 4'd1;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Track each slice's current line and its words present

  logic [3:0][1:0] current;

  always_ff @(posedge use_clk or negedge rst_n) begin
    if (!rst_n) begin
      current <= '0;
      slice_found <= 4'd0;
      slice_base <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (line_start[k]) begin
          current[k] <= chosen[k];
          slice_found[k] <= found[k];
          slice_base[k] <= chosen_base[k];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_avail <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (line_start[k]) begin
          slice_avail[k] <= chosen_present[k];
        end else if (slice_found[k]) begin
          slice_avail[k] <= line_present[current[k]];
        end else begin
          slice_avail[k] <= 9'd0;
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      slice_odd[k] = line_odd[k];
    end
  end

  // ---------------------------------------------------------------------------
  // Decide the commit at the first frame start of a frame, for all four streams

  logic       commit_open;
  logic [4:0] commit_timer;
  logic       commit_decision;
  logic       opening;
  logic       commit_now;

  assign opening = frame_start != 4'd0 && !commit_open;
  assign commit_now = commit_open ? commit_decision : commit_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_open <= 1'b0;
      commit_timer <= 5'd0;
      commit_decision <= 1'b0;
      commit_applied <= 1'b0;
    end else begin
      if (opening) begin
        commit_open <= 1'b1;
        commit_timer <= 5'd1;
        commit_decision <= commit_ready;
      end else if (commit_open) begin
        commit_timer <= commit_timer + 5'd1;
        if (commit_timer == COMMIT_WINDOW - 5'd1) begin
          commit_open <= 1'b0;
        end
      end
      commit_applied <= opening && commit_ready;
    end
  end

  assign commit_window = commit_open;

  // ---------------------------------------------------------------------------
  // Send beats towards the slices

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_valid <= 4'd0;
      slice_line_start <= 4'd0;
      slice_frame_start <= 4'd0;
      slice_commit <= 4'd0;
      slice_last_beat <= 1'b0;
      halo_left_send <= 3'd0;
      halo_right_send <= 3'd0;
    end else begin
      slice_valid <= beat;
      slice_line_start <= line_start;
      slice_frame_start <= frame_start;
      slice_commit <= commit_now ? frame_start : 4'd0;
      slice_last_beat <= last_beat[3];
      halo_left_send <= left_send;
      halo_right_send <= right_now | right_late;
    end
  end

  // ---------------------------------------------------------------------------
  // Tie each halo to the line of the same number in the neighbouring stream

  // Each stream keeps the number of its latest line within its frame, modulo 64, and each boundary
  // j between streams j and j + 1 notes a frame start that one of the two has had and the other
  // not yet, for at most HALO_WINDOW clocks. Within the permitted skew no two lines that a halo
  // could meet are 64 apart, and a frame start marks the old frame's lines apart from the new
  // one's. Boundary j sends to the slices either side of it:
  // - the left halo of slice j + 1, pixel 269 after the 135th beat of stream j, only if slice
  //   j + 1's latest line start before this clock has the same number. The section sends it on a
  //   path as long as the pixels', so that it reaches the slice in the clock of a line start made
  //   in this clock, which the slice pairs with the line before that start.
  // - the right halo of slice j, pixel 0 at the line start of stream j + 1, if slice j's latest
  //   line start, this clock's included, has the same number. Otherwise the section keeps the pixel
  //   and the centre sends it with slice j's line start of that number, if that comes within
  //   HALO_WINDOW clocks and before the next line start of stream j + 1.
  logic [3:0][5:0] halo_number;
  logic [3:0][5:0] halo_number_now;
  logic [2:0]      west_first;
  logic [2:0]      east_first;
  logic [2:0]      west_first_next;
  logic [2:0]      east_first_next;
  logic [2:0][5:0] frame_age;
  logic [2:0]      same_frame;
  logic [2:0]      same_frame_now;
  logic [2:0]      right_held;
  logic [2:0][5:0] right_age;
  logic [2:0]      left_send;
  logic [2:0]      right_now;
  logic [2:0]      right_late;
  logic            halo_clk;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      halo_number_now[k] = frame_start[k] ? 6'd0 : line_start[k] ? halo_number[k] + 6'd1 : halo_number[k];
    end
    for (int j = 0; j < 3; j++) begin
      west_first_next[j] = west_first[j];
      east_first_next[j] = east_first[j];
      if (frame_start[j] && frame_start[j + 1]) begin
        west_first_next[j] = 1'b0;
        east_first_next[j] = 1'b0;
      end else if (frame_start[j]) begin
        west_first_next[j] = !east_first[j];
        east_first_next[j] = 1'b0;
      end else if (frame_start[j + 1]) begin
        west_first_next[j] = 1'b0;
        east_first_next[j] = !west_first[j];
      end else if (frame_age[j] == HALO_WINDOW) begin
        west_first_next[j] = 1'b0;
        east_first_next[j] = 1'b0;
      end
      same_frame[j] = !west_first[j] && !east_first[j];
      same_frame_now[j] = !west_first_next[j] && !east_first_next[j];

      left_send[j] = last_beat[j] && same_frame[j] && halo_number[j] == halo_number[j + 1];
      right_now[j] = line_start[j + 1] && same_frame_now[j] && halo_number_now[j + 1] == halo_number_now[j];
      right_late[j] = right_held[j] && !line_start[j + 1] && line_start[j] && same_frame_now[j] &&
                      halo_number_now[j] == halo_number[j + 1];
    end
  end

  always_ff @(posedge number_clk or negedge rst_n) begin
    if (!rst_n) begin
      halo_number <= '0;
    end else begin
      halo_number <= halo_number_now;
    end
  end

  dmu_clock_gate u_halo_gate (
    .clk(clk),
    .enable(any_start || west_first != 3'd0 || east_first != 3'd0 || right_held != 3'd0 || !rst_n),
    .scan_en(scan_en),
    .clk_gated(halo_clk)
  );

  always_ff @(posedge halo_clk or negedge rst_n) begin
    if (!rst_n) begin
      west_first <= 3'd0;
      east_first <= 3'd0;
      frame_age <= '0;
      right_held <= 3'd0;
      right_age <= '0;
    end else begin
      west_first <= west_first_next;
      east_first <= east_first_next;
      for (int j = 0; j < 3; j++) begin
        if ((frame_start[j] && !east_first[j]) != (frame_start[j + 1] && !west_first[j])) begin
          frame_age[j] <= 6'd1;
        end else if (west_first[j] || east_first[j]) begin
          frame_age[j] <= frame_age[j] + 6'd1;
        end
        if (line_start[j + 1]) begin
          right_held[j] <= !right_now[j];
          right_age[j] <= 6'd1;
        end else if (right_late[j] || right_age[j] == HALO_WINDOW) begin
          right_held[j] <= 1'b0;
        end else if (right_held[j]) begin
          right_age[j] <= right_age[j] + 6'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Check the skew between the line starts of the four streams

  // One window for each line number modulo four, so that short lines of
  // streams a few clocks apart are still compared line by line
  logic [3:0][1:0] start_residue;
  logic [3:0][3:0] skew_seen;
  logic [3:0][4:0] skew_timer;
  logic [3:0][3:0] starting;
  logic [3:0]      skew_restart;
  logic [3:0]      late;

  always_comb begin
    late = 4'd0;
    for (int k = 0; k < 4; k++) begin
      start_residue[k] = frame_start[k] ? 2'd0 : wanted[k][1:0];
    end
    for (int r = 0; r < 4; r++) begin
      for (int k = 0; k < 4; k++) begin
        starting[r][k] = line_start[k] && start_residue[k] == 2'(r);
      end
      skew_restart[r] = starting[r] != 4'd0 && (!skew_open[r] || (starting[r] & skew_seen[r]) != 4'd0);
      if (skew_open[r] && !skew_restart[r] && skew_timer[r] > SKEW_LIMIT) begin
        late = late | starting[r];
      end
    end
  end

  always_ff @(posedge skew_clk or negedge rst_n) begin
    if (!rst_n) begin
      skew_open <= 4'd0;
      skew_seen <= '0;
      skew_timer <= '0;
    end else begin
      for (int r = 0; r < 4; r++) begin
        if (skew_restart[r]) begin
          skew_open[r] <= starting[r] != 4'hF;
          skew_seen[r] <= starting[r];
          skew_timer[r] <= 5'd1;
        end else if (skew_open[r]) begin
          skew_seen[r] <= skew_seen[r] | starting[r];
          if ((skew_seen[r] | starting[r]) == 4'hF) begin
            skew_open[r] <= 1'b0;
          end
          if (skew_timer[r] != 5'h1F) begin
            skew_timer[r] <= skew_timer[r] + 5'd1;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Keep sticky status, UNDERRUN 3:0, ALIGN 7:4, COEF_ALIGN 8 and SKEW 9

  logic [9:0] status_set;

  assign status_set = {late != 4'd0, coef_align, align_q | late, underrun_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= 10'd0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  // ---------------------------------------------------------------------------
  // Invariants

  for (genvar k = 0; k < 4; k++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n) passed[k] <= list_count);
    assert property (@(posedge clk) disable iff (!rst_n) open_lines[k] != 4'hF);
  end

endmodule
