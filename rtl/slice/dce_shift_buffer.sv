module dce_shift_buffer
  import dce_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       read_bank,
  input  logic                       read_enable,
  input  logic [SLOT_COUNT_BITS-2:0] read_address,
  input  logic [SLOT_COUNT_BITS-2:0] write_address,
  input  logic [SLOT_BITS-1:0]       write_pixels,
  input  logic [COLUMNS-1:0]         write_mask,
  output logic [SLOT_BITS-1:0]       read_pixels
);

  localparam int BANKS = 2;
  localparam int WORD_BITS = 64;
  localparam int BANK_SRAMS = SLOT_BITS / WORD_BITS;

  logic [SLOT_BITS-1:0]            write_data;
  logic [BANKS-1:0][SLOT_BITS-1:0] bank_data;
  logic [BANKS-1:0]                bank_read;

  // d of the staged slot
  for (genvar c = 0; c < COLUMNS; c++) begin : gen_dead
    assign write_data[PIXEL_BITS*c +: PIXEL_BITS] = write_pixels[PIXEL_BITS*c +: PIXEL_BITS] & {PIXEL_BITS{write_mask[c]}};
  end

  // a bank reads in the cycles of its own slot parity and writes in the others
  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
    logic                       reading;
    logic                       enable;
    logic [SLOT_COUNT_BITS-2:0] address;

    assign reading = (read_bank == 1'(bank));
    assign enable = !reading || read_enable;
    assign address = reading ? read_address : write_address;

    for (genvar k = 0; k < BANK_SRAMS; k++) begin : gen_sram
      dce_sram_256x64 u_sram (
        .clk          (clk),
        .chip_enable  (enable),
        .write_enable (!reading),
        .address      (address),
        .write_data   (write_data[WORD_BITS*k +: WORD_BITS]),
        .read_data    (bank_data[bank][WORD_BITS*k +: WORD_BITS])
      );
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_read <= '0;
    end else begin
      bank_read[0] <= read_enable & !read_bank;
      bank_read[1] <= read_enable & read_bank;
    end
  end

  // zero unless a bank was read for this slot
  assign read_pixels = (bank_data[0] & {SLOT_BITS{bank_read[0]}}) | (bank_data[1] & {SLOT_BITS{bank_read[1]}});

endmodule
