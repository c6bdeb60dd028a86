module power_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SLICES = 8;
  localparam int COLUMNS = 64;
  localparam int PIXEL_BITS = 4;
  localparam int SLOT_BITS = COLUMNS * PIXEL_BITS;
  localparam int CHAINS = 56;

  localparam bit [7:0] REG_COMMAND = 8'h04;
  localparam bit [7:0] REG_STATUS = 8'h08;
  localparam bit [7:0] REG_SLOTS = 8'h0C;
  localparam bit [7:0] REG_FM_ADDR = 8'h10;
  localparam bit [7:0] REG_FM_WDATA_LO = 8'h14;
  localparam bit [7:0] REG_FM_WDATA_HI = 8'h18;
  localparam bit [7:0] REG_DEAD_COUNT = 8'h24;
  localparam bit [7:0] REG_REPAIRED_COUNT = 8'h28;
  localparam bit [7:0] REG_SLOT_COUNT = 8'h38;
  localparam bit [7:0] REG_ID = 8'h3C;

  localparam bit [31:0] COMMAND_START = 32'h1;
  localparam bit [31:0] COMMAND_FM_WRITE = 32'h2;

  logic clk = 0;
  logic rst_n = 0;
  logic stripe_valid = 0;
  wire stripe_ready;
  logic [7:0] stripe_row = '0;
  logic [SLICES*SLOT_BITS-1:0] stripe_pixels = '0;
  wire s_axi_aclk;
  logic s_axi_aresetn = 0;
  logic s_axi_awvalid = 0;
  wire s_axi_awready;
  logic [7:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 0;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = 4'hF;
  wire s_axi_bvalid;
  logic s_axi_bready = 1;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid = 0;
  wire s_axi_arready;
  logic [7:0] s_axi_araddr = '0;
  wire s_axi_rvalid;
  logic s_axi_rready = 1;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire irq;
  wire [CHAINS-1:0] scan_out;
  wire [SLICES-1:0] beam_valid;
  wire [SLICES*8-1:0] beam_row;
  wire [SLICES*SLOT_BITS-1:0] beam_pixels;

  dce_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .stripe_valid(stripe_valid),
    .stripe_ready(stripe_ready),
    .stripe_row(stripe_row),
    .stripe_pixels(stripe_pixels),
    .s_axi_aclk(s_axi_aclk),
    .s_axi_aresetn(s_axi_aresetn),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .irq(irq),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in({CHAINS{1'b0}}),
    .scan_out(scan_out),
    .beam_valid(beam_valid),
    .beam_row(beam_row),
    .beam_pixels(beam_pixels)
  );

  // run settings
  string window = "idle";
  string dump_file = "power.vcd";
  int period_ps = 889;
  int stripe_slots = 1100;
  int settle_slots = 600;
  int window_cycles = 400;
  int idle_delay_cycles = 40;
  int rows_used = 16;
  int dead_percent = 12;
  int zero_percent = 40;
  int follow_percent = 40;
  int seed = 1;
  int failures = 0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("window=%s", window));
    void'($value$plusargs("dump=%s", dump_file));
    void'($value$plusargs("period_ps=%d", period_ps));
    void'($value$plusargs("slots=%d", stripe_slots));
    void'($value$plusargs("settle=%d", settle_slots));
    void'($value$plusargs("cycles=%d", window_cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (window != "full" && window != "idle")
      $fatal(1, "window must be full or idle, not %0s", window);
    if (settle_slots + window_cycles + 20 > stripe_slots)
      $fatal(1, "the full-load window does not fit in a stripe of %0d slots", stripe_slots);
  end

  // core clock
  initial begin
    #1ns;
    forever begin
      #((period_ps - period_ps / 2) * 1ps);
      clk = 1;
      #((period_ps / 2) * 1ps);
      clk = 0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(string message);
    failures++;
    $display("BENCH FAIL %0s (cycle %0d)", message, cycle);
  endtask

  task automatic finish();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // watchdog
  initial begin
    #(200us);
    fail("watchdog");
    $finish;
  end

  // AXI master
  // Inputs change at the falling core edge, and a step waits for the falling edge that comes
  // just before a rising s_axi_aclk, so the slave's outputs read here are the values that its
  // next edge sees.
  task automatic axi_step();
    do
      @(negedge clk);
    while (s_axi_aclk !== 1'b0);
  endtask

  task automatic axi_write(bit [7:0] address, bit [31:0] data, output bit [1:0] response);
    int waited = 0;
    axi_step();
    s_axi_awaddr <= address;
    s_axi_wdata <= data;
    s_axi_awvalid <= 1;
    s_axi_wvalid <= 1;
    do begin
      axi_step();
      waited++;
    end while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1) && waited < 200);
    axi_step();
    s_axi_awvalid <= 0;
    s_axi_wvalid <= 0;
    while (s_axi_bvalid !== 1'b1 && waited < 400) begin
      axi_step();
      waited++;
    end
    response = s_axi_bresp;
    if (waited >= 400)
      fail($sformatf("write of %02h timed out", address));
  endtask

  task automatic axi_read(bit [7:0] address, output bit [31:0] data);
    int waited = 0;
    axi_step();
    s_axi_araddr <= address;
    s_axi_arvalid <= 1;
    do begin
      axi_step();
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < 200);
    axi_step();
    s_axi_arvalid <= 0;
    while (s_axi_rvalid !== 1'b1 && waited < 400) begin
      axi_step();
      waited++;
    end
    data = s_axi_rdata;
    if (waited >= 400 || s_axi_rresp != 2'b00)
      fail($sformatf("read of %02h timed out or failed", address));
  endtask

  task automatic write_okay(bit [7:0] address, bit [31:0] data);
    bit [1:0] response;
    axi_write(address, data, response);
    if (response != 2'b00)
      fail($sformatf("write of %08h to %02h answered %0d", data, address, response));
  endtask

  task automatic wait_status(bit [31:0] mask, bit [31:0] expected, int limit);
    bit [31:0] status;
    for (int poll = 0; poll < limit; poll++) begin
      axi_read(REG_STATUS, status);
      if ((status & mask) == expected)
        return;
    end
    fail($sformatf("STATUS %08h after %0d polls", status, limit));
  endtask

  // fault map
  int rows [$];
  int row_shift [256];
  int row_spare [256];
  int shift_choices [$] = '{2, 4, 6, 8, 16, 32, 64, 128, 200, 256, 384, 500, 510, 512};

  task automatic fm_write(int slice, bit word, int row, bit [63:0] data);
    wait_status(32'h2, 32'h0, 100);
    write_okay(REG_FM_ADDR, {20'h0, 3'(slice), word, 8'(row)});
    write_okay(REG_FM_WDATA_LO, data[31:0]);
    write_okay(REG_FM_WDATA_HI, data[63:32]);
    write_okay(REG_COMMAND, COMMAND_FM_WRITE);
  endtask

  task automatic load_fault_map();
    bit [63:0] mask;
    bit [63:0] field;
    int row;
    bit taken [256];
    while (rows.size() < rows_used) begin
      row = $urandom_range(255);
      if (!taken[row])
        rows.push_back(row);
      taken[row] = 1;
    end
    foreach (rows[i]) begin
      row = rows[i];
      row_shift[row] = shift_choices[$urandom_range(shift_choices.size() - 1)];
      row_spare[row] = rows[$urandom_range(rows.size() - 1)];
      for (int k = 0; k < SLICES; k++) begin
        for (int c = 0; c < COLUMNS; c++)
          mask[c] = $urandom_range(99) < dead_percent;
        field = '0;
        field[9:0] = 10'(row_shift[row]);
        field[17:10] = 8'(row_spare[row]);
        field[63] = ^{mask, field};
        fm_write(k, 0, row, mask);
        fm_write(k, 1, row, field);
      end
    end
    wait_status(32'h2, 32'h0, 100);
  endtask

  // stripe source
  bit driving = 0;
  int current_row = 0;
  longint accepted = 0;

  function automatic bit [SLICES*SLOT_BITS-1:0] random_pixels();
    bit [SLICES*SLOT_BITS-1:0] pixels;
    for (int p = 0; p < SLICES * COLUMNS; p++)
      pixels[p*PIXEL_BITS +: PIXEL_BITS] = $urandom_range(99) < zero_percent ? 4'd0 : 4'($urandom_range(15, 1));
    return pixels;
  endfunction

  // A slot is offered in every cycle of the stripe. The one shown after a falling edge at which
  // stripe_ready is high is taken at the next rising edge, and a new slot follows it.
  bit taken = 0;

  always @(negedge clk) begin
    if (driving) begin
      if (!stripe_valid || taken) begin
        stripe_valid <= 1;
        stripe_row <= 8'(current_row);
        stripe_pixels <= random_pixels();
        if ($urandom_range(99) < follow_percent)
          current_row = row_spare[current_row];
        else
          current_row = rows[$urandom_range(rows.size() - 1)];
      end
      taken <= stripe_ready === 1'b1;
      if (stripe_ready === 1'b1)
        accepted <= accepted + 1;
    end else begin
      stripe_valid <= 0;
      stripe_pixels <= '0;
      taken <= 0;
    end
  end

  // window
  bit in_window = 0;
  longint window_start_cycle = 0;

  task automatic open_window();
    $display("WINDOW %0s start_ns %0d", window, $rtoi($realtime));
    $dumpfile(dump_file);
    $dumpvars(0, power_tb.dut);
    window_start_cycle = cycle;
    in_window = 1;
  endtask

  task automatic close_window();
    in_window = 0;
    $display("WINDOW %0s end_ns %0d cycles %0d", window, $rtoi($realtime), cycle - window_start_cycle);
    $dumpflush;
  endtask

  // A full-load cycle takes a slot and returns one on every slice, and an idle cycle does
  // neither.
  always @(negedge clk) begin
    if (in_window && window == "full" && (stripe_ready !== 1'b1 || beam_valid !== '1))
      fail($sformatf("full-load cycle without a slot in and out (ready %b, beam_valid %b)", stripe_ready, beam_valid));
    if (in_window && window == "idle" && (stripe_ready !== 1'b0 || beam_valid !== '0 || irq !== 1'b0))
      fail($sformatf("idle cycle with ready %b, beam_valid %b, irq %b", stripe_ready, beam_valid, irq));
  end

  initial begin
    bit [31:0] value;

    // resets
    repeat (24)
      @(negedge clk);
    rst_n <= 1;
    repeat (16)
      @(negedge clk);
    repeat (6)
      axi_step();
    s_axi_aresetn <= 1;
    repeat (2)
      axi_step();
    axi_read(REG_ID, value);
    if (value != 32'h0DCE0001)
      fail($sformatf("ID reads %08h", value));

    load_fault_map();
    $display("note: fault map of %0d rows loaded by cycle %0d", rows.size(), cycle);

    // full load
    write_okay(REG_SLOTS, stripe_slots);
    current_row = rows[0];
    write_okay(REG_COMMAND, COMMAND_START);
    driving = 1;
    wait (accepted >= settle_slots);
    @(negedge clk);
    if (window == "full") begin
      open_window();
      repeat (window_cycles)
        @(negedge clk);
      close_window();
      finish();
    end
    wait (accepted >= stripe_slots);
    @(negedge clk);
    driving = 0;

    // stripe end and counters
    wait_status(32'h5, 32'h4, 2000);
    axi_read(REG_SLOT_COUNT, value);
    if (value != stripe_slots)
      fail($sformatf("SLOT_COUNT %0d, expected %0d", value, stripe_slots));
    axi_read(REG_DEAD_COUNT, value);
    $display("note: DEAD_COUNT %0d", value);
    if (value == 0)
      fail("no dead pixel counted");
    axi_read(REG_REPAIRED_COUNT, value);
    $display("note: REPAIRED_COUNT %0d", value);
    if (value == 0)
      fail("no pixel repaired");

    // idle
    repeat (idle_delay_cycles)
      @(negedge clk);
    open_window();
    repeat (window_cycles)
      @(negedge clk);
    close_window();
    finish();
  end

endmodule
