module reset_four_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dce_pkg::*;

  localparam realtime CORE_PERIOD = 0.889;
  localparam realtime AXI_INPUT_DELAY = 0.710;

  // reset bounds
  localparam int READY_RESET_BOUND = 6;
  localparam int SYNC_RELEASE_BOUND = 3;
  localparam int AXI_CLOCK_WAIT = 64;
  localparam int REPORT_LIMIT = 20;

  // ports
  logic clk = 0;
  logic rst_n = 0;
  logic stripe_valid = 0;
  wire stripe_ready;
  logic [ROW_BITS-1:0] stripe_row = '0;
  logic [SLICES*SLOT_BITS-1:0] stripe_pixels = '0;
  wire s_axi_aclk;
  logic s_axi_aresetn = 0;
  logic s_axi_awvalid = 0;
  wire s_axi_awready;
  logic [7:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 0;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  wire s_axi_bvalid;
  logic s_axi_bready = 0;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid = 0;
  wire s_axi_arready;
  logic [7:0] s_axi_araddr = '0;
  wire s_axi_rvalid;
  logic s_axi_rready = 0;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire irq;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;
  wire [SLICES-1:0] beam_valid;
  wire [SLICES*ROW_BITS-1:0] beam_row;
  wire [SLICES*SLOT_BITS-1:0] beam_pixels;

  dce_top dut (.*);

  always #(CORE_PERIOD / 2) clk = ~clk;

  // settings
  int core_reset_cycles = 16;
  int axi_reset_cycles = 4;
  int check_cycles = 400;
  string vcd_file;

  // progress
  int core_cycle = 0;
  int axi_rises = 0;
  int core_release_cycle = -1;
  int axi_release_rise = -1;
  int check_start_cycle = -1;
  logic axi_clock_last = 1'bx;
  int errors = 0;
  int checked = 0;
  bit done = 0;

  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
  end

  // only rises from a known low count, since the divider is unknown until the first core reset ends
  always @(s_axi_aclk) begin
    if (axi_clock_last === 1'b0 && s_axi_aclk === 1'b1) begin
      axi_rises++;
      if (axi_rises == 1)
        $display("%t core cycle %0d: first known s_axi_aclk rise", $realtime, core_cycle);
    end
    axi_clock_last = s_axi_aclk;
  end

  task automatic report(input string what);
    if (errors < REPORT_LIMIT)
      $display("%t core cycle %0d: %s", $realtime, core_cycle, what);
    errors++;
  endtask

  task automatic expect_known(input string name, input logic [SLICES-1:0] value);
    if ($isunknown(value))
      report($sformatf("%s is unknown", name));
  endtask

  task automatic expect_value(input string name, input logic value, input logic expected);
    if (value !== expected)
      report($sformatf("%s is %b, %b expected", name, value, expected));
  endtask

  // resets at their minimum lengths
  initial begin
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("axi_reset_cycles=%d", axi_reset_cycles));
    void'($value$plusargs("check_cycles=%d", check_cycles));
    if ($value$plusargs("vcd=%s", vcd_file)) begin
      $dumpfile(vcd_file);
      $dumpvars(2, dut);
    end
    $display("rst_n low for %0d core cycles, s_axi_aresetn low for %0d s_axi_aclk cycles",
             core_reset_cycles, axi_reset_cycles);

    rst_n = core_reset_cycles == 0;
    s_axi_aresetn = axi_reset_cycles == 0;
    #(core_reset_cycles * CORE_PERIOD);
    rst_n = 1;
    core_release_cycle = core_cycle;
    $display("%t core cycle %0d: rst_n rises", $realtime, core_cycle);

    // s_axi_aresetn is synchronous to s_axi_aclk, so its count starts at the first known rise
    fork
      wait (axi_rises >= axi_reset_cycles);
      repeat (AXI_CLOCK_WAIT) @(posedge clk);
    join_any
    disable fork;
    if (axi_rises < axi_reset_cycles)
      report($sformatf("s_axi_aclk rose %0d times in %0d core cycles after rst_n rose", axi_rises,
                       AXI_CLOCK_WAIT));
    #(AXI_INPUT_DELAY);
    s_axi_aresetn = 1;
    axi_release_rise = axi_rises;
    $display("%t core cycle %0d: s_axi_aresetn is high, after %0d known s_axi_aclk rises", $realtime, core_cycle,
             axi_rises);

    // the port accepts from the second edge that samples the pin high
    fork
      wait (axi_rises >= axi_release_rise + 2);
      repeat (AXI_CLOCK_WAIT) @(posedge clk);
    join_any
    disable fork;
    check_start_cycle = core_cycle;
    $display("%t core cycle %0d: every control output is checked for %0d cycles", $realtime, core_cycle,
             check_cycles);
    repeat (check_cycles) @(posedge clk);
    done = 1;
  end

  // checks in the middle of every core cycle
  always @(negedge clk) begin
    if (!done) begin
      // stripe_ready is 0 within 6 cycles of rst_n falling and stays 0 while no stripe runs
      if (core_cycle >= READY_RESET_BOUND && core_reset_cycles > 0)
        expect_value("stripe_ready", stripe_ready, 1'b0);

      // the AXI port is cleared at the first s_axi_aclk edge that samples s_axi_aresetn low
      if (axi_rises >= 1 && axi_release_rise < 0) begin
        expect_value("s_axi_awready", s_axi_awready, 1'b0);
        expect_value("s_axi_wready", s_axi_wready, 1'b0);
        expect_value("s_axi_arready", s_axi_arready, 1'b0);
        expect_value("s_axi_bvalid", s_axi_bvalid, 1'b0);
        expect_value("s_axi_rvalid", s_axi_rvalid, 1'b0);
      end
      if (axi_rises >= 2)
        expect_value("irq", irq, 1'b0);

      // the synchronizer releases 2 to 3 cycles after rst_n rises, and the divider is known from then
      if (core_release_cycle >= 0 && core_cycle > core_release_cycle + SYNC_RELEASE_BOUND + 1)
        expect_known("s_axi_aclk", s_axi_aclk);

      // every control output after both resets
      if (check_start_cycle >= 0) begin
        checked++;
        expect_known("stripe_ready", stripe_ready);
        expect_known("s_axi_awready", s_axi_awready);
        expect_known("s_axi_wready", s_axi_wready);
        expect_known("s_axi_arready", s_axi_arready);
        expect_known("s_axi_bvalid", s_axi_bvalid);
        expect_known("s_axi_rvalid", s_axi_rvalid);
        expect_known("irq", irq);
        expect_known("beam_valid", beam_valid);
        expect_known("s_axi_aclk", s_axi_aclk);

        // idle inputs: no stripe and no AXI request
        expect_value("s_axi_bvalid", s_axi_bvalid, 1'b0);
        expect_value("s_axi_rvalid", s_axi_rvalid, 1'b0);
        for (int k = 0; k < SLICES; k++) begin
          expect_value($sformatf("beam_valid[%0d]", k), beam_valid[k], 1'b0);
          if (beam_valid[k] === 1'b0) begin
            if (beam_row[ROW_BITS*k +: ROW_BITS] !== '0)
              report($sformatf("beam_row of slice %0d is %b while beam_valid is 0", k,
                               beam_row[ROW_BITS*k +: ROW_BITS]));
            if (beam_pixels[SLOT_BITS*k +: SLOT_BITS] !== '0)
              report($sformatf("beam_pixels of slice %0d is %s while beam_valid is 0", k,
                               $isunknown(beam_pixels[SLOT_BITS*k +: SLOT_BITS]) ? "unknown" : "not 0"));
          end
        end
      end
    end
  end

  // result
  initial begin
    wait (done);
    #(CORE_PERIOD);
    if (checked == 0)
      report("no cycle was checked");
    if (errors > 0) begin
      $display("FAIL reset-four-state: %0d errors in %0d checked cycles", errors, checked);
      $fatal(1);
    end
    $display("PASS reset-four-state: control outputs known in %0d cycles after rst_n (%0d cycles) and s_axi_aresetn (%0d cycles)",
             checked, core_reset_cycles, axi_reset_cycles);
    $finish;
  end

endmodule
