module dce_output_merge
  import dce_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          reset_n,
  input  logic                                          grant_valid,
  input  logic                                          grant_error,
  input  logic [ROW_BITS-1:0]                           grant_row,
  input  logic [COUNT_BITS-1:0]                         grant_dead_count,
  input  logic [SLOT_BITS-1:0]                          grant_own,
  input  logic [COUNT_GROUPS-1:0][GROUP_COUNT_BITS-1:0] grant_repaired_groups,
  input  logic [SLOT_BITS-1:0]                          moved_pixels,
  output logic                                          out_valid,
  output logic [ROW_BITS-1:0]                           out_row,
  output logic [SLOT_BITS-1:0]                          out_pixels,
  output logic [COUNT_BITS-1:0]                         stat_dead,
  output logic [COUNT_BITS-1:0]                         stat_repaired,
  output logic                                          stat_error,
  output logic [ROW_BITS-1:0]                           stat_row
);

  logic [COUNT_BITS-1:0] repaired;
  logic                  keep;

  dce_count_sum u_repaired_count (
    .groups (grant_repaired_groups),
    .count  (repaired)
  );

  // a reset clears the whole slot so that row and pixels are 0 with out_valid
  assign keep = grant_valid & reset_n;

  always_ff @(posedge clk) begin
    out_valid <= keep;
  end

  // granted columns are usable, so the own pixel there is 0 and an or merges them.
  // stat_row is a register of its own because it leaves on the spine edge
  always_ff @(posedge clk) begin
    out_row <= grant_row & {ROW_BITS{keep}};
    out_pixels <= (grant_own | moved_pixels) & {SLOT_BITS{keep}};
    stat_dead <= grant_dead_count & {COUNT_BITS{keep}};
    stat_repaired <= repaired & {COUNT_BITS{keep}};
    stat_error <= grant_error & keep;
    stat_row <= grant_row & {ROW_BITS{keep}};
  end

endmodule
