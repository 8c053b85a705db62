// APB bridge

module dmu_apb_bridge (
  // APB side, pclk. An access starts on apb_sel alone, so apb_enable and
  // the byte bits of the address go unused.
  input  logic        pclk,
  input  logic        presetn,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] apb_addr,
  input  logic        apb_enable,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        apb_sel,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  // Register side, clk
  input  logic        clk,
  input  logic        rst_n,
  output logic        access_strobe,
  output logic        access_write,
  output logic [9:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_hold,
  input  logic [31:0] access_rdata
);

  // After its reset the clk side serves only once the request has been low
  // for 16 clocks, longer than the pclk side takes to see the reset, so a
  // request raised on a stale view is never served. An access that finds
  // the core in reset waits 31 pclk cycles for it, then fails. After presetn
  // the synchronizers need 3 cycles before they show real samples.
  localparam logic [4:0] CORE_WAIT = 5'd31;
  localparam logic [4:0] PRESET_SETTLE = 5'd3;
  localparam logic [3:0] ARM_LAST = 4'd15;

  typedef enum logic [2:0] {
    IDLE,
    PENDING,
    WAIT_CORE,
    WAIT_ACK,
    RESPOND
  } state_t;

  // ---------------------------------------------------------------------------
  // pclk side

  state_t      state;
  logic [4:0]  timer;
  logic        request;
  logic        ack_seen;
  logic        core_ready_seen;
  logic        ready_q;
  logic        slverr_q;
  logic [31:0] rdata_q;
  logic [9:0]  held_addr;
  logic [31:0] held_wdata;
  logic        held_write;

  logic        acknowledge;
  logic        core_ready;
  logic [31:0] read_data;

  dmu_sync u_ack_sync (
    .clk(pclk),
    .rst_n(presetn),
    .d(acknowledge),
    .q(ack_seen)
  );

  // The clk side's reset also clears the synchronizer of its ready state at
  // once, so that the view from before a reset is gone within a pclk cycle.
  // One more flop, cleared by presetn alone, resamples it, because the clear
  // comes at any time and the view feeds several flops. The clear's release
  // needs no synchronizing, since the ready state is low until the clk side
  // has re-armed.
  logic core_view_rst_n;
  logic core_view;

  assign core_view_rst_n = presetn && rst_n;

  dmu_sync u_core_sync (
    .clk(pclk),
    .rst_n(core_view_rst_n),
    .d(core_ready),
    .q(core_view)
  );

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      core_ready_seen <= 1'b0;
    end else begin
      core_ready_seen <= core_view;
    end
  end

  // A new request waits until the last one is fully closed
  logic waiting;
  logic closed;
  logic free;
  logic raise;
  logic give_up;

  assign waiting = (state == IDLE && apb_sel) || state == PENDING;
  assign closed = !request && !ack_seen;
  assign free = closed && timer == 5'd0;
  assign raise = core_ready_seen && ((waiting && free) || (state == WAIT_CORE && closed));
  assign give_up = state == WAIT_CORE && !core_ready_seen && timer == 5'd0;

  // An address that the register map does not list ends with an error. The
  // clk side serves it like any other access, so it changes no register and
  // reads 0.
  logic held_listed;

  dmu_addr_map u_addr_map (
    .addr(held_addr),
    .listed(held_listed)
  );

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      state <= IDLE;
      timer <= PRESET_SETTLE;
      request <= 1'b0;
      ready_q <= 1'b0;
      slverr_q <= 1'b0;
      rdata_q <= 32'd0;
    end else begin
      if (timer != 5'd0) begin
        timer <= timer - 5'd1;
      end
      ready_q <= 1'b0;
      slverr_q <= 1'b0;
      case (state)
        IDLE, PENDING: begin
          if (raise) begin
            request <= 1'b1;
            state <= WAIT_ACK;
          end else if (waiting && free) begin
            timer <= CORE_WAIT;
            state <= WAIT_CORE;
          end else if (waiting) begin
            state <= PENDING;
          end
        end
        WAIT_CORE: begin
          if (raise) begin
            request <= 1'b1;
            timer <= 5'd0;
            state <= WAIT_ACK;
          end else if (give_up) begin
            ready_q <= 1'b1;
            slverr_q <= 1'b1;
            rdata_q <= 32'd0;
            state <= RESPOND;
          end
        end
        // The core view is tested first: once it has fallen, rst_n has
        // met the access, and an acknowledge still passing the
        // synchronizer does not make it complete
        WAIT_ACK: begin
          if (!core_ready_seen) begin
            request <= 1'b0;
            ready_q <= 1'b1;
            slverr_q <= 1'b1;
            rdata_q <= 32'd0;
            state <= RESPOND;
          end else if (ack_seen) begin
            request <= 1'b0;
            ready_q <= 1'b1;
            slverr_q <= !held_listed;
            rdata_q <= read_data;
            state <= RESPOND;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Held fields, without reset so that presetn leaves them alone
  always_ff @(posedge pclk) begin
    if (raise) begin
      held_addr <= apb_addr[11:2];
      held_wdata <= apb_wdata;
      held_write <= apb_write;
    end
  end

  assign apb_ready = ready_q;
  assign apb_slverr = slverr_q;
  assign apb_rdata = rdata_q;

  // ---------------------------------------------------------------------------
  // clk side

  logic       request_seen;
  logic [3:0] low_count;

  dmu_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_seen)
  );

  // Serve only after the request has been seen low since reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_count <= 4'd0;
      core_ready <= 1'b0;
    end else if (!core_ready) begin
      if (request_seen) begin
        low_count <= 4'd0;
      end else begin
        low_count <= low_count + 4'd1;
        core_ready <= low_count == ARM_LAST;
      end
    end
  end

  assign access_strobe = core_ready && request_seen && !acknowledge && !access_hold;
  assign access_write = held_write;
  assign access_addr = held_addr;
  assign access_wdata = held_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (access_strobe) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  // The read data has no reset, so that neither reset changes it while the
  // pclk side may take it: it changes only at the strobe, before the
  // acknowledge rises
  always_ff @(posedge clk) begin
    if (access_strobe) begin
      read_data <= held_write ? 32'd0 : access_rdata;
    end
  end

  // The held fields change only once the clk side has let the last request go
  assert property (@(posedge pclk) disable iff (!presetn) !raise || (!request && !ack_seen));

  // The held fields stay unchanged from the synchronized request until the
  // clock after the clk side has read them, which the crossing's bound of
  // two core periods relies on
  assert property (@(posedge clk) disable iff (!rst_n)
    request_seen && (!acknowledge || $past(access_strobe))
    |-> $stable({held_write, held_addr, held_wdata}));

  // One access at a time, and only once armed
  assert property (@(posedge clk) disable iff (!rst_n) !access_strobe || (core_ready && !acknowledge));

endmodule

// Register map decode

module dmu_addr_map (
  input  logic [9:0] addr,
  output logic       listed
);

  always_comb begin
    case (addr)
      10'h000, 10'h001, 10'h002, 10'h003, 10'h004,
      10'h008, 10'h009, 10'h00A, 10'h00C, 10'h00D, 10'h00E, 10'h00F,
      10'h010, 10'h011, 10'h014, 10'h015, 10'h016, 10'h017,
      10'h018, 10'h019, 10'h01C, 10'h01D: listed = 1'b1;
      default: listed = 1'b0;
    endcase
  end

endmodule
