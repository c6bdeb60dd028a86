module dce_select
  import dce_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          reset_n,
  input  logic                                          staging_valid,
  input  logic                                          staging_active,
  input  logic                                          staging_start,
  input  logic                                          staging_error,
  input  logic [ROW_BITS-1:0]                           staging_row,
  input  logic [ROW_BITS-1:0]                           staging_spare,
  input  logic [SLOT_BITS-1:0]                          staging_pixels,
  input  logic [COLUMNS-1:0]                            staging_mask,
  input  logic [COUNT_GROUPS-1:0][GROUP_COUNT_BITS-1:0] staging_dead_groups,
  input  logic [COLUMNS-1:0]                            near_found,
  input  logic [COLUMNS-1:0][COLUMN_BITS-1:0]           near_target,
  input  logic [SLOT_BITS-1:0]                          read_pixels,
  output logic                                          carry_accept,
  output logic                                          select_valid,
  output logic                                          select_error,
  output logic [ROW_BITS-1:0]                           select_row,
  output logic [COUNT_BITS-1:0]                         select_dead_count,
  output logic [SLOT_BITS-1:0]                          select_own,
  output logic [SLOT_BITS-1:0]                          select_sources,
  output logic [COLUMNS-1:0][COLUMN_BITS-1:0]           select_target,
  output logic [COLUMNS-1:1]                            select_link,
  output logic [COLUMNS-1:0]                            select_first
);

  logic [ROW_BITS-1:0]  select_spare;
  logic [COLUMNS-1:1]   link;
  logic [COLUMNS-1:0]   source_valid;
  logic [COLUMNS-1:0]   source_before;
  logic [COLUMNS-1:0]   first;
  logic [SLOT_BITS-1:0] own;
  logic [COUNT_BITS-1:0] dead_count;

  // neighbours with one target form a run of claimants
  for (genvar c = 1; c < COLUMNS; c++) begin : gen_link
    assign link[c] = near_found[c] & near_found[c-1] & (near_target[c] == near_target[c-1]);
  end

  for (genvar c = 0; c < COLUMNS; c++) begin : gen_source
    assign source_valid[c] = |read_pixels[PIXEL_BITS*c +: PIXEL_BITS];
  end

  // order among new sources, the lowest column of a run claims first
  dce_run_scan u_source_scan (
    .bits    (source_valid),
    .link    (link),
    .earlier (source_before)
  );

  assign first = source_valid & near_found & ~source_before;

  // own output, dead columns cleared
  for (genvar c = 0; c < COLUMNS; c++) begin : gen_own
    assign own[PIXEL_BITS*c +: PIXEL_BITS] = staging_pixels[PIXEL_BITS*c +: PIXEL_BITS] & {PIXEL_BITS{!staging_mask[c]}};
  end

  dce_count_sum u_dead_count (
    .groups (staging_dead_groups),
    .count  (dead_count)
  );

  // the staged slot takes the carries of the selected slot
  assign carry_accept = staging_active & !staging_start & !staging_error & select_valid & (staging_row == select_spare);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= staging_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_error <= staging_error;
    select_row <= staging_row;
    select_spare <= staging_spare;
    select_dead_count <= dead_count;
    select_own <= own;
    select_sources <= read_pixels;
    select_target <= near_target;
    select_link <= link;
    select_first <= first;
  end

endmodule
