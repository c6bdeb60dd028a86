module dce_reset_stage (
  input  logic clk,
  input  logic sync_rst_n,
  output logic core_rst_n,
  output logic reset_active
);

  logic [5:0] stage_q;
  logic core_rst_n_q;

  always_ff @(posedge clk) begin
    stage_q <= {stage_q[4:0], sync_rst_n};
  end

  // The control reset asserts one cycle after the synchronizer but releases four
  // cycles after it. axi_clk starts only when the first core reset ends, and the
  // AXI side needs those cycles to clear the command toggle before the core reads it.
  always_ff @(posedge clk) begin
    core_rst_n_q <= sync_rst_n & (&stage_q[2:0]);
  end

  assign core_rst_n = core_rst_n_q;

  // root gates stay open until the station and slice reset stages have released
  assign reset_active = ~(sync_rst_n & (&stage_q));

endmodule
