module dce_status_hold (
  input  logic        clk,
  input  logic        divider_clear,

  // from the core
  input  logic        toggle_seen,
  input  logic        busy,
  input  logic        fm_busy,
  input  logic        done,
  input  logic        error,
  input  logic        command_error,
  input  logic        core_reset,
  input  logic [63:0] fm_rdata,
  input  logic [31:0] dead_count,
  input  logic [31:0] repaired_count,
  input  logic [31:0] unrepaired_count,
  input  logic [31:0] error_count,
  input  logic [31:0] error_row,
  input  logic [23:0] slot_count,

  // toward the register port
  output logic        held_toggle_seen,
  output logic        held_busy,
  output logic        held_fm_busy,
  output logic        held_done,
  output logic        held_error,
  output logic        held_command_error,
  output logic        held_core_reset,
  output logic [63:0] held_fm_rdata,
  output logic [31:0] held_dead_count,
  output logic [31:0] held_repaired_count,
  output logic [31:0] held_unrepaired_count,
  output logic [31:0] held_error_count,
  output logic [31:0] held_error_row,
  output logic [23:0] held_slot_count
);

  logic rise_next_q;
  logic toggle_seen_q;
  logic busy_q;
  logic fm_busy_q;
  logic done_q;
  logic error_q;
  logic command_error_q;
  logic core_reset_q;
  logic [63:0] fm_rdata_q;
  logic [31:0] dead_count_q;
  logic [31:0] repaired_count_q;
  logic [31:0] unrepaired_count_q;
  logic [31:0] error_count_q;
  logic [31:0] error_row_q;
  logic [23:0] slot_count_q;

  // axi_clk phase, 1 when the next edge raises axi_clk
  // A register of its own, since divide_q is the source of axi_clk and takes no data loads.
  always_ff @(posedge clk) begin
    rise_next_q <= ~rise_next_q | divider_clear;
  end

  // The register port samples these at axi_clk rises, which fall on core edges, so they load
  // only where axi_clk falls and simulation, timing analysis and silicon see one value. An
  // unknown phase, before the first clear in a four-state simulation, takes the load branch,
  // as silicon loads at every other edge in either phase through a reset. No reset.
  always_ff @(posedge clk) begin
    if (rise_next_q) begin
      // axi_clk rises at this edge
    end else begin
      toggle_seen_q <= toggle_seen;
      busy_q <= busy;
      fm_busy_q <= fm_busy;
      done_q <= done;
      error_q <= error;
      command_error_q <= command_error;
      core_reset_q <= core_reset;
      fm_rdata_q <= fm_rdata;
      dead_count_q <= dead_count;
      repaired_count_q <= repaired_count;
      unrepaired_count_q <= unrepaired_count;
      error_count_q <= error_count;
      error_row_q <= error_row;
      slot_count_q <= slot_count;
    end
  end

  assign held_toggle_seen = toggle_seen_q;
  assign held_busy = busy_q;
  assign held_fm_busy = fm_busy_q;
  assign held_done = done_q;
  assign held_error = error_q;
  assign held_command_error = command_error_q;
  assign held_core_reset = core_reset_q;
  assign held_fm_rdata = fm_rdata_q;
  assign held_dead_count = dead_count_q;
  assign held_repaired_count = repaired_count_q;
  assign held_unrepaired_count = unrepaired_count_q;
  assign held_error_count = error_count_q;
  assign held_error_row = error_row_q;
  assign held_slot_count = slot_count_q;

endmodule
