module dce_stripe_input
  import dce_pkg::*;
#(
  // slot bits behind each capture gate
  parameter int GROUP_BITS = 128
) (
  input  logic                                   clk,
  input  logic [SLICES*SLOT_BITS/GROUP_BITS-1:0] capture_clk,
  input  logic                                   rst_n,
  input  logic                                   stripe_accept,
  input  logic                                   stripe_start,
  input  logic [ROW_BITS-1:0]                    stripe_row,
  input  logic [SLICES*SLOT_BITS-1:0]            stripe_pixels,
  output logic                                   slot_valid,
  output logic                                   slot_start,
  output logic [ROW_BITS-1:0]                    slot_row,
  output logic [SLICES*SLOT_BITS-1:0]            slot_pixels
);

  localparam int GATES = SLICES * SLOT_BITS / GROUP_BITS;

  logic valid_q;
  logic start_q;
  logic [ROW_BITS-1:0] row_q;
  logic [SLICES*SLOT_BITS-1:0] pixels_q;

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      start_q <= 1'b0;
    end else begin
      valid_q <= stripe_accept;
      start_q <= stripe_start;
    end
  end

  // Slot data is clocked only on an accepted transfer and otherwise holds the
  // last slot. The slices ignore row and pixels while in_valid is 0. Each
  // capture gate clocks its own GROUP_BITS of the slot, the first one
  // the row as well.
  always_ff @(posedge capture_clk[0]) begin
    row_q <= stripe_row;
  end

  for (genvar g = 0; g < GATES; g++) begin : g_group
    always_ff @(posedge capture_clk[g]) begin
      pixels_q[g*GROUP_BITS +: GROUP_BITS] <=
        stripe_pixels[g*GROUP_BITS +: GROUP_BITS];
    end
  end

  assign slot_valid = valid_q;
  assign slot_start = start_q;
  assign slot_row = row_q;
  assign slot_pixels = pixels_q;

endmodule
