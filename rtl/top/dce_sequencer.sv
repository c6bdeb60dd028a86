module dce_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ready_rst_n,
  input  logic        start_request,
  input  logic [23:0] slots,
  input  logic        repair_request,
  input  logic        fm_busy,
  input  logic        stripe_valid,
  output logic        stripe_ready,
  output logic        stripe_start,
  output logic        stripe_active,
  output logic        count_enable,
  output logic        counter_clear,
  output logic        done_set,
  output logic        busy,
  output logic [23:0] slot_count,
  output logic        repair_enable
);

  localparam int OPEN_CYCLES = 2;
  // drain: station and slice (8), inward station (1), counter pipeline (10)
  localparam int DRAIN_CYCLES = 19;

  typedef enum logic [1:0] {
    IDLE,
    OPEN,
    RUN,
    DRAIN
  } state_t;

  state_t state_q;
  logic [4:0] timer_q;
  logic start_pending_q;
  logic ready_q;
  logic first_q;
  logic accept_q;
  logic [11:0] remaining_low_q;
  logic remaining_borrow_q;
  logic [11:0] remaining_high_q;
  logic [11:0] count_low_q;
  logic count_carry_q;
  logic [11:0] count_high_q;
  logic [11:0] count_low_last_q;
  logic repair_q;
  logic launch;
  logic accept;
  logic [23:0] remaining;
  logic final_slot;
  logic last;

  assign launch = (state_q == IDLE) & start_pending_q & ~fm_busy;
  assign accept = stripe_valid & ready_q;
  assign last = accept & final_slot;

  // stripe control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      timer_q <= '0;
      start_pending_q <= 1'b0;
      ready_q <= 1'b0;
      first_q <= 1'b0;
    end else begin
      first_q <= 1'b0;
      if (start_request) begin
        start_pending_q <= 1'b1;
      end
      case (state_q)
        IDLE: begin
          if (launch) begin
            state_q <= OPEN;
            timer_q <= 5'(OPEN_CYCLES - 1);
            start_pending_q <= 1'b0;
          end
        end
        OPEN: begin
          if (timer_q == 5'd0) begin
            state_q <= RUN;
            ready_q <= 1'b1;
            first_q <= 1'b1;
          end else begin
            timer_q <= timer_q - 5'd1;
          end
        end
        RUN: begin
          if (last) begin
            state_q <= DRAIN;
            timer_q <= 5'(DRAIN_CYCLES - 1);
            ready_q <= 1'b0;
          end
        end
        default: begin
          if (timer_q == 5'd0) begin
            state_q <= IDLE;
          end else begin
            timer_q <= timer_q - 5'd1;
          end
        end
      endcase
      // stripe_ready falls at the edge at which the control reset asserts, one edge
      // ahead of the rest of the sequencer, so that the stripe port accepts no slot at
      // the edge at which the input stage behind it is reset.
      if (!ready_rst_n) begin
        ready_q <= 1'b0;
      end
    end
  end

  // Accepted slots are counted a cycle late, in halves whose upper half takes
  // the carry or borrow another cycle later, so stripe_valid meets only a few
  // gates on its way to the stripe control.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_q <= 1'b0;
      remaining_low_q <= '0;
      remaining_borrow_q <= 1'b0;
      remaining_high_q <= '0;
      count_low_q <= '0;
      count_carry_q <= 1'b0;
      count_high_q <= '0;
      count_low_last_q <= '0;
    end else begin
      accept_q <= accept;
      if (start_request) begin
        remaining_low_q <= slots[11:0];
        remaining_borrow_q <= 1'b0;
        remaining_high_q <= slots[23:12];
      end else begin
        {remaining_borrow_q, remaining_low_q} <= {1'b0, remaining_low_q} - 13'(accept_q);
        remaining_high_q <= remaining_high_q - 12'(remaining_borrow_q);
      end
      if (launch) begin
        count_low_q <= '0;
        count_carry_q <= 1'b0;
        count_high_q <= '0;
        count_low_last_q <= '0;
      end else begin
        {count_carry_q, count_low_q} <= {1'b0, count_low_q} + 13'(accept_q);
        count_high_q <= count_high_q + 12'(count_carry_q);
        count_low_last_q <= count_low_q;
      end
    end
  end

  // While a borrow is pending the lower half holds 4095, so the compares with
  // 1 and 2 never see a stale upper half.
  assign remaining = {remaining_high_q, remaining_low_q};
  assign final_slot = accept_q ? (remaining == 24'd2) : (remaining == 24'd1);

  // repair setting, taken when START arrives
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      repair_q <= 1'b1;
    end else if (start_request) begin
      repair_q <= repair_request;
    end
  end

  assign stripe_ready = ready_q;
  assign stripe_start = first_q;
  assign stripe_active = state_q != IDLE;
  assign count_enable = (state_q == RUN) | (state_q == DRAIN);
  assign counter_clear = launch;
  assign done_set = (state_q == DRAIN) & (timer_q == 5'd0);
  assign busy = start_pending_q | (state_q != IDLE);
  assign slot_count = {count_high_q, count_low_last_q};
  assign repair_enable = repair_q;

endmodule
