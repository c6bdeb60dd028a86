module dce_input_stage
  import dce_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       in_valid,
  input  logic                       in_start,
  input  logic [ROW_BITS-1:0]        in_row,
  input  logic [SLOT_BITS-1:0]       in_pixels,
  input  logic                       ctl_repair_enable,
  input  logic                       fm_write,
  input  logic                       fm_read,
  input  logic                       fm_word,
  input  logic [ROW_BITS-1:0]        fm_addr,
  input  logic [63:0]                fm_wdata,
  output logic                       input_valid,
  output logic                       input_start,
  output logic                       input_enable,
  output logic [ROW_BITS-1:0]        input_row,
  output logic [SLOT_BITS-1:0]       input_pixels,
  output logic [SLOT_COUNT_BITS-1:0] input_number,
  output logic [SHIFT_BITS-1:0]      input_elapsed,
  output logic                       loader_write,
  output logic                       loader_read,
  output logic                       loader_word,
  output logic [ROW_BITS-1:0]        loader_address,
  output logic [63:0]                loader_data
);

  logic                  restart;
  logic [SHIFT_BITS-1:0] elapsed_next;

  // elapsed count, saturating
  always_comb begin
    if (in_start || restart)
      elapsed_next = '0;
    else if (input_elapsed == SHIFT_BITS'(SHIFT_MAX))
      elapsed_next = input_elapsed;
    else
      elapsed_next = input_elapsed + 1'b1;
  end

  // control
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
      input_number <= '0;
      input_elapsed <= '0;
      loader_write <= 1'b0;
      loader_read <= 1'b0;
    end else begin
      input_valid <= in_valid;
      input_number <= input_number + 1'b1;
      input_elapsed <= elapsed_next;
      loader_write <= fm_write;
      loader_read <= fm_read;
    end
  end

  // the first slot after reset starts the elapsed count like a stripe start
  always_ff @(posedge clk) begin
    restart <= !reset_n;
  end

  // slot and loader data
  always_ff @(posedge clk) begin
    input_start <= in_start;
    input_enable <= ctl_repair_enable;
    input_row <= in_row;
    input_pixels <= in_pixels & {SLOT_BITS{in_valid}};
    loader_word <= fm_word;
    loader_address <= fm_addr;
    loader_data <= fm_wdata;
  end

endmodule
