module dce_staging
  import dce_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          reset_n,
  input  logic                                          lookup_valid,
  input  logic                                          lookup_active,
  input  logic                                          lookup_start,
  input  logic                                          lookup_error,
  input  logic [ROW_BITS-1:0]                           lookup_row,
  input  logic [ROW_BITS-1:0]                           lookup_spare,
  input  logic [SLOT_BITS-1:0]                          lookup_pixels,
  input  logic [COLUMNS-1:0]                            lookup_mask,
  input  logic [SLOT_COUNT_BITS-2:0]                    lookup_address,
  output logic                                          staging_valid,
  output logic                                          staging_active,
  output logic                                          staging_start,
  output logic                                          staging_error,
  output logic [ROW_BITS-1:0]                           staging_row,
  output logic [ROW_BITS-1:0]                           staging_spare,
  output logic [SLOT_BITS-1:0]                          staging_pixels,
  output logic [COLUMNS-1:0]                            staging_mask,
  output logic [SLOT_COUNT_BITS-2:0]                    staging_address,
  output logic [COUNT_GROUPS-1:0][GROUP_COUNT_BITS-1:0] staging_dead_groups
);

  logic [COLUMNS-1:0]    dead_mask;
  logic [COLUMNS-1:0]    dead_pixel;
  logic [COUNT_GROUPS-1:0][GROUP_COUNT_BITS-1:0] dead_groups;

  // mask is trusted only for an active slot without entry error
  assign dead_mask = lookup_mask & {COLUMNS{lookup_active & !lookup_error}};

  for (genvar c = 0; c < COLUMNS; c++) begin : gen_dead
    assign dead_pixel[c] = dead_mask[c] & (|lookup_pixels[PIXEL_BITS*c +: PIXEL_BITS]);
  end

  dce_count_groups u_dead_groups (
    .bits   (dead_pixel),
    .groups (dead_groups)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      staging_valid <= 1'b0;
    end else begin
      staging_valid <= lookup_valid;
    end
  end

  // pixels and mask together form d for the buffer and o for the output
  always_ff @(posedge clk) begin
    staging_active <= lookup_active;
    staging_start <= lookup_start;
    staging_error <= lookup_error;
    staging_row <= lookup_row;
    staging_spare <= lookup_spare;
    staging_pixels <= lookup_pixels;
    staging_mask <= dead_mask;
    staging_address <= lookup_address;
    staging_dead_groups <= dead_groups;
  end

endmodule
