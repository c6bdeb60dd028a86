module dce_input_stage_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dce_pkg::*;

  localparam int REPORT_LIMIT = 50;

  // ports
  logic clk = 0;
  logic reset_n = 0;
  logic in_valid = 0;
  logic in_start = 0;
  logic [ROW_BITS-1:0] in_row = '0;
  logic [SLOT_BITS-1:0] in_pixels = '0;
  logic ctl_repair_enable = 0;
  logic fm_write = 0;
  logic fm_read = 0;
  logic fm_word = 0;
  logic [ROW_BITS-1:0] fm_addr = '0;
  logic [63:0] fm_wdata = '0;
  wire input_valid;
  wire input_start;
  wire input_enable;
  wire [ROW_BITS-1:0] input_row;
  wire [SLOT_BITS-1:0] input_pixels;
  wire [SLOT_COUNT_BITS-1:0] input_number;
  wire [SHIFT_BITS-1:0] input_elapsed;
  wire loader_write;
  wire loader_read;
  wire loader_word;
  wire [ROW_BITS-1:0] loader_address;
  wire [63:0] loader_data;

  dce_input_stage dut (.*);

  // run control
  string test_name = "random";
  int seed = 1;
  int cycles_wanted = 6000;
  real period_ns = 0.889;
  int period_ps = 889;
  int failures = 0;
  int cycle = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("BENCH FAIL %0s (cycle %0d, test %0s, seed %0d)", message, cycle, test_name, seed);
  endfunction

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    forever begin
      #((period_ps - period_ps / 2) * 1ps);
      clk = 1;
      #((period_ps / 2) * 1ps);
      clk = 0;
    end
  end

  // expected slot registers
  bit in_reset = 1;
  bit after_reset = 0;
  int elapsed = 0;
  int number = 0;
  int saturated_cycles = 0;
  bit expected_valid = 0;
  bit expected_start = 0;
  bit expected_enable = 0;
  bit [ROW_BITS-1:0] expected_row = '0;
  bit [SLOT_BITS-1:0] expected_pixels = '0;
  bit expected_write = 0;
  bit expected_read = 0;
  bit expected_word = 0;
  bit [ROW_BITS-1:0] expected_address = '0;
  bit [63:0] expected_data = '0;

  always @(posedge clk) begin
    cycle++;
    expected_start = in_start;
    expected_enable = ctl_repair_enable;
    expected_row = in_row;
    expected_pixels = in_valid ? in_pixels : '0;
    expected_word = fm_word;
    expected_address = fm_addr;
    expected_data = fm_wdata;
    if (!reset_n) begin
      in_reset = 1;
      elapsed = 0;
      number = 0;
      expected_valid = 0;
      expected_write = 0;
      expected_read = 0;
    end else begin
      if (in_start || in_reset)
        elapsed = 0;
      else if (elapsed < SHIFT_MAX)
        elapsed++;
      if (elapsed == SHIFT_MAX)
        saturated_cycles++;
      in_reset = 0;
      number = (number + 1) % RING_SLOTS;
      expected_valid = in_valid;
      expected_write = fm_write;
      expected_read = fm_read;
    end
  end

  always @(negedge clk) begin
    if (cycle > 0) begin
      if (input_elapsed != SHIFT_BITS'(elapsed))
        fail($sformatf("elapsed count %0d, expected %0d", input_elapsed, elapsed));
      if (input_number != SLOT_COUNT_BITS'(number))
        fail($sformatf("slot number %0d, expected %0d", input_number, number));
      if (input_valid != expected_valid || input_start != expected_start || input_enable != expected_enable
          || input_row != expected_row || input_pixels != expected_pixels)
        fail($sformatf("slot valid %0b start %0b enable %0b row %0d, expected %0b %0b %0b %0d%0s",
                       input_valid, input_start, input_enable, input_row, expected_valid, expected_start,
                       expected_enable, expected_row, input_pixels != expected_pixels ? ", pixels differ" : ""));
      if (loader_write != expected_write || loader_read != expected_read || loader_word != expected_word
          || loader_address != expected_address || loader_data != expected_data)
        fail($sformatf("loader write %0b read %0b word %0b address %0d, expected %0b %0b %0b %0d",
                       loader_write, loader_read, loader_word, loader_address, expected_write,
                       expected_read, expected_word, expected_address));
    end
  end

  // stimulus
  task automatic slot(bit start, bit valid);
    @(negedge clk);
    in_start <= start;
    in_valid <= valid;
    in_row <= ROW_BITS'($urandom);
    for (int i = 0; i < SLOT_BITS / 32; i++)
      in_pixels[32*i +: 32] <= $urandom;
    fm_write <= 0;
    fm_read <= 0;
    fm_word <= 1'($urandom);
    fm_addr <= ROW_BITS'($urandom);
    fm_wdata <= {$urandom, $urandom};
  endtask

  task automatic strobe();
    bit write;
    @(negedge clk);
    in_start <= 0;
    in_valid <= 0;
    write = 1'($urandom);
    fm_write <= write;
    fm_read <= !write;
    fm_word <= 1'($urandom);
    fm_addr <= ROW_BITS'($urandom);
    fm_wdata <= {$urandom, $urandom};
  endtask

  task automatic stripe(int slots, int valid_percent);
    ctl_repair_enable <= 1'($urandom);
    for (int i = 0; i < slots; i++) begin
      slot(i == 0, $urandom_range(99) < valid_percent);
      if ($urandom_range(999) == 0) begin
        reset_n <= 0;
        repeat ($urandom_range(20, 1)) slot(0, 0);
        reset_n <= 1;
      end
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles_wanted));
    void'($urandom(seed));
    repeat (4) slot(0, 0);
    reset_n <= 1;

    while (cycle < cycles_wanted) begin
      int roll;
      roll = $urandom_range(99);
      if (roll < 40)
        stripe($urandom_range(1200, 600), $urandom_range(100));
      else if (roll < 70)
        stripe($urandom_range(40, 1), $urandom_range(100));
      else if (roll < 80)
        repeat ($urandom_range(40, 1)) slot(0, $urandom_range(1));
      else if (roll < 90)
        repeat ($urandom_range(6, 1)) strobe();
      else begin
        reset_n <= 0;
        repeat ($urandom_range(20, 1)) slot(0, 0);
        reset_n <= 1;
      end
    end
    slot(0, 0);
    slot(0, 0);

    if (saturated_cycles == 0)
      fail("the elapsed count never saturated");
    $display("input stage: %0d cycles, %0d at the saturated elapsed count", cycle, saturated_cycles);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  end

  initial begin
    #(1ms);
    $display("BENCH FAIL watchdog at %0t", $time);
    $finish;
  end

endmodule
