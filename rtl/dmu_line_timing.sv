// Line timing

module dmu_line_timing (
  input  logic              clk,
  input  logic              rst_n,

  // Streams as they reach the centre
  input  logic [3:0]        stream_valid,
  input  logic [3:0]        stream_line_start,
  input  logic [3:0]        stream_frame_start,

  // Accepted beats and line choices, towards the slices
  output logic [3:0]        slice_valid,
  output logic [3:0]        slice_line_start,
  output logic [3:0]        slice_frame_start,
  output logic [3:0]        slice_commit,
  output logic [3:0]        slice_last_beat,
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
  // so idle clocks are counted from real samples only.
  logic [1:0] warm;
  logic [5:0] idle_count;
  logic       idle_met;
  logic [3:0] accepted;
  logic       gate_open;
  logic [3:0] beat;
  logic [3:0] line_start;
  logic [3:0] frame_start;

  assign gate_open = idle_met || idle_count == IDLE_CLOCKS;
  assign beat = stream_valid & (accepted | (gate_open ? stream_frame_start : 4'd0));
  assign line_start = beat & (stream_line_start | stream_frame_start);
  assign frame_start = beat & stream_frame_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      warm <= 2'd0;
      idle_count <= 6'd0;
      idle_met <= 1'b0;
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
      if (idle_count == IDLE_CLOCKS) begin
        idle_met <= 1'b1;
      end
      accepted <= accepted | frame_start;
    end
  end

  // ---------------------------------------------------------------------------
  // Count beats and lines of each stream

  logic [3:0][7:0]  beat_index;
  logic [3:0][11:0] line_count;
  logic [3:0][11:0] line_next;
  logic [3:0]       searching;
  logic [3:0]       last_beat;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      last_beat[k] = beat[k] && !line_start[k] && beat_index[k] == HALO_BEAT - 8'd1;
      if (frame_start[k]) begin
        line_next[k] = 12'd0;
      end else if (line_count[k] == 12'hFFF) begin
        line_next[k] = line_count[k];
      end else begin
        line_next[k] = line_count[k] + 12'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_index <= '0;
      line_count <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (line_start[k]) begin
          beat_index[k] <= 8'd0;
        end else if (beat[k] && beat_index[k] != 8'hFF) begin
          beat_index[k] <= beat_index[k] + 8'd1;
        end
        if (line_start[k]) begin
          line_count[k] <= line_next[k];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Walk the list from the oldest line each slice has not passed

  logic [3:0][2:0] passed;
  logic [3:0][2:0] passed_walk;
  logic [3:0]      found;
  logic [3:0][1:0] chosen;
  logic [3:0]      searching_next;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic        search;
      logic        walking;
      logic [1:0]  e;
      logic [11:0] number;
      search = frame_start[k] || searching[k];
      walking = line_start[k];
      e = list_head;
      number = 12'd0;
      passed_walk[k] = passed[k];
      found[k] = 1'b0;
      chosen[k] = 2'd0;
      for (int j = 0; j < 4; j++) begin
        e = list_head + 2'(j);
        if (walking && 3'(j) >= passed[k] && 3'(j) < list_count) begin
          if (line_abandoned[e]) begin
            passed_walk[k] = 3'(j + 1);
          end else if (search && !line_marked[e]) begin
            // Left from an earlier frame
            passed_walk[k] = 3'(j + 1);
          end else if (!search && line_marked[e]) begin
            // A later frame
            walking = 1'b0;
          end else begin
            number = search ? 12'd0 : line_number[e];
            search = 1'b0;
            if (number < line_next[k]) begin
              passed_walk[k] = 3'(j + 1);
            end else if (number == line_next[k]) begin
              passed_walk[k] = 3'(j + 1);
              found[k] = 1'b1;
              chosen[k] = e;
              walking = 1'b0;
            end else begin
              walking = 1'b0;
            end
          end
        end
      end
      searching_next[k] = line_start[k] ? search : searching[k];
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
      open_lines <= '0;
      hold <= '0;
    end else begin
      searching <= searching_next;
      for (int k = 0; k < 4; k++) begin
        passed[k] <= passed_walk[k] - {2'd0, free_line};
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current <= '0;
      slice_found <= 4'd0;
      slice_base <= '0;
      slice_avail <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (line_start[k]) begin
          current[k] <= chosen[k];
          slice_found[k] <= found[k];
          slice_base[k] <= line_base[chosen[k]];
        end
        if (line_start[k] ? found[k] : slice_found[k]) begin
          slice_avail[k] <= line_present[line_start[k] ? chosen[k] : current[k]];
        end else begin
          slice_avail[k] <= 9'd0;
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      slice_odd[k] = line_count[k][0];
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
      slice_last_beat <= 4'd0;
    end else begin
      slice_valid <= beat;
      slice_line_start <= line_start;
      slice_frame_start <= frame_start;
      slice_commit <= commit_now ? frame_start : 4'd0;
      slice_last_beat <= last_beat;
    end
  end

  // ---------------------------------------------------------------------------
  // Check the skew between the line starts of the four streams

  logic       skew_open;
  logic [3:0] skew_seen;
  logic [4:0] skew_timer;
  logic [3:0] late;
  logic       skew_restart;

  assign skew_restart = line_start != 4'd0 && (!skew_open || (line_start & skew_seen) != 4'd0);
  assign late = (skew_open && !skew_restart && skew_timer > SKEW_LIMIT) ? line_start : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skew_open <= 1'b0;
      skew_seen <= 4'd0;
      skew_timer <= 5'd0;
    end else if (skew_restart) begin
      skew_open <= line_start != 4'hF;
      skew_seen <= line_start;
      skew_timer <= 5'd1;
    end else if (skew_open) begin
      skew_seen <= skew_seen | line_start;
      if ((skew_seen | line_start) == 4'hF) begin
        skew_open <= 1'b0;
      end
      if (skew_timer != 5'h1F) begin
        skew_timer <= skew_timer + 5'd1;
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
