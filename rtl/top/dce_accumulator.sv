module dce_accumulator
  import dce_pkg::*;
#(
  localparam int WIDTH = 32,
  localparam int STEP_BITS = COUNT_BITS + 3,
  localparam int LOW_BITS = STEP_BITS,
  localparam int MIDDLE_BITS = 11,
  localparam int HIGH_BITS = WIDTH - LOW_BITS - MIDDLE_BITS
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clear,
  input  logic                 enable,
  input  logic [STEP_BITS-1:0] step,
  output logic [WIDTH-1:0]     value
);

  logic [LOW_BITS-1:0] low_q;
  logic low_carry_q;
  logic [MIDDLE_BITS-1:0] middle_q;
  logic middle_carry_q;
  logic [HIGH_BITS-1:0] high_q;
  logic [LOW_BITS-1:0] low_last_q;
  logic [LOW_BITS-1:0] low_aligned_q;
  logic [MIDDLE_BITS-1:0] middle_aligned_q;
  logic [LOW_BITS:0] low_sum;
  logic [MIDDLE_BITS:0] middle_sum;

  assign low_sum = {1'b0, low_q} + {1'b0, step};
  assign middle_sum = {1'b0, middle_q} + (MIDDLE_BITS+1)'(low_carry_q);

  // Each part takes the carry of the part below one cycle later. The value
  // pairs every part with the lower parts of the matching earlier cycles, so
  // it is always a total of whole steps and lags the step by three cycles.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      low_q <= '0;
      low_carry_q <= 1'b0;
      middle_q <= '0;
      middle_carry_q <= 1'b0;
      high_q <= '0;
      low_last_q <= '0;
      low_aligned_q <= '0;
      middle_aligned_q <= '0;
    end else begin
      if (enable) begin
        low_q <= low_sum[LOW_BITS-1:0];
        low_carry_q <= low_sum[LOW_BITS];
      end else begin
        low_carry_q <= 1'b0;
      end
      middle_q <= middle_sum[MIDDLE_BITS-1:0];
      middle_carry_q <= middle_sum[MIDDLE_BITS];
      high_q <= high_q + HIGH_BITS'(middle_carry_q);
      low_last_q <= low_q;
      low_aligned_q <= low_last_q;
      middle_aligned_q <= middle_q;
    end
  end

  assign value = {high_q, middle_aligned_q, low_aligned_q};

endmodule
