// Pixel input and group issue

module dmu_pixel_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         pix_valid,
  input  logic [59:0]  pix_data,
  input  logic         pix_line_start,
  input  logic         pix_frame_start,
  input  logic         pix_commit,
  input  logic         halo_left_valid,
  input  logic [29:0]  halo_left_data,
  input  logic         halo_right_valid,
  input  logic [29:0]  halo_right_data,
  input  logic         ctl_line_found,
  input  logic [9:0]   ctl_line_base,
  input  logic         ctl_line_odd,

  output logic         avail_freeze,
  output logic         commit,

  output logic         issue_valid,
  output logic         issue_zero,
  output logic [7:0]   issue_group,
  output logic         issue_found,
  output logic [9:0]   issue_base,
  output logic         issue_odd,
  output logic [119:0] issue_window,
  output logic [1:0]   issue_lines_ended,
  output logic         issue_align
);

  localparam logic [7:0] LAST_GROUP = 8'd134;
  localparam logic [7:0] LINE_BEATS = 8'd135;

  // Right halo window, in clocks either side of a line start
  localparam logic [5:0] HALO_WINDOW = 6'd32;
  localparam logic [5:0] HALO_EXPIRED = HALO_WINDOW + 6'd1;

  // Register the inputs at the pins
  logic        beat_q;
  logic        line_start_q;
  logic        frame_start_q;
  logic        commit_q;
  logic        halo_left_q;
  logic        halo_right_q;
  logic        found_q;
  logic [59:0] pixels_q;
  logic [29:0] halo_left_data_q;
  logic [29:0] halo_right_data_q;
  logic [9:0]  base_q;
  logic        odd_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_q <= 1'b0;
      line_start_q <= 1'b0;
      frame_start_q <= 1'b0;
      commit_q <= 1'b0;
      halo_left_q <= 1'b0;
      halo_right_q <= 1'b0;
      found_q <= 1'b0;
    end else begin
      beat_q <= pix_valid;
      line_start_q <= pix_line_start;
      frame_start_q <= pix_frame_start;
      commit_q <= pix_commit;
      halo_left_q <= halo_left_valid;
      halo_right_q <= halo_right_valid;
      found_q <= ctl_line_found;
    end
  end

  always_ff @(posedge clk) begin
    pixels_q <= pix_data;
    halo_left_data_q <= halo_left_data;
    halo_right_data_q <= halo_right_data;
    base_q <= ctl_line_base;
    odd_q <= ctl_line_odd;
  end

  // Decode the beat
  logic start;

  assign start = beat_q && (line_start_q || frame_start_q);
  assign commit = beat_q && frame_start_q && commit_q;

  // Line state. The owning line issues groups up to its group 0, and the
  // receiving line takes the beats. They differ only in the clock in which
  // a line that follows back to back waits for group 0 of the line before
  // it (pending).
  logic       open_q;
  logic [7:0] next_group_q;
  logic       receiving_q;
  logic [7:0] beats_q;
  logic       pending_q;
  logic       dropping_q;
  logic       zero_active_q;
  logic [7:0] zero_group_q;
  logic [7:0] zero_lines_q;
  logic       line_found_q;
  logic [9:0] line_base_q;
  logic       line_odd_q;
  logic       pending_found_q;
  logic [9:0] pending_base_q;
  logic       pending_odd_q;

  // Halo state
  logic        left_held_q;
  logic [29:0] left_q;
  logic        right_held_q;
  logic [29:0] right_q;
  logic [5:0]  right_early_age_q;
  logic [29:0] right_early_q;
  logic [5:0]  line_age_q;
  logic [7:0]  line_beat_q;
  logic        last_beat_q;

  // Tap window and the pixels held for group 0
  logic [29:0] window0_q;
  logic [29:0] window1_q;
  logic [29:0] window2_q;
  logic [29:0] held0_q;
  logic [29:0] held1_q;
  logic [29:0] held2_q;

  // Choose the group of this clock
  logic        beat_in_line;
  logic        beat_issue;
  logic        right_take;
  logic [29:0] right_pixel;
  logic        left_ready;
  logic [29:0] left_pixel;
  logic        group134_issue;
  logic        group0_issue;
  logic        real_issue;
  logic [7:0]  real_group;

  assign beat_in_line = beat_q && !start && receiving_q && beats_q < LINE_BEATS;
  assign beat_issue = beat_in_line && open_q && !pending_q && beats_q >= 8'd2;

  // Give a right halo to the latest line start if it comes within the window,
  // or in the clock after the line's last beat, when slice 3 receives its own
  // pixel 269. Only the first one counts.
  assign right_take = halo_right_q && !right_held_q && (line_age_q <= HALO_WINDOW || last_beat_q);
  assign right_pixel = right_held_q ? right_q : halo_right_data_q;
  assign group134_issue = open_q && !pending_q && next_group_q == LAST_GROUP && beats_q == LINE_BEATS &&
                          (right_held_q || right_take);

  assign left_ready = left_held_q || halo_left_q;
  assign left_pixel = left_held_q ? left_q : halo_left_data_q;
  assign group0_issue = open_q && next_group_q == 8'd0 && left_ready;

  assign real_issue = beat_issue || group134_issue || group0_issue;
  assign real_group = group0_issue ? 8'd0 : group134_issue ? LAST_GROUP : beats_q - 8'd1;

  // Start, cut and drop lines. A line start that meets group 134 of the
  // open line, or comes after it, waits one clock for group 0 before it
  // cuts that line, so that lines can follow back to back without a gap.
  logic       accept;
  logic       tentative;
  logic       cut;
  logic       drop;
  logic       resolve;
  logic [1:0] lines_ended;
  logic       excess;
  logic [7:0] cut_group;
  logic [7:0] cut_lines;

  always_comb begin
    accept = 1'b0;
    tentative = 1'b0;
    cut = 1'b0;
    drop = 1'b0;
    resolve = 1'b0;
    lines_ended = group0_issue ? 2'd1 : 2'd0;
    cut_group = next_group_q;
    cut_lines = 8'd1;
    if (start) begin
      if (zero_active_q) begin
        drop = 1'b1;
        lines_ended = 2'd1;
      end else if (pending_q) begin
        // A third line start cuts the pending line as well
        cut = 1'b1;
        lines_ended = 2'd3;
        if (group0_issue) begin
          cut_group = 8'd1;
        end else begin
          cut_group = 8'd0;
          cut_lines = 8'd2;
        end
      end else if (open_q && !group0_issue) begin
        if (group134_issue || next_group_q == 8'd0) begin
          tentative = 1'b1;
        end else begin
          cut = 1'b1;
          lines_ended = 2'd2;
        end
      end else begin
        accept = 1'b1;
      end
    end else if (pending_q) begin
      if (group0_issue) begin
        resolve = 1'b1;
      end else begin
        cut = 1'b1;
        cut_group = 8'd0;
        lines_ended = 2'd2;
      end
    end
  end

  assign excess = beat_q && !start && !dropping_q && !beat_in_line;
  assign avail_freeze = start || pending_q;

  // Count the zero codes owed
  logic       zero_issue;
  logic [7:0] owed_lines;

  assign zero_issue = zero_active_q;
  assign owed_lines = (zero_lines_q == 8'd255) ? zero_lines_q : zero_lines_q + {7'd0, drop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zero_active_q <= 1'b0;
      zero_group_q <= 8'd0;
      zero_lines_q <= 8'd0;
    end else if (cut) begin
      zero_active_q <= 1'b1;
      zero_group_q <= cut_group;
      zero_lines_q <= cut_lines;
    end else if (zero_active_q) begin
      if (zero_group_q == 8'd0) begin
        if (owed_lines != 8'd0) begin
          zero_group_q <= 8'd1;
          zero_lines_q <= owed_lines - 8'd1;
        end else begin
          zero_active_q <= 1'b0;
        end
      end else begin
        zero_group_q <= (zero_group_q == LAST_GROUP) ? 8'd0 : zero_group_q + 8'd1;
        zero_lines_q <= owed_lines;
      end
    end
  end

  // Update the owning and receiving line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q <= 1'b0;
      next_group_q <= 8'd0;
      receiving_q <= 1'b0;
      beats_q <= 8'd0;
      pending_q <= 1'b0;
      dropping_q <= 1'b0;
      line_found_q <= 1'b0;
      pending_found_q <= 1'b0;
    end else begin
      if (real_issue) begin
        next_group_q <= (real_group == LAST_GROUP) ? 8'd0 : real_group + 8'd1;
      end
      if (group0_issue) begin
        open_q <= 1'b0;
      end
      if (beat_in_line) begin
        beats_q <= beats_q + 8'd1;
      end
      pending_q <= tentative;
      if (accept) begin
        open_q <= 1'b1;
        next_group_q <= 8'd1;
        receiving_q <= 1'b1;
        beats_q <= 8'd1;
        dropping_q <= 1'b0;
        line_found_q <= found_q;
      end
      if (tentative) begin
        beats_q <= 8'd1;
        pending_found_q <= found_q;
      end
      if (resolve) begin
        open_q <= 1'b1;
        next_group_q <= 8'd1;
        line_found_q <= pending_found_q;
      end
      if (cut || drop) begin
        open_q <= 1'b0;
        receiving_q <= 1'b0;
        dropping_q <= 1'b1;
      end
    end
  end

  // Clock the line parameters only at a line start or while one waits
  logic line_clk;

  dmu_clock_gate u_line_gate (
    .clk(clk),
    .enable(start || pending_q),
    .scan_en(scan_en),
    .clk_gated(line_clk)
  );

  always_ff @(posedge line_clk) begin
    if (accept) begin
      line_base_q <= base_q;
      line_odd_q <= odd_q;
    end
    if (tentative) begin
      pending_base_q <= base_q;
      pending_odd_q <= odd_q;
    end
    if (resolve) begin
      line_base_q <= pending_base_q;
      line_odd_q <= pending_odd_q;
    end
  end

  // Shift the window of the receiving line, clocked on beats alone
  logic shift;
  logic window_clk;

  assign shift = beat_in_line || accept || tentative;

  dmu_clock_gate u_window_gate (
    .clk(clk),
    .enable(beat_q),
    .scan_en(scan_en),
    .clk_gated(window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (shift) begin
      window0_q <= window2_q;
      window1_q <= pixels_q[29:0];
      window2_q <= pixels_q[59:30];
    end
  end

  // Keep pixels 0 to 2 for group 0
  logic held_clk;

  dmu_clock_gate u_held_gate (
    .clk(clk),
    .enable(beat_in_line && beats_q == 8'd1),
    .scan_en(scan_en),
    .clk_gated(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held0_q <= window1_q;
    held1_q <= window2_q;
    held2_q <= pixels_q[29:0];
  end

  // Hold the left halo for the open line. One that comes in the clock of a
  // line start belongs to the line before, so it is not held for the new
  // line. Slice 0 receives its own pixel 0 a clock after its start.
  logic left_used;
  logic left_kept;
  logic left_open;

  assign left_used = group0_issue && !left_held_q;
  assign left_kept = left_held_q && !group0_issue && !cut;
  assign left_open = (open_q && !group0_issue && !cut && !drop) || resolve;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_held_q <= 1'b0;
    end else begin
      left_held_q <= left_kept || (halo_left_q && !left_used && left_open);
    end
  end

  // Clock the halo pixels only when a halo arrives or a line starts
  logic halo_clk;

  dmu_clock_gate u_halo_gate (
    .clk(clk),
    .enable(start || halo_left_q || halo_right_q),
    .scan_en(scan_en),
    .clk_gated(halo_clk)
  );

  always_ff @(posedge halo_clk) begin
    if (halo_left_q && !left_used && !left_kept) begin
      left_q <= halo_left_data_q;
    end
  end

  // Keep a right halo that no line took as the early one. The next line
  // start takes it if it is at most HALO_WINDOW clocks old and drops it
  // otherwise, so no pairing outlives the window.
  logic right_early_fresh;
  logic right_spare;

  assign right_early_fresh = right_early_age_q <= HALO_WINDOW;
  assign right_spare = halo_right_q && !right_take;

  // Beats of the latest line start, counted for every line that starts,
  // whether the slice takes it or drops it, as the top counts them for the
  // halo that it sends in the clock after the 135th beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_beat_q <= LINE_BEATS;
    end else if (start) begin
      line_beat_q <= 8'd1;
    end else if (beat_q && line_beat_q != LINE_BEATS) begin
      line_beat_q <= line_beat_q + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      right_held_q <= 1'b0;
      right_early_age_q <= HALO_EXPIRED;
      line_age_q <= HALO_EXPIRED;
      last_beat_q <= 1'b0;
    end else begin
      last_beat_q <= beat_q && !start && line_beat_q == LINE_BEATS - 8'd1;
      if (start) begin
        right_held_q <= right_early_fresh || right_spare;
        right_early_age_q <= (right_early_fresh && right_spare) ? 6'd1 : HALO_EXPIRED;
        line_age_q <= 6'd1;
      end else begin
        right_held_q <= right_held_q || right_take;
        right_early_age_q <= right_spare ? 6'd1 : right_early_fresh ? right_early_age_q + 6'd1 : HALO_EXPIRED;
        line_age_q <= (line_age_q == HALO_EXPIRED) ? HALO_EXPIRED : line_age_q + 6'd1;
      end
    end
  end

  always_ff @(posedge halo_clk) begin
    if (start) begin
      right_q <= right_early_fresh ? right_early_q : halo_right_data_q;
    end else if (right_take) begin
      right_q <= halo_right_data_q;
    end
    if (right_spare) begin
      right_early_q <= halo_right_data_q;
    end
  end

  // Load the issue register
  logic [29:0] tap0;
  logic [29:0] tap1;
  logic [29:0] tap2;
  logic [29:0] tap3;

  assign tap0 = group0_issue ? left_pixel : window0_q;
  assign tap1 = group0_issue ? held0_q : window1_q;
  assign tap2 = group0_issue ? held1_q : window2_q;
  assign tap3 = group0_issue ? held2_q : group134_issue ? right_pixel : pixels_q[29:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_zero <= 1'b0;
      issue_found <= 1'b0;
      issue_lines_ended <= 2'd0;
      issue_align <= 1'b0;
    end else begin
      issue_valid <= real_issue || zero_issue;
      issue_zero <= zero_issue;
      issue_found <= line_found_q;
      issue_lines_ended <= lines_ended;
      issue_align <= cut || drop || excess;
    end
  end

  // Clock the group data while a line is open, which every real group
  // comes from, or zero codes are owed
  logic issue_clk;

  dmu_clock_gate u_issue_gate (
    .clk(clk),
    .enable(open_q || zero_active_q),
    .scan_en(scan_en),
    .clk_gated(issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    if (real_issue || zero_issue) begin
      issue_group <= real_issue ? real_group : zero_group_q;
    end
    if (real_issue) begin
      issue_base <= line_base_q;
      issue_odd <= line_odd_q;
      issue_window <= {tap3, tap2, tap1, tap0};
    end
  end

  // Check that real groups and zero codes never meet
  assert property (@(posedge clk) disable iff (!rst_n) !(real_issue && zero_issue));
  assert property (@(posedge clk) disable iff (!rst_n) !(open_q && zero_active_q));

endmodule
