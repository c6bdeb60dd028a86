module dce_clock_divider (
  input  logic clk,
  input  logic test_mode,
  input  logic core_rst_n,
  output logic axi_clk,
  output logic clear
);

  logic reset_last_q;
  logic divide_q;
  logic selected;

  always_ff @(posedge clk) begin
    reset_last_q <= core_rst_n;
  end

  // one cycle of clear as the core reset ends fixes the axi_clk phase
  assign clear = core_rst_n & ~reset_last_q;

  // no reset: axi_clk keeps running through every reset
  always_ff @(posedge clk) begin
    divide_q <= ~divide_q & ~clear;
  end

  // scan bypass
  assign selected = test_mode ? clk : divide_q;

  // named output cell, on which the constraints define axi_clk
  BUFx4_ASAP7_75t_R u_clock_out (
    .A(selected),
    .Y(axi_clk)
  );

endmodule
