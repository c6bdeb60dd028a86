module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

`ifdef CHIP
  localparam int CHAINS = 56;
`else
  localparam int CHAINS = 6;
`endif
  localparam realtime HALF_PERIOD = 5.0;
  localparam int REPORT_LIMIT = 5;

  logic clk = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // lengths from the netlist trace, parity of the inversions in bit 16
  logic [16:0] chain_entry [CHAINS];
  int length [CHAINS];
  bit parity [CHAINS];
  int longest;
  int cycles;
  int errors [CHAINS];
  int failed_chains;
  string lengths_file;

`ifdef CHIP
  wire stripe_ready;
  wire s_axi_aclk;
  wire s_axi_awready;
  wire s_axi_wready;
  wire s_axi_bvalid;
  wire [1:0] s_axi_bresp;
  wire s_axi_arready;
  wire s_axi_rvalid;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire irq;
  wire [7:0] beam_valid;
  wire [63:0] beam_row;
  wire [2047:0] beam_pixels;

  dce_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .stripe_valid(1'b0),
    .stripe_ready(stripe_ready),
    .stripe_row(8'd0),
    .stripe_pixels(2048'd0),
    .s_axi_aclk(s_axi_aclk),
    .s_axi_aresetn(1'b1),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(8'd0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b0),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(8'd0),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b0),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .irq(irq),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .beam_valid(beam_valid),
    .beam_row(beam_row),
    .beam_pixels(beam_pixels)
  );
`else
  wire fm_rvalid;
  wire [63:0] fm_rdata;
  wire [6:0] stat_dead;
  wire [6:0] stat_repaired;
  wire stat_error;
  wire [7:0] stat_row;
  wire out_valid;
  wire [7:0] out_row;
  wire [255:0] out_pixels;

  dce_slice dut (
    .clk(clk),
    .rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_valid(1'b0),
    .in_start(1'b0),
    .in_row(8'd0),
    .in_pixels(256'd0),
    .fm_write(1'b0),
    .fm_read(1'b0),
    .fm_word(1'b0),
    .fm_addr(8'd0),
    .fm_wdata(64'd0),
    .fm_rdata(fm_rdata),
    .fm_rvalid(fm_rvalid),
    .ctl_repair_enable(1'b0),
    .stat_dead(stat_dead),
    .stat_repaired(stat_repaired),
    .stat_error(stat_error),
    .stat_row(stat_row),
    .out_valid(out_valid),
    .out_row(out_row),
    .out_pixels(out_pixels)
  );
`endif

  // one pseudo-random bit per chain and cycle, independent between chains
  function automatic bit pattern(int chain, int cycle);
    logic [31:0] x;
    x = cycle * 32'h9E3779B1 + chain * 32'h7F4A7C15 + 32'h2545F491;
    x = x ^ (x >> 16);
    x = x * 32'h85EBCA6B;
    x = x ^ (x >> 13);
    x = x * 32'hC2B2AE35;
    x = x ^ (x >> 16);
    return x[0];
  endfunction

  initial begin
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("FAIL scan shift: no +lengths file");
      $fatal(1);
    end
    $readmemh(lengths_file, chain_entry);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = int'(chain_entry[chain][15:0]);
      parity[chain] = chain_entry[chain][16];
      errors[chain] = 0;
      if (length[chain] > longest)
        longest = length[chain];
    end

    // fill every chain, then compare a sequence longer than the longest chain
    cycles = 2 * longest + 64;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && length[chain] > 0) begin
          if (scan_out[chain] !== (pattern(chain, cycle - length[chain]) ^ parity[chain])) begin
            if (errors[chain] < REPORT_LIMIT)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       pattern(chain, cycle - length[chain]) ^ parity[chain]);
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern(chain, cycle);
      end
      #(HALF_PERIOD) clk = 1;
      #(HALF_PERIOD) clk = 0;
    end

    // result
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0 || errors[chain] > 0) begin
        $display("chain %0d: length %0d, %0d of %0d bits wrong", chain, length[chain], errors[chain],
                 cycles - length[chain]);
        failed_chains++;
      end
    end
    if (failed_chains > 0) begin
      $display("FAIL scan shift: %0d of %0d chains broken", failed_chains, CHAINS);
      $fatal(1);
    end
    $display("PASS scan shift: %0d chains, %0d cycles, longest chain %0d", CHAINS, cycles, longest);
    $finish;
  end

endmodule
