module dce_station
  import dce_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_rst_n,

  // from the input stage and the control units
  input  logic                  slot_valid,
  input  logic                  slot_start,
  input  logic [ROW_BITS-1:0]   slot_row,
  input  logic [SLOT_BITS-1:0]  slot_pixels,
  input  logic                  loader_write,
  input  logic                  loader_read,
  input  logic                  loader_word,
  input  logic [7:0]            loader_address,
  input  logic [63:0]           loader_data,
  input  logic                  repair_enable,

  // read data chain toward the spine foot
  input  logic [63:0]           read_data_above,
  input  logic                  read_valid_above,
  output logic [63:0]           read_data,
  output logic                  read_valid,

  // status toward the counters
  output logic [COUNT_BITS-1:0]            stat_dead,
  output logic [COUNT_BITS-1:0]            stat_repaired,
  output logic                  stat_error,
  output logic [ROW_BITS-1:0]   stat_row,

  // slice spine edge
  output logic                  slice_rst_n,
  output logic                  slice_in_valid,
  output logic                  slice_in_start,
  output logic [ROW_BITS-1:0]   slice_in_row,
  output logic [SLOT_BITS-1:0]  slice_in_pixels,
  output logic                  slice_fm_write,
  output logic                  slice_fm_read,
  output logic                  slice_fm_word,
  output logic [7:0]            slice_fm_addr,
  output logic [63:0]           slice_fm_wdata,
  output logic                  slice_ctl_repair_enable,
  input  logic [COUNT_BITS-1:0]            slice_stat_dead,
  input  logic [COUNT_BITS-1:0]            slice_stat_repaired,
  input  logic                  slice_stat_error,
  input  logic [ROW_BITS-1:0]   slice_stat_row,
  input  logic [63:0]           slice_fm_rdata,
  input  logic                  slice_fm_rvalid
);

  logic rst_n_q;
  logic in_valid_q;
  logic in_start_q;
  logic [ROW_BITS-1:0] in_row_q;
  logic [SLOT_BITS-1:0] in_pixels_q;
  logic fm_write_q;
  logic fm_read_q;
  logic fm_word_q;
  logic [7:0] fm_addr_q;
  logic [63:0] fm_wdata_q;
  logic repair_enable_q;
  logic [COUNT_BITS-1:0] stat_dead_q;
  logic [COUNT_BITS-1:0] stat_repaired_q;
  logic stat_error_q;
  logic [ROW_BITS-1:0] stat_row_q;
  logic [63:0] read_data_q;
  logic read_valid_q;

  // Plain pipeline registers without reset. The gate stays open for the whole
  // core reset, so they load the cleared upstream values before it closes.

  // outward
  always_ff @(posedge clk) begin
    rst_n_q <= core_rst_n;
    in_valid_q <= slot_valid;
    in_start_q <= slot_start;
    in_row_q <= slot_row;
    in_pixels_q <= slot_pixels;
    fm_write_q <= loader_write;
    fm_read_q <= loader_read;
    fm_word_q <= loader_word;
    fm_addr_q <= loader_address;
    fm_wdata_q <= loader_data;
    repair_enable_q <= repair_enable;
  end

  // inward
  always_ff @(posedge clk) begin
    stat_dead_q <= slice_stat_dead;
    stat_repaired_q <= slice_stat_repaired;
    stat_error_q <= slice_stat_error;
    stat_row_q <= slice_stat_row;
  end

  // Read data moves one station per cycle toward the spine foot. Only one slice
  // answers at a time, and every station between it and the foot is clocked
  // for the whole access, so the OR never meets two words.
  always_ff @(posedge clk) begin
    read_data_q <= slice_fm_rdata | read_data_above;
    read_valid_q <= slice_fm_rvalid | read_valid_above;
  end

  assign slice_rst_n = rst_n_q;
  assign slice_in_valid = in_valid_q;
  assign slice_in_start = in_start_q;
  assign slice_in_row = in_row_q;
  assign slice_in_pixels = in_pixels_q;
  assign slice_fm_write = fm_write_q;
  assign slice_fm_read = fm_read_q;
  assign slice_fm_word = fm_word_q;
  assign slice_fm_addr = fm_addr_q;
  assign slice_fm_wdata = fm_wdata_q;
  assign slice_ctl_repair_enable = repair_enable_q;

  assign stat_dead = stat_dead_q;
  assign stat_repaired = stat_repaired_q;
  assign stat_error = stat_error_q;
  assign stat_row = stat_row_q;

  assign read_data = read_data_q;
  assign read_valid = read_valid_q;

endmodule
