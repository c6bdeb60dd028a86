module dce_slice_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dce_pkg::*;
  import dce_model_pkg::*;

  localparam int POOL_ROWS = 12;
  localparam int RESET_CYCLES = 16;
  localparam int READ_LATENCY = 3;
  localparam int REPORT_LIMIT = 50;

  // ports
  logic clk = 0;
  logic rst_n = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [SLICE_SCAN_CHAINS-1:0] scan_in = '0;
  wire [SLICE_SCAN_CHAINS-1:0] scan_out;
  logic in_valid = 0;
  logic in_start = 0;
  logic [ROW_BITS-1:0] in_row = '0;
  logic [SLOT_BITS-1:0] in_pixels = '0;
  logic fm_write = 0;
  logic fm_read = 0;
  logic fm_word = 0;
  logic [ROW_BITS-1:0] fm_addr = '0;
  logic [63:0] fm_wdata = '0;
  wire [63:0] fm_rdata;
  wire fm_rvalid;
  logic ctl_repair_enable = 1;
  wire [COUNT_BITS-1:0] stat_dead;
  wire [COUNT_BITS-1:0] stat_repaired;
  wire stat_error;
  wire [ROW_BITS-1:0] stat_row;
  wire out_valid;
  wire [ROW_BITS-1:0] out_row;
  wire [SLOT_BITS-1:0] out_pixels;

  dce_slice dut (.*);

  // run control
  string test_name = "random";
  int seed = 1;
  int stripes_wanted = 16;
  int watchdog_cycles = 60000;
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

  dce_slice_model model;
  initial model = new();

  // slice outputs after the last edge
  bit seen_valid = 0;
  bit [ROW_BITS-1:0] seen_row = '0;
  bit [SLOT_BITS-1:0] seen_pixels = '0;
  bit [COUNT_BITS-1:0] seen_dead = '0;
  bit [COUNT_BITS-1:0] seen_repaired = '0;
  bit seen_error = 0;
  bit [ROW_BITS-1:0] seen_stat_row = '0;
  bit seen_rvalid = 0;
  bit [63:0] seen_rdata = '0;

  always @(negedge clk) begin
    seen_valid = out_valid;
    seen_row = out_row;
    seen_pixels = out_pixels;
    seen_dead = stat_dead;
    seen_repaired = stat_repaired;
    seen_error = stat_error;
    seen_stat_row = stat_row;
    seen_rvalid = fm_rvalid;
    seen_rdata = fm_rdata;
  end

  // the slice stages its reset by one register
  bit staged_reset_n = 1;
  bit judged = 0;
  bit reads_judged = 0;
  int reset_edges = 0;
  int slots_checked = 0;
  int valid_checked = 0;
  int repaired_total = 0;
  int carried_total = 0;
  int resumed_slots = 0;
  bit [63:0] read_expected [int];

  function automatic void compare(slot_output_t expected);
    int dead;
    int repaired;
    dead = int'(seen_dead);
    repaired = int'(seen_repaired);
    if (seen_valid != expected.valid || seen_row != expected.row || seen_stat_row != expected.row
        || seen_pixels != expected.pixels || dead != expected.dead || repaired != expected.repaired
        || seen_error != expected.error) begin
      fail($sformatf("out valid %0b row %0d/%0d dead %0d repaired %0d error %0b, expected %0b row %0d dead %0d repaired %0d error %0b%0s",
                     seen_valid, seen_row, seen_stat_row, dead, repaired, seen_error, expected.valid, expected.row,
                     expected.dead, expected.repaired, expected.error,
                     seen_pixels != expected.pixels ? ", pixels differ" : ""));
    end
    slots_checked++;
    if (expected.valid)
      valid_checked++;
    repaired_total += expected.repaired;
    carried_total += expected.repaired_carried;
  endfunction

  always @(posedge clk) begin
    slot_input_t slot;
    slot_output_t expected;
    bit in_reset;
    cycle++;
    in_reset = !staged_reset_n;
    staged_reset_n = rst_n;

    // read data, 3 cycles after the strobe
    if (reads_judged) begin
      if (read_expected.exists(cycle - 1)) begin
        if (!seen_rvalid || seen_rdata != read_expected[cycle - 1])
          fail($sformatf("fault-map read gave valid %0b data %h, expected %h", seen_rvalid, seen_rdata,
                         read_expected[cycle - 1]));
        read_expected.delete(cycle - 1);
      end else if (seen_rvalid || seen_rdata != 0) begin
        fail($sformatf("fm_rvalid %0b fm_rdata %h with no read", seen_rvalid, seen_rdata));
      end
    end

    reads_judged = judged;
    slot.valid = in_valid;
    slot.start = in_start;
    slot.row = in_row;
    slot.pixels = in_pixels;
    slot.tag = cycle;
    // out_ shows the last slot once more, then clears from the staged reset's first edge on
    if (in_reset) begin
      reset_edges++;
      if (reset_edges == 1 && !judged) begin
        judged = 1;
      end else if (reset_edges == 1) begin
        expected = model.clock(dce_top_model::idle_input(), 1'b0);
        compare(expected);
      end else begin
        compare(dce_slice_model::idle_output());
      end
      model.reset();
      read_expected.delete();
    end else begin
      reset_edges = 0;
      expected = model.clock(slot, ctl_repair_enable);
      if (judged)
        compare(expected);
      if (fm_write)
        model.write_map(fm_word, fm_addr, fm_wdata);
      if (fm_read)
        read_expected[cycle + READ_LATENCY - 1] = model.read_map(fm_word, fm_addr);
    end
  end

  // fault map of the stripe's rows
  int pool [POOL_ROWS];
  int shift = 2;
  int zero_percent = 50;
  int valid_percent = 80;
  bit [ROW_BITS-1:0] last_spare = '0;

  function automatic bit [63:0] random_mask();
    bit [63:0] mask;
    int roll;
    int first;
    mask = '0;
    roll = $urandom_range(99);
    if (roll < 40) begin
      repeat ($urandom_range(4, 1)) mask[$urandom_range(63)] = 1;
    end else if (roll < 60) begin
      first = $urandom_range(63);
      for (int c = first; c < first + $urandom_range(12, 2) && c < COLUMNS; c++)
        mask[c] = 1;
    end else if (roll < 75) begin
      mask = {$urandom, $urandom} & {$urandom, $urandom};
    end else if (roll < 85) begin
      mask[0] = 1;
      mask[63] = $urandom_range(1);
    end
    return mask;
  endfunction

  function automatic bit [63:0] random_field(bit [63:0] mask, int own_shift, int spare);
    bit [63:0] field;
    int roll;
    field = '0;
    field[FIELD_SHIFT_LSB +: SHIFT_BITS] = SHIFT_BITS'(own_shift);
    field[FIELD_SPARE_LSB +: ROW_BITS] = ROW_BITS'(spare);
    roll = $urandom_range(99);
    if (roll < 4)
      field[FIELD_SHIFT_LSB] = 1;
    else if (roll < 7)
      field[FIELD_SHIFT_LSB +: SHIFT_BITS] = SHIFT_BITS'(SHIFT_MAX + 2 * $urandom_range(255, 1));
    else if (roll < 10)
      field[$urandom_range(FIELD_PARITY - 1, FIELD_RESERVED_LSB)] = 1;
    field[FIELD_PARITY] = ^{mask, field[FIELD_PARITY-1:0]};
    if (roll >= 10 && roll < 13)
      field[FIELD_PARITY] = !field[FIELD_PARITY];
    return field;
  endfunction

  // stimulus, one slot per cycle
  task automatic drive(bit valid, bit start, bit [ROW_BITS-1:0] row);
    @(negedge clk);
    in_valid <= valid;
    in_start <= start;
    in_row <= valid ? row : ROW_BITS'($urandom);
    for (int c = 0; c < COLUMNS; c++)
      in_pixels[PIXEL_BITS*c +: PIXEL_BITS] <= $urandom_range(99) < zero_percent ? 4'd0 : 4'($urandom_range(15, 1));
    fm_write <= 0;
    fm_read <= 0;
  endtask

  task automatic strobe(bit write, bit word, int row, bit [63:0] data);
    @(negedge clk);
    in_valid <= 0;
    in_start <= 0;
    fm_write <= write;
    fm_read <= !write;
    fm_word <= word;
    fm_addr <= ROW_BITS'(row);
    fm_wdata <= data;
  endtask

  task automatic reset_slice(int cycles);
    @(negedge clk);
    in_valid <= 0;
    in_start <= 0;
    fm_write <= 0;
    fm_read <= 0;
    rst_n <= 0;
    repeat (cycles) drive(0, 0, 0);
    rst_n <= 1;
    repeat (2) drive(0, 0, 0);
  endtask

  task automatic prepare_stripe();
    int roll;
    roll = $urandom_range(99);
    if (roll < 20)
      shift = 2;
    else if (roll < 30)
      shift = 4;
    else if (roll < 45)
      shift = SHIFT_MAX;
    else
      shift = 2 * $urandom_range(SHIFT_MAX / 2 - 1, 3);
    zero_percent = $urandom_range(70, 30);
    valid_percent = $urandom_range(100, 60);
    for (int i = 0; i < POOL_ROWS; i++) begin
      bit unique_row;
      do begin
        pool[i] = $urandom_range(255);
        unique_row = 1;
        for (int j = 0; j < i; j++)
          if (pool[j] == pool[i])
            unique_row = 0;
      end while (!unique_row);
    end

    // spares point into the pool, so carries can be accepted
    for (int i = 0; i < POOL_ROWS; i++) begin
      bit [63:0] mask;
      bit [63:0] field;
      mask = random_mask();
      field = random_field(mask, $urandom_range(99) < 20 ? 0 : shift, pool[$urandom_range(POOL_ROWS - 1)]);
      strobe(1, 0, pool[i], mask);
      strobe(1, 1, pool[i], field);
    end
    repeat ($urandom_range(4)) strobe(0, $urandom_range(1), pool[$urandom_range(POOL_ROWS - 1)], '0);
    ctl_repair_enable <= $urandom_range(99) < 85;
    last_spare = ROW_BITS'(pool[0]);
    repeat ($urandom_range(READ_LATENCY + 3, 1)) drive(0, 0, 0);
  endtask

  function automatic bit [ROW_BITS-1:0] next_row();
    bit [ROW_BITS-1:0] row;
    if ($urandom_range(99) < 35)
      row = last_spare;
    else
      row = ROW_BITS'(pool[$urandom_range(POOL_ROWS - 1)]);
    last_spare = model.read_map(1, row) >> FIELD_SPARE_LSB;
    return row;
  endfunction

  task automatic run_stripe(int slots, bit with_reset);
    int reset_at;
    reset_at = with_reset ? $urandom_range(slots - 1) : -1;
    for (int i = 0; i < slots; i++) begin
      if (i == reset_at) begin
        reset_slice($urandom_range(RESET_CYCLES + 8, RESET_CYCLES));
        if ($urandom_range(99) < 30) begin
          drive($urandom_range(1), 1, next_row());
          continue;
        end
        resumed_slots += slots - i;
      end
      drive($urandom_range(99) < valid_percent, i == 0, next_row());
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stripes=%d", stripes_wanted));
    void'($urandom(seed));
    if (test_name != "random" && test_name != "resets") begin
      fail($sformatf("unknown test %0s", test_name));
      stripes_wanted = 0;
    end
    reset_slice(RESET_CYCLES);

    for (int stripe = 0; stripe < stripes_wanted && cycle < watchdog_cycles; stripe++) begin
      int slots;
      prepare_stripe();
      slots = $urandom_range(99) < 40 ? $urandom_range(SHIFT_MAX + 300, shift + 8) : $urandom_range(60, 4);
      run_stripe(slots, test_name == "resets" && $urandom_range(99) < 70);
      repeat ($urandom_range(8)) drive(0, 0, 0);
    end
    repeat (SLICE_STAGES + READ_LATENCY + 2) drive(0, 0, 0);

    if (cycle >= watchdog_cycles)
      fail("watchdog");
    if (model.model_errors != 0)
      fail($sformatf("the model found %0d reads of ring positions not written in the stripe", model.model_errors));
    if (repaired_total == 0)
      fail("no pixel was repaired");
    if (test_name == "resets" && resumed_slots == 0)
      fail("no stripe went on after a reset");
    $display("slice: %0d slots checked, %0d valid, %0d pixels repaired, %0d of them carried, %0d slots after a reset without a start, %0d cycles",
             slots_checked, valid_checked, repaired_total, carried_total, resumed_slots, cycle);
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
