module dce_stripe_input
  import dce_pkg::*;
(
  input  logic                        clk,
  input  logic                        capture_clk,
  input  logic                        rst_n,
  input  logic                        stripe_accept,
  input  logic                        stripe_start,
  input  logic [ROW_BITS-1:0]         stripe_row,
  input  logic [SLICES*SLOT_BITS-1:0] stripe_pixels,
  output logic                        slot_valid,
  output logic                        slot_start,
  output logic [ROW_BITS-1:0]         slot_row,
  output logic [SLICES*SLOT_BITS-1:0] slot_pixels
);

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

  // The row loads on an accepted transfer and otherwise holds the last slot's.
  always_ff @(posedge clk) begin
    if (stripe_accept) begin
      row_q <= stripe_row;
    end
  end

  // The pixels load in every cycle in which the capture gate is open (stripe_ready),
  // accepted or not. The slices mask them with in_valid.
  always_ff @(posedge capture_clk) begin
    pixels_q <= stripe_pixels;
  end

  assign slot_valid = valid_q;
  assign slot_start = start_q;
  assign slot_row = row_q;
  assign slot_pixels = pixels_q;

endmodule
