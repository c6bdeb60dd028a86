module dce_command_receiver (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       command_toggle,
  input  logic [4:0] command_kind,
  input  logic       done_set,
  input  logic       error_set,
  output logic       toggle_seen,
  output logic       start_request,
  output logic       write_request,
  output logic       read_request,
  output logic       done,
  output logic       error,
  output logic       command_error
);

  logic toggle_sample_q;
  logic toggle_seen_q;
  logic arrived;
  logic clear_request;
  logic refused;
  logic done_q;
  logic error_q;
  logic command_error_q;

  // Both follow the toggle through a core reset, so a reset never leaves an
  // edge behind. The units that take the requests are held in reset instead.
  always_ff @(posedge clk) begin
    toggle_sample_q <= command_toggle;
    toggle_seen_q <= toggle_sample_q;
  end

  assign arrived = toggle_sample_q ^ toggle_seen_q;
  assign start_request = arrived & command_kind[0];
  assign write_request = arrived & command_kind[1];
  assign read_request = arrived & command_kind[2];
  assign clear_request = arrived & command_kind[3];
  assign refused = arrived & command_kind[4];

  // sticky flags, a set wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      error_q <= 1'b0;
      command_error_q <= 1'b0;
    end else begin
      done_q <= done_set | (done_q & ~clear_request);
      error_q <= error_set | (error_q & ~clear_request);
      command_error_q <= refused | (command_error_q & ~clear_request);
    end
  end

  assign toggle_seen = toggle_seen_q;
  assign done = done_q;
  assign error = error_q;
  assign command_error = command_error_q;

endmodule
