module dce_gate_control
  import dce_pkg::*;
(
  input  logic              clk,
  input  logic              reset_active,
  input  logic              stripe_active,
  input  logic [SLICES-1:0] loader_active,
  output logic [SLICES-1:0] slice_enable,
  output logic              input_enable
);

  logic [SLICES-1:0] slice_enable_q;
  logic input_enable_q;

  always_ff @(posedge clk) begin
    slice_enable_q <= loader_active | {SLICES{stripe_active | reset_active}};
    input_enable_q <= stripe_active | reset_active;
  end

  assign slice_enable = slice_enable_q;
  assign input_enable = input_enable_q;

endmodule
