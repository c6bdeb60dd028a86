module dce_scoreboard
  import dce_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          reset_n,
  input  logic                                          select_valid,
  input  logic                                          select_error,
  input  logic [ROW_BITS-1:0]                           select_row,
  input  logic [COUNT_BITS-1:0]                         select_dead_count,
  input  logic [SLOT_BITS-1:0]                          select_own,
  input  logic [SLOT_BITS-1:0]                          select_sources,
  input  logic [COLUMNS-1:0][COLUMN_BITS-1:0]           select_target,
  input  logic [COLUMNS-1:1]                            select_link,
  input  logic [COLUMNS-1:0]                            select_first,
  input  logic                                          carry_accept,
  input  logic [COLUMNS-1:0]                            next_found,
  output logic                                          grant_valid,
  output logic                                          grant_error,
  output logic [ROW_BITS-1:0]                           grant_row,
  output logic [COUNT_BITS-1:0]                         grant_dead_count,
  output logic [SLOT_BITS-1:0]                          grant_own,
  output logic [SLOT_BITS-1:0]                          grant_pixels,
  output logic [COUNT_GROUPS-1:0][GROUP_COUNT_BITS-1:0] grant_repaired_groups,
  output logic [COLUMNS-1:0][COLUMN_BITS-1:0]           grant_target
);

  // carry_valid already holds the next slot's acceptance and usable column,
  // so the loop starts from register outputs
  logic [COLUMNS-1:0]   carry_valid;
  logic [SLOT_BITS-1:0] carry_pixels;

  logic [COLUMNS-1:0]   carry_reversed;
  logic [COLUMNS-1:1]   link_reversed;
  logic [COLUMNS-1:0]   after_reversed;
  logic [COLUMNS-1:0]   carry_before;
  logic [COLUMNS-1:0]   carry_after;
  logic [COLUMNS-1:0]   carry_wins;
  logic [COLUMNS-1:0]   source_wins;
  logic [COLUMNS-1:0]   source_loses;
  logic [COLUMNS-1:0]   carry_next;
  logic [SLOT_BITS-1:0] granted;
  logic [COLUMNS-1:0]   granted_column;
  logic [COUNT_GROUPS-1:0][GROUP_COUNT_BITS-1:0] repaired_groups;

  // carried claimants of each run, seen from both ends
  dce_run_scan u_carry_before (
    .bits    (carry_valid),
    .link    (select_link),
    .earlier (carry_before)
  );

  for (genvar c = 0; c < COLUMNS; c++) begin : gen_reverse
    assign carry_reversed[c] = carry_valid[COLUMNS-1-c];
    assign carry_after[c] = after_reversed[COLUMNS-1-c];
  end

  for (genvar c = 1; c < COLUMNS; c++) begin : gen_reverse_link
    assign link_reversed[c] = select_link[COLUMNS-c];
  end

  dce_run_scan u_carry_after (
    .bits    (carry_reversed),
    .link    (link_reversed),
    .earlier (after_reversed)
  );

  // grants, carried pixels first, then new sources
  assign carry_wins = carry_valid & ~carry_before;

  for (genvar c = 0; c < COLUMNS; c++) begin : gen_grant
    assign source_wins[c] = select_first[c] & !(carry_before[c] | carry_valid[c] | carry_after[c]);
    assign source_loses[c] = (|select_sources[PIXEL_BITS*c +: PIXEL_BITS]) & !source_wins[c];
    assign carry_next[c] = source_loses[c] & carry_accept & next_found[c];
    assign granted[PIXEL_BITS*c +: PIXEL_BITS] = (carry_pixels[PIXEL_BITS*c +: PIXEL_BITS] & {PIXEL_BITS{carry_wins[c]}}) | (select_sources[PIXEL_BITS*c +: PIXEL_BITS] & {PIXEL_BITS{source_wins[c]}});
  end

  assign granted_column = carry_wins | source_wins;

  dce_count_groups u_repaired_groups (
    .bits   (granted_column),
    .groups (repaired_groups)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      carry_valid <= '0;
      grant_valid <= 1'b0;
    end else begin
      carry_valid <= carry_next;
      grant_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    carry_pixels <= select_sources;
    grant_error <= select_error;
    grant_row <= select_row;
    grant_dead_count <= select_dead_count;
    grant_own <= select_own;
    grant_pixels <= granted;
    grant_repaired_groups <= repaired_groups;
    grant_target <= select_target;
  end

endmodule
