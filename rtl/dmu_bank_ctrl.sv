// Bank controller

module dmu_bank_ctrl (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         coef_valid,
  input  logic [9:0]   coef_addr,
  input  logic [63:0]  coef_data,
  input  logic [8:0]   ctl_avail,

  input  logic         avail_freeze,
  input  logic         issue_valid,
  input  logic         issue_zero,
  input  logic [7:0]   issue_group,
  input  logic         issue_found,
  input  logic [9:0]   issue_base,
  input  logic [1:0]   issue_lines_ended,
  input  logic         issue_align,

  output logic [3:0]   bank_read_enable,
  output logic [3:0]   bank_write_enable,
  output logic [31:0]  bank_row,
  output logic [255:0] bank_write_data,

  output logic         stat_line_done,
  output logic         stat_underrun,
  output logic         stat_align
);

  // Register the inputs at the pins
  logic        coef_valid_q;
  logic [9:0]  coef_addr_q;
  logic [63:0] coef_data_q;
  logic [8:0]  avail_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_valid_q <= 1'b0;
      coef_addr_q <= 10'd0;
      avail_q <= 9'd0;
    end else begin
      coef_valid_q <= coef_valid;
      coef_addr_q <= coef_addr;
      avail_q <= ctl_avail;
    end
  end

  always_ff @(posedge clk) begin
    coef_data_q <= coef_data;
  end

  // Keep the count of the line that still issues its last groups
  // once the next line start has switched ctl_avail to that line.
  logic [8:0] line_avail_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_avail_q <= 9'd0;
    end else if (!avail_freeze) begin
      line_avail_q <= avail_q;
    end
  end

  // Check that the words are present
  logic       real_group;
  logic [8:0] word_index;
  logic       present_low;
  logic       present_high;

  assign real_group = issue_valid && !issue_zero;
  assign word_index = {issue_group, 1'b0};
  assign present_low = issue_found && (word_index < line_avail_q);
  assign present_high = issue_found && ((word_index + 9'd1) < line_avail_q);

  // Find the ring address and the banks
  logic [9:0] ring_addr;
  logic [7:0] read_row;
  logic [3:0] read_bank;

  assign ring_addr = issue_base + {1'b0, word_index};
  assign read_row = ring_addr[9:2];

  always_comb begin
    read_bank = 4'b0000;
    if (real_group) begin
      read_bank[{ring_addr[1], 1'b0}] = present_low;
      read_bank[{ring_addr[1], 1'b1}] = present_high;
    end
  end

  // Clock the bank rows while a group is read or a write waits
  logic [3:0] queued;
  logic       row_clk;

  dmu_clock_gate u_row_gate (
    .clk(clk),
    .enable(real_group || queued != 4'd0),
    .scan_en(scan_en),
    .clk_gated(row_clk)
  );

  // Queue the writes of each bank
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic        push;
    logic [1:0]  count_q;
    logic [1:0]  waiting;
    logic        write_next;
    logic        to_first;
    logic        to_second;
    logic [7:0]  first_row_q;
    logic [63:0] first_data_q;
    logic [7:0]  second_row_q;
    logic [63:0] second_data_q;
    logic        read_en_q;
    logic        write_en_q;
    logic [7:0]  row_q;

    // The head entry drives the write data, so it leaves the queue at the
    // end of the clock in which the bank writes it.
    assign push = coef_valid_q && coef_addr_q[1:0] == 2'(b);
    assign waiting = count_q - {1'b0, write_en_q};
    assign write_next = !read_bank[b] && waiting != 2'd0;
    assign to_first = push && waiting == 2'd0;
    assign to_second = push && waiting == 2'd1;

    // Count entries
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count_q <= 2'd0;
      end else if (push && waiting != 2'd2) begin
        count_q <= waiting + 2'd1;
      end else begin
        count_q <= waiting;
      end
    end

    // Shift entries towards the head, each entry behind its own gate
    logic first_clk;
    logic second_clk;

    dmu_clock_gate u_first_gate (
      .clk(clk),
      .enable(write_en_q || (push && count_q == 2'd0)),
      .scan_en(scan_en),
      .clk_gated(first_clk)
    );

    dmu_clock_gate u_second_gate (
      .clk(clk),
      .enable(to_second),
      .scan_en(scan_en),
      .clk_gated(second_clk)
    );

    always_ff @(posedge first_clk) begin
      if (to_first) begin
        first_row_q <= coef_addr_q[9:2];
        first_data_q <= coef_data_q;
      end else begin
        first_row_q <= second_row_q;
        first_data_q <= second_data_q;
      end
    end

    always_ff @(posedge second_clk) begin
      second_row_q <= coef_addr_q[9:2];
      second_data_q <= coef_data_q;
    end

    // Give the bank to the read, else to the oldest write
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_en_q <= 1'b0;
        write_en_q <= 1'b0;
      end else begin
        read_en_q <= read_bank[b];
        write_en_q <= write_next;
      end
    end

    always_ff @(posedge row_clk) begin
      if (read_bank[b]) begin
        row_q <= read_row;
      end else if (write_next) begin
        row_q <= write_en_q ? second_row_q : first_row_q;
      end
    end

    assign queued[b] = count_q != 2'd0;
    assign bank_read_enable[b] = read_en_q;
    assign bank_write_enable[b] = write_en_q;
    assign bank_row[8*b +: 8] = row_q;
    assign bank_write_data[64*b +: 64] = first_data_q;

    // Check that the queue never overflows
    assert property (@(posedge clk) disable iff (!rst_n) !push || waiting != 2'd2);

    // Check that no read meets a waiting write
    assert property (@(posedge clk) disable iff (!rst_n)
      !read_bank[b] || (!(waiting != 2'd0 && !write_en_q && first_row_q == read_row)
                        && !(count_q == 2'd2 && second_row_q == read_row)
                        && !(coef_valid_q && coef_addr_q == {read_row, 2'(b)})));
  end

  // Send the status pulses, one line end a clock
  logic [2:0] lines_owed_q;
  logic [2:0] lines_total;

  assign lines_total = lines_owed_q + {1'b0, issue_lines_ended};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lines_owed_q <= 3'd0;
      stat_line_done <= 1'b0;
      stat_underrun <= 1'b0;
      stat_align <= 1'b0;
    end else begin
      lines_owed_q <= (lines_total != 3'd0) ? lines_total - 3'd1 : 3'd0;
      stat_line_done <= lines_total != 3'd0;
      stat_underrun <= real_group && !(present_low && present_high);
      stat_align <= issue_align;
    end
  end

  // Check that a group's words share a bank pair
  assert property (@(posedge clk) disable iff (!rst_n) !(real_group && issue_found) || !ring_addr[0]);

  // Check that the line ends owed never wrap
  assert property (@(posedge clk) disable iff (!rst_n) {1'b0, lines_owed_q} + {2'b00, issue_lines_ended} <= 4'd7);

endmodule
