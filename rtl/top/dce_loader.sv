module dce_loader
  import dce_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              write_request,
  input  logic              read_request,
  input  logic [11:0]       fm_address,
  input  logic [63:0]       fm_wdata,
  input  logic              stripe_active,
  input  logic [63:0]       chain_data,
  input  logic              chain_valid,
  output logic              fm_busy,
  output logic [SLICES-1:0] slice_active,
  output logic [SLICES-1:0] write_strobe,
  output logic [SLICES-1:0] read_strobe,
  output logic              word,
  output logic [7:0]        address,
  output logic [63:0]       data,
  output logic [63:0]       read_data
);

  // The access spans the gate opening, the strobe through the station, the
  // slice read latency, the return through up to eight stations of the read
  // chain and read_data_q.
  localparam int ACCESS_CYCLES = 15;
  localparam int STROBE_STEP = 1;

  logic pending_q;
  logic active_q;
  logic is_read_q;
  logic [3:0] step_q;
  logic [SLICES-1:0] write_strobe_q;
  logic [SLICES-1:0] read_strobe_q;
  logic [63:0] read_data_q;
  logic [2:0] slice_q;
  logic word_q;
  logic [7:0] address_q;
  logic [63:0] data_q;
  logic [SLICES-1:0] slice_select;
  logic [SLICES-1:0] chain_select;
  logic begin_access;
  logic strobe;

  assign begin_access = pending_q & ~active_q & ~stripe_active;
  assign slice_select = SLICES'(1) << slice_q;
  assign chain_select = ~(SLICES'('1) << slice_q << 1);
  assign strobe = active_q & (step_q == 4'(STROBE_STEP));

  // command and access control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      active_q <= 1'b0;
      is_read_q <= 1'b0;
      step_q <= '0;
      write_strobe_q <= '0;
      read_strobe_q <= '0;
    end else begin
      if (write_request | read_request) begin
        pending_q <= 1'b1;
        is_read_q <= read_request;
      end
      if (begin_access) begin
        pending_q <= 1'b0;
        active_q <= 1'b1;
        step_q <= '0;
      end else if (active_q) begin
        step_q <= step_q + 4'd1;
        if (step_q == 4'(ACCESS_CYCLES - 1)) begin
          active_q <= 1'b0;
        end
      end
      write_strobe_q <= {SLICES{strobe & ~is_read_q}} & slice_select;
      read_strobe_q <= {SLICES{strobe & is_read_q}} & slice_select;
    end
  end

  // command payload, taken when the command arrives
  always_ff @(posedge clk) begin
    if (write_request | read_request) begin
      slice_q <= fm_address[11:9];
      word_q <= fm_address[8];
      address_q <= fm_address[7:0];
      data_q <= fm_wdata;
    end
  end

  // read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_data_q <= '0;
    end else if (chain_valid) begin
      read_data_q <= chain_data;
    end
  end

  assign fm_busy = pending_q | active_q;
  // a read also clocks every station between the slice and the spine foot
  assign slice_active = {SLICES{active_q}} & (is_read_q ? chain_select : slice_select);
  assign write_strobe = write_strobe_q;
  assign read_strobe = read_strobe_q;
  assign word = word_q;
  assign address = address_q;
  assign data = data_q;
  assign read_data = read_data_q;

endmodule
