module dce_counters
  import dce_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       clear,
  input  logic                       count_enable,
  input  logic [SLICES*COUNT_BITS-1:0] stat_dead,
  input  logic [SLICES*COUNT_BITS-1:0] stat_repaired,
  input  logic [SLICES-1:0]          stat_error,
  input  logic [SLICES*ROW_BITS-1:0] stat_row,
  output logic                       error_set,
  output logic [31:0]                dead_count,
  output logic [31:0]                repaired_count,
  output logic [31:0]                unrepaired_count,
  output logic [31:0]                error_count,
  output logic [31:0]                error_row
);

  localparam int PAIRS = SLICES / 2;
  localparam int QUADS = SLICES / 4;
  localparam int PAIR_BITS = COUNT_BITS + 1;
  localparam int QUAD_BITS = COUNT_BITS + 2;
  localparam int SUM_BITS = COUNT_BITS + 3;
  localparam int PART_BITS = 11;

  logic [SLICES-1:0][COUNT_BITS-1:0] dead_q;
  logic [SLICES-1:0][COUNT_BITS-1:0] repaired_q;
  logic [SLICES-1:0] error_q;
  logic [SLICES-1:0][ROW_BITS-1:0] row_q;

  logic [PAIRS-1:0][PAIR_BITS-1:0] dead_pair_q;
  logic [PAIRS-1:0][PAIR_BITS-1:0] repaired_pair_q;
  logic [PAIRS-1:0][1:0] error_pair_q;
  logic [PAIRS-1:0] error_pair_any_q;
  logic [PAIRS-1:0] error_pair_odd_q;
  logic [PAIRS-1:0][ROW_BITS-1:0] error_pair_row_q;
  logic [2:0] error_slice;
  logic [ROW_BITS-1:0] error_slice_row;
  logic error_any_q;
  logic [2:0] error_slice_q;
  logic [ROW_BITS-1:0] error_slice_row_q;

  logic [QUADS-1:0][QUAD_BITS-1:0] dead_quad_q;
  logic [QUADS-1:0][QUAD_BITS-1:0] repaired_quad_q;
  logic [QUADS-1:0][2:0] error_quad_q;

  logic [SUM_BITS-1:0] dead_sum_q;
  logic [SUM_BITS-1:0] repaired_sum_q;
  logic [SUM_BITS-1:0] error_sum_q;

  logic [PART_BITS:0] low_difference_q;
  logic [31-PART_BITS:0] dead_upper_q;
  logic [31-PART_BITS:0] repaired_upper_q;
  logic [PART_BITS-1:0] low_difference_last_q;
  logic [PART_BITS:0] middle_difference_q;
  logic [31-2*PART_BITS:0] dead_high_q;
  logic [31-2*PART_BITS:0] repaired_high_q;
  logic [31:0] unrepaired_q;

  logic error_row_valid_q;
  logic [2:0] error_row_slice_q;
  logic [ROW_BITS-1:0] error_row_row_q;

  // Station outputs cross the spine in this cycle, so they are registered
  // here before any arithmetic.
  always_ff @(posedge clk) begin
    dead_q <= stat_dead;
    repaired_q <= stat_repaired;
    error_q <= stat_error;
    row_q <= stat_row;
  end

  // pair sums
  always_ff @(posedge clk) begin
    for (int k = 0; k < PAIRS; k++) begin
      dead_pair_q[k] <= PAIR_BITS'(dead_q[2*k]) + PAIR_BITS'(dead_q[2*k+1]);
      repaired_pair_q[k] <= PAIR_BITS'(repaired_q[2*k]) + PAIR_BITS'(repaired_q[2*k+1]);
      error_pair_q[k] <= 2'(error_q[2*k]) + 2'(error_q[2*k+1]);
    end
  end

  // first error of each pair, lower slice first
  // The select is split by pair because the stations' registers sit up the
  // spine, so a single eight-way chain spent half the cycle on wires.
  always_ff @(posedge clk) begin
    for (int k = 0; k < PAIRS; k++) begin
      error_pair_any_q[k] <= error_q[2*k] | error_q[2*k+1];
      error_pair_odd_q[k] <= !error_q[2*k];
      error_pair_row_q[k] <= error_q[2*k] ? row_q[2*k] : row_q[2*k+1];
    end
  end

  // first pair with an error
  always_comb begin
    error_slice = '0;
    error_slice_row = '0;
    for (int k = PAIRS - 1; k >= 0; k--) begin
      if (error_pair_any_q[k]) begin
        error_slice = {2'(k), error_pair_odd_q[k]};
        error_slice_row = error_pair_row_q[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    error_any_q <= |error_pair_any_q;
    error_slice_q <= error_slice;
    error_slice_row_q <= error_slice_row;
  end

  // quad sums
  always_ff @(posedge clk) begin
    for (int k = 0; k < QUADS; k++) begin
      dead_quad_q[k] <= QUAD_BITS'(dead_pair_q[2*k]) + QUAD_BITS'(dead_pair_q[2*k+1]);
      repaired_quad_q[k] <= QUAD_BITS'(repaired_pair_q[2*k]) + QUAD_BITS'(repaired_pair_q[2*k+1]);
      error_quad_q[k] <= 3'(error_pair_q[2*k]) + 3'(error_pair_q[2*k+1]);
    end
  end

  // slot sums
  always_ff @(posedge clk) begin
    dead_sum_q <= SUM_BITS'(dead_quad_q[0]) + SUM_BITS'(dead_quad_q[1]);
    repaired_sum_q <= SUM_BITS'(repaired_quad_q[0]) + SUM_BITS'(repaired_quad_q[1]);
    error_sum_q <= SUM_BITS'(error_quad_q[0]) + SUM_BITS'(error_quad_q[1]);
  end

  // stripe counters
  dce_accumulator u_dead (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .enable(count_enable),
    .step(dead_sum_q),
    .value(dead_count)
  );

  dce_accumulator u_repaired (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .enable(count_enable),
    .step(repaired_sum_q),
    .value(repaired_count)
  );

  dce_accumulator u_errors (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .enable(count_enable),
    .step(error_sum_q),
    .value(error_count)
  );

  // The difference is taken in three parts on consecutive cycles, so
  // UNREPAIRED follows DEAD and REPAIRED three cycles later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_difference_q <= '0;
      dead_upper_q <= '0;
      repaired_upper_q <= '0;
      low_difference_last_q <= '0;
      middle_difference_q <= '0;
      dead_high_q <= '0;
      repaired_high_q <= '0;
      unrepaired_q <= '0;
    end else begin
      low_difference_q <= {1'b0, dead_count[PART_BITS-1:0]} - {1'b0, repaired_count[PART_BITS-1:0]};
      dead_upper_q <= dead_count[31:PART_BITS];
      repaired_upper_q <= repaired_count[31:PART_BITS];
      low_difference_last_q <= low_difference_q[PART_BITS-1:0];
      middle_difference_q <= {1'b0, dead_upper_q[PART_BITS-1:0]} - {1'b0, repaired_upper_q[PART_BITS-1:0]} - (PART_BITS+1)'(low_difference_q[PART_BITS]);
      dead_high_q <= dead_upper_q[31-PART_BITS:PART_BITS];
      repaired_high_q <= repaired_upper_q[31-PART_BITS:PART_BITS];
      unrepaired_q <= {dead_high_q - repaired_high_q - (32-2*PART_BITS)'(middle_difference_q[PART_BITS]), middle_difference_q[PART_BITS-1:0], low_difference_last_q};
    end
  end

  // first error row since START
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      error_row_valid_q <= 1'b0;
      error_row_slice_q <= '0;
      error_row_row_q <= '0;
    end else if (count_enable && error_any_q && !error_row_valid_q) begin
      error_row_valid_q <= 1'b1;
      error_row_slice_q <= error_slice_q;
      error_row_row_q <= error_slice_row_q;
    end
  end

  assign error_set = count_enable & error_any_q;
  assign unrepaired_count = unrepaired_q;
  assign error_row = {error_row_valid_q, 20'b0, error_row_slice_q, error_row_row_q};

endmodule
