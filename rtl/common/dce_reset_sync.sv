module dce_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic [1:0] stage_q;

  always_ff @(posedge clk) begin
    stage_q[0] <= rst_n;
    stage_q[1] <= stage_q[0];
  end

  // held released in test mode so that shift and capture never reset the core
  assign sync_rst_n = stage_q[1] | test_mode;

endmodule
