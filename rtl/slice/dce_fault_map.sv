module dce_fault_map
  import dce_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         input_valid,
  input  logic                         input_start,
  input  logic                         input_enable,
  input  logic [ROW_BITS-1:0]          input_row,
  input  logic [SLOT_BITS-1:0]         input_pixels,
  input  logic [SLOT_COUNT_BITS-1:0]   input_number,
  input  logic [SHIFT_BITS-1:0]        input_elapsed,
  input  logic                         loader_write,
  input  logic                         loader_read,
  input  logic                         loader_word,
  input  logic [ROW_BITS-1:0]          loader_address,
  input  logic [63:0]                  loader_data,
  output logic                         lookup_valid,
  output logic                         lookup_active,
  output logic                         lookup_start,
  output logic                         lookup_error,
  output logic                         lookup_source_enable,
  output logic [ROW_BITS-1:0]          lookup_row,
  output logic [ROW_BITS-1:0]          lookup_spare,
  output logic [SLOT_BITS-1:0]         lookup_pixels,
  output logic [COLUMNS-1:0]           lookup_mask,
  output logic [SLOT_COUNT_BITS-1:0]   lookup_number,
  output logic [SLOT_COUNT_BITS-2:0]   lookup_read_address,
  output logic [63:0]                  fm_rdata,
  output logic                         fm_rvalid
);

  logic                       access;
  logic [ROW_BITS-1:0]        address;
  logic                       mask_enable;
  logic                       field_enable;
  logic [63:0]                mask_word;
  logic [63:0]                field_word;

  logic                       fetch_valid;
  logic                       fetch_start;
  logic                       fetch_enable;
  logic [ROW_BITS-1:0]        fetch_row;
  logic [SLOT_BITS-1:0]       fetch_pixels;
  logic [SLOT_COUNT_BITS-1:0] fetch_number;
  logic [SHIFT_BITS-1:0]      fetch_elapsed;
  logic                       fetch_read;
  logic                       fetch_word;

  logic [SHIFT_BITS-1:0]      shift;
  logic [ROW_BITS-1:0]        spare;
  logic                       parity_error;
  logic                       entry_error;
  logic                       active;
  logic                       sources;

  // macro access, the loader has the address when it strobes
  assign access = loader_write | loader_read;
  assign address = access ? loader_address : input_row;
  assign mask_enable = input_valid | (access & !loader_word);
  assign field_enable = input_valid | (access & loader_word);

  dce_sram_256x64 u_mask (
    .clk          (clk),
    .chip_enable  (mask_enable),
    .write_enable (loader_write & !loader_word),
    .address      (address),
    .write_data   (loader_data),
    .read_data    (mask_word)
  );

  dce_sram_256x64 u_field (
    .clk          (clk),
    .chip_enable  (field_enable),
    .write_enable (loader_write & loader_word),
    .address      (address),
    .write_data   (loader_data),
    .read_data    (field_word)
  );

  // slot beside the macro read
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fetch_valid <= 1'b0;
      fetch_read <= 1'b0;
    end else begin
      fetch_valid <= input_valid;
      fetch_read <= loader_read;
    end
  end

  always_ff @(posedge clk) begin
    fetch_start <= input_start;
    fetch_enable <= input_enable;
    fetch_row <= input_row;
    fetch_pixels <= input_pixels;
    fetch_number <= input_number;
    fetch_elapsed <= input_elapsed;
    fetch_word <= loader_word;
  end

  // entry decode
  assign shift = field_word[FIELD_SHIFT_LSB +: SHIFT_BITS];
  assign spare = field_word[FIELD_SPARE_LSB +: ROW_BITS];
  assign parity_error = ^{mask_word, field_word};
  assign entry_error = parity_error | shift[0] | (shift > SHIFT_BITS'(SHIFT_MAX)) | (|field_word[FIELD_PARITY-1:FIELD_RESERVED_LSB]);
  assign active = fetch_valid & fetch_enable;
  assign sources = active & !entry_error & (shift != '0) & (shift <= fetch_elapsed);

  // lookup register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_valid <= 1'b0;
      fm_rvalid <= 1'b0;
    end else begin
      lookup_valid <= fetch_valid;
      fm_rvalid <= fetch_read;
    end
  end

  // shift is even for every entry that reads, so (u - T) >> 1 needs only the upper bits
  always_ff @(posedge clk) begin
    lookup_active <= active;
    lookup_start <= fetch_start;
    lookup_error <= active & entry_error;
    lookup_source_enable <= sources;
    lookup_row <= fetch_row;
    lookup_spare <= spare;
    lookup_pixels <= fetch_pixels;
    lookup_mask <= mask_word;
    lookup_number <= fetch_number;
    lookup_read_address <= fetch_number[SLOT_COUNT_BITS-1:1] - shift[SLOT_COUNT_BITS-1:1];
    fm_rdata <= (fetch_word ? field_word : mask_word) & {64{fetch_read}};
  end

endmodule
