module dce_slice
  import dce_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_mode,
  input  logic                         scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out,
  input  logic                         in_valid,
  input  logic                         in_start,
  input  logic [ROW_BITS-1:0]          in_row,
  input  logic [SLOT_BITS-1:0]         in_pixels,
  input  logic                         fm_write,
  input  logic                         fm_read,
  input  logic                         fm_word,
  input  logic [ROW_BITS-1:0]          fm_addr,
  input  logic [63:0]                  fm_wdata,
  output logic [63:0]                  fm_rdata,
  output logic                         fm_rvalid,
  input  logic                         ctl_repair_enable,
  output logic [COUNT_BITS-1:0]        stat_dead,
  output logic [COUNT_BITS-1:0]        stat_repaired,
  output logic                         stat_error,
  output logic [ROW_BITS-1:0]          stat_row,
  output logic                         out_valid,
  output logic [ROW_BITS-1:0]          out_row,
  output logic [SLOT_BITS-1:0]         out_pixels
);

  logic                                reset_n;

  logic                                input_valid;
  logic                                input_start;
  logic                                input_enable;
  logic [ROW_BITS-1:0]                 input_row;
  logic [SLOT_BITS-1:0]                input_pixels;
  logic [SLOT_COUNT_BITS-1:0]          input_number;
  logic [SHIFT_BITS-1:0]               input_elapsed;
  logic                                loader_write;
  logic                                loader_read;
  logic                                loader_word;
  logic [ROW_BITS-1:0]                 loader_address;
  logic [63:0]                         loader_data;

  logic                                lookup_valid;
  logic                                lookup_active;
  logic                                lookup_start;
  logic                                lookup_error;
  logic                                lookup_source_enable;
  logic [ROW_BITS-1:0]                 lookup_row;
  logic [ROW_BITS-1:0]                 lookup_spare;
  logic [SLOT_BITS-1:0]                lookup_pixels;
  logic [COLUMNS-1:0]                  lookup_mask;
  logic [SLOT_COUNT_BITS-1:0]          lookup_number;
  logic [SLOT_COUNT_BITS-2:0]          lookup_read_address;

  logic                                staging_valid;
  logic                                staging_active;
  logic                                staging_start;
  logic                                staging_error;
  logic [ROW_BITS-1:0]                 staging_row;
  logic [ROW_BITS-1:0]                 staging_spare;
  logic [SLOT_BITS-1:0]                staging_pixels;
  logic [COLUMNS-1:0]                  staging_mask;
  logic [SLOT_COUNT_BITS-2:0]          staging_address;
  logic [COUNT_GROUPS-1:0][GROUP_COUNT_BITS-1:0] staging_dead_groups;
  logic [COLUMNS-1:0]                  near_found;
  logic [COLUMNS-1:0][COLUMN_BITS-1:0] near_target;
  logic [SLOT_BITS-1:0]                read_pixels;

  logic                                carry_accept;
  logic                                select_valid;
  logic                                select_error;
  logic [ROW_BITS-1:0]                 select_row;
  logic [COUNT_BITS-1:0]               select_dead_count;
  logic [SLOT_BITS-1:0]                select_own;
  logic [SLOT_BITS-1:0]                select_sources;
  logic [COLUMNS-1:0][COLUMN_BITS-1:0] select_target;
  logic [COLUMNS-1:1]                  select_link;
  logic [COLUMNS-1:0]                  select_first;

  logic                                grant_valid;
  logic                                grant_error;
  logic [ROW_BITS-1:0]                 grant_row;
  logic [COUNT_BITS-1:0]               grant_dead_count;
  logic [SLOT_BITS-1:0]                grant_own;
  logic [SLOT_BITS-1:0]                grant_pixels;
  logic [COUNT_GROUPS-1:0][GROUP_COUNT_BITS-1:0] grant_repaired_groups;
  logic [COLUMNS-1:0][COLUMN_BITS-1:0] grant_target;
  logic [SLOT_BITS-1:0]                moved_pixels;

  // chains are stitched by the flow
  assign scan_out = '0;

  // reset staging
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  dce_input_stage u_input (
    .clk               (clk),
    .reset_n           (reset_n),
    .in_valid          (in_valid),
    .in_start          (in_start),
    .in_row            (in_row),
    .in_pixels         (in_pixels),
    .ctl_repair_enable (ctl_repair_enable),
    .fm_write          (fm_write),
    .fm_read           (fm_read),
    .fm_word           (fm_word),
    .fm_addr           (fm_addr),
    .fm_wdata          (fm_wdata),
    .input_valid       (input_valid),
    .input_start       (input_start),
    .input_enable      (input_enable),
    .input_row         (input_row),
    .input_pixels      (input_pixels),
    .input_number      (input_number),
    .input_elapsed     (input_elapsed),
    .loader_write      (loader_write),
    .loader_read       (loader_read),
    .loader_word       (loader_word),
    .loader_address    (loader_address),
    .loader_data       (loader_data)
  );

  dce_fault_map u_fault_map (
    .clk                  (clk),
    .reset_n              (reset_n),
    .input_valid          (input_valid),
    .input_start          (input_start),
    .input_enable         (input_enable),
    .input_row            (input_row),
    .input_pixels         (input_pixels),
    .input_number         (input_number),
    .input_elapsed        (input_elapsed),
    .loader_write         (loader_write),
    .loader_read          (loader_read),
    .loader_word          (loader_word),
    .loader_address       (loader_address),
    .loader_data          (loader_data),
    .lookup_valid         (lookup_valid),
    .lookup_active        (lookup_active),
    .lookup_start         (lookup_start),
    .lookup_error         (lookup_error),
    .lookup_source_enable (lookup_source_enable),
    .lookup_row           (lookup_row),
    .lookup_spare         (lookup_spare),
    .lookup_pixels        (lookup_pixels),
    .lookup_mask          (lookup_mask),
    .lookup_number        (lookup_number),
    .lookup_read_address  (lookup_read_address),
    .fm_rdata             (fm_rdata),
    .fm_rvalid            (fm_rvalid)
  );

  dce_staging u_staging (
    .clk                 (clk),
    .reset_n             (reset_n),
    .lookup_valid        (lookup_valid),
    .lookup_active       (lookup_active),
    .lookup_start        (lookup_start),
    .lookup_error        (lookup_error),
    .lookup_row          (lookup_row),
    .lookup_spare        (lookup_spare),
    .lookup_pixels       (lookup_pixels),
    .lookup_mask         (lookup_mask),
    .lookup_address      (lookup_number[SLOT_COUNT_BITS-1:1]),
    .staging_valid       (staging_valid),
    .staging_active      (staging_active),
    .staging_start       (staging_start),
    .staging_error       (staging_error),
    .staging_row         (staging_row),
    .staging_spare       (staging_spare),
    .staging_pixels      (staging_pixels),
    .staging_mask        (staging_mask),
    .staging_address     (staging_address),
    .staging_dead_groups (staging_dead_groups)
  );

  dce_near_search u_near_search (
    .clk           (clk),
    .lookup_pixels (lookup_pixels),
    .lookup_mask   (lookup_mask),
    .near_found    (near_found),
    .near_target   (near_target)
  );

  // the lookup slot reads its bank while the staged slot, one earlier, writes the other
  dce_shift_buffer u_buffer (
    .clk           (clk),
    .reset_n       (reset_n),
    .read_bank     (lookup_number[0]),
    .read_enable   (lookup_source_enable),
    .read_address  (lookup_read_address),
    .write_address (staging_address),
    .write_pixels  (staging_pixels),
    .write_mask    (staging_mask),
    .read_pixels   (read_pixels)
  );

  dce_select u_select (
    .clk                 (clk),
    .reset_n             (reset_n),
    .staging_valid       (staging_valid),
    .staging_active      (staging_active),
    .staging_start       (staging_start),
    .staging_error       (staging_error),
    .staging_row         (staging_row),
    .staging_spare       (staging_spare),
    .staging_pixels      (staging_pixels),
    .staging_mask        (staging_mask),
    .staging_dead_groups (staging_dead_groups),
    .near_found          (near_found),
    .near_target         (near_target),
    .read_pixels         (read_pixels),
    .carry_accept        (carry_accept),
    .select_valid        (select_valid),
    .select_error        (select_error),
    .select_row          (select_row),
    .select_dead_count   (select_dead_count),
    .select_own          (select_own),
    .select_sources      (select_sources),
    .select_target       (select_target),
    .select_link         (select_link),
    .select_first        (select_first)
  );

  dce_scoreboard u_scoreboard (
    .clk                   (clk),
    .reset_n               (reset_n),
    .select_valid          (select_valid),
    .select_error          (select_error),
    .select_row            (select_row),
    .select_dead_count     (select_dead_count),
    .select_own            (select_own),
    .select_sources        (select_sources),
    .select_target         (select_target),
    .select_link           (select_link),
    .select_first          (select_first),
    .carry_accept          (carry_accept),
    .next_found            (near_found),
    .grant_valid           (grant_valid),
    .grant_error           (grant_error),
    .grant_row             (grant_row),
    .grant_dead_count      (grant_dead_count),
    .grant_own             (grant_own),
    .grant_pixels          (grant_pixels),
    .grant_repaired_groups (grant_repaired_groups),
    .grant_target          (grant_target)
  );

  dce_crossbar u_crossbar (
    .grant_pixels (grant_pixels),
    .grant_target (grant_target),
    .moved_pixels (moved_pixels)
  );

  dce_output_merge u_output (
    .clk                   (clk),
    .reset_n               (reset_n),
    .grant_valid           (grant_valid),
    .grant_error           (grant_error),
    .grant_row             (grant_row),
    .grant_dead_count      (grant_dead_count),
    .grant_own             (grant_own),
    .grant_repaired_groups (grant_repaired_groups),
    .moved_pixels          (moved_pixels),
    .out_valid             (out_valid),
    .out_row               (out_row),
    .out_pixels            (out_pixels),
    .stat_dead             (stat_dead),
    .stat_repaired         (stat_repaired),
    .stat_error            (stat_error),
    .stat_row              (stat_row)
  );

endmodule
