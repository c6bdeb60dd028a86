// Unit bench of the sequencer: stripes whose lengths take the 24-bit remaining-slot
// count and slot counter through their whole range, up to the largest SLOTS,
// 2^24 - 1. The chip's bench cannot run such stripes within its budget. The expected
// edges are those of the interface description, sections Stripe and beam ports and
// Update timing, counted from the edge e at which the sequencer takes a start:
// it leaves IDLE at o (e + 1 unless fm_busy holds it), stripe_ready rises at o + 2
// and falls at L, the edge that accepts the SLOTS-th slot, SLOT_COUNT counts the
// slot accepted at a from a + 2, and the stripe has drained at L + 19.
module dce_sequencer_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int REPORT_LIMIT = 50;
  localparam int DRAIN_EDGES = 19;
  localparam int SLOTS_MAX = (1 << 24) - 1;

  // ports
  logic clk = 0;
  logic rst_n = 0;
  logic ready_rst_n = 0;
  logic start_request = 0;
  logic [23:0] slots = '0;
  logic repair_request = 0;
  logic fm_busy = 0;
  logic stripe_valid = 0;
  wire stripe_ready;
  wire stripe_start;
  wire stripe_active;
  wire count_enable;
  wire counter_clear;
  wire done_set;
  wire busy;
  wire [23:0] slot_count;
  wire repair_enable;

  dce_sequencer dut (.*);

  // run control
  string test_name = "full";
  int seed = 1;
  real period_ns = 0.889;
  int period_ps = 889;
  int failures = 0;
  longint cycle = 0;
  longint watchdog_cycles = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("BENCH FAIL %0s (edge %0d, test %0s, seed %0d)", message, cycle, test_name, seed);
  endfunction

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    forever begin
      #((period_ps - period_ps / 2) * 1ps);
      clk = 1;
      cycle++;
      #((period_ps / 2) * 1ps);
      clk = 0;
    end
  end

  // Reference: edges of the current stripe, and slots accepted since it left IDLE.
  // An edge number of -1 means that the edge has not come yet.
  longint take_edge = -1;      // e, the start taken
  longint open_edge = -1;      // o, IDLE left
  longint last_edge = -1;      // L, the SLOTS-th slot accepted
  int stripe_slots = 0;
  int accepted = 0;            // slots accepted at edges up to the current one
  int accepted_1 = 0;          // ... up to the edge before
  int accepted_2 = 0;          // ... up to two edges before
  bit repair_expected = 1;
  bit ready_seen = 0;          // stripe_ready after the current edge
  int stripes_done = 0;
  longint gap_slots = 0;

  // Checks the outputs after edge `cycle`, at the falling clock edge.
  task automatic check_outputs();
    bit open_seen = open_edge >= 0 && cycle >= open_edge;
    bit drained = last_edge >= 0 && cycle >= last_edge + DRAIN_EDGES;
    bit ready_expected = open_seen && cycle >= open_edge + 2 && last_edge < 0;
    bit active_expected = open_seen && !drained;
    bit busy_expected = take_edge >= 0 && cycle >= take_edge && !drained;
    bit enable_expected = open_seen && cycle >= open_edge + 2 && !drained;
    bit done_expected = last_edge >= 0 && cycle == last_edge + DRAIN_EDGES - 1;
    bit start_expected = open_seen && cycle == open_edge + 2;
    int count_expected = open_seen && cycle < open_edge + 2 ? 0 : accepted_2;
    ready_seen = stripe_ready;
    if (stripe_ready !== ready_expected)
      fail($sformatf("stripe_ready %b, expected %b, after %0d of %0d slots", stripe_ready,
                     ready_expected, accepted, stripe_slots));
    if (stripe_active !== active_expected)
      fail($sformatf("stripe_active %b, expected %b", stripe_active, active_expected));
    if (busy !== busy_expected)
      fail($sformatf("busy %b, expected %b", busy, busy_expected));
    if (count_enable !== enable_expected)
      fail($sformatf("count_enable %b, expected %b", count_enable, enable_expected));
    if (done_set !== done_expected)
      fail($sformatf("done_set %b, expected %b", done_set, done_expected));
    if (stripe_start !== start_expected)
      fail($sformatf("stripe_start %b, expected %b", stripe_start, start_expected));
    if (slot_count !== 24'(count_expected))
      fail($sformatf("slot_count %0d, expected %0d, after %0d of %0d slots", slot_count,
                     count_expected, accepted, stripe_slots));
    if (repair_enable !== repair_expected)
      fail($sformatf("repair_enable %b, expected %b", repair_enable, repair_expected));
  endtask

  // One cycle: check the outputs after the current edge, drive the inputs for the
  // next one, and move the reference to it.
  task automatic step(bit start, int length, bit repair, bit hold, bit valid);
    @(negedge clk);
    check_outputs();
    start_request = start;
    slots = 24'(length);
    repair_request = repair;
    fm_busy = hold;
    stripe_valid = valid;
    #1ps;
    // IDLE is left at the next edge when a start was taken and fm_busy is low
    if (counter_clear !== (take_edge >= 0 && open_edge < 0 && !hold))
      fail($sformatf("counter_clear %b with a start %0s", counter_clear,
                     take_edge < 0 ? "not taken" : open_edge < 0 ? "waiting" : "running"));
    accepted_2 = accepted_1;
    accepted_1 = accepted;
    if (start) begin
      take_edge = cycle + 1;
      open_edge = -1;
      last_edge = -1;
      stripe_slots = length;
      repair_expected = repair;
    end else if (take_edge >= 0 && open_edge < 0 && !hold) begin
      open_edge = cycle + 1;
      accepted = 0;
      accepted_1 = 0;
      accepted_2 = 0;
    end else if (valid && ready_seen) begin
      accepted++;
      if (accepted == stripe_slots)
        last_edge = cycle + 1;
    end
    if (!valid && ready_seen)
      gap_slots++;
  endtask

  // stripe_valid low in about one cycle of `gap_in`, in runs of one to three cycles
  int gap_left = 0;
  function automatic bit next_valid(int gap_in);
    if (gap_left > 0) begin
      gap_left--;
      return 0;
    end
    if (gap_in > 0 && $urandom_range(gap_in - 1) == 0) begin
      gap_left = $urandom_range(2);
      return 0;
    end
    return 1;
  endfunction

  // a stripe of `length` slots: the start, `hold_cycles` with fm_busy high, the slots
  // with valid gaps, the drain, and a few idle cycles
  task automatic stripe(int length, int hold_cycles, int gap_in);
    bit repair = 1'($urandom_range(1));
    step(1, length, repair, hold_cycles > 0, 0);
    for (int i = 0; i < hold_cycles; i++)
      step(0, 0, 0, i + 1 < hold_cycles, 0);
    while (last_edge < 0 && cycle < watchdog_cycles)
      step(0, 0, 0, 0, next_valid(gap_in));
    while (cycle < last_edge + DRAIN_EDGES + 2 + $urandom_range(3))
      step(0, 0, 0, 1'($urandom_range(1)), 1'($urandom_range(1)));
    if (last_edge < 0)
      fail($sformatf("stripe of %0d slots did not end, %0d accepted", length, accepted));
    else if (slot_count !== 24'(length))
      fail($sformatf("SLOT_COUNT %0d at the end of a stripe of %0d slots", slot_count, length));
    stripes_done++;
  endtask

  initial begin
    int lengths[$];
    string length_list = "";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    case (test_name)
      // the largest stripe: both upper halves count through every value
      "full": lengths = '{SLOTS_MAX, 1};
      // lengths at the halves' borders and the top bit alone
      "borders": lengths = '{1, 2, 3, 4095, 4096, 4097, 8191, 8192, 8193, 1 << 23, 65535};
      default: fail($sformatf("unknown test %0s", test_name));
    endcase
    foreach (lengths[i])
      watchdog_cycles += 2 * longint'(lengths[i]) + 100;
    repeat (3) step(0, 0, 0, 0, 0);
    rst_n = 1;
    ready_rst_n = 1;
    step(0, 0, 0, 0, 0);
    foreach (lengths[i])
      stripe(lengths[i], $urandom_range(3), 16);
    if (cycle >= watchdog_cycles)
      fail("watchdog");
    foreach (lengths[i])
      length_list = {length_list, i == 0 ? "" : ", ", $sformatf("%0d", lengths[i])};
    $display("sequencer: %0d stripes of %0s slots, %0d valid gaps, %0d edges", stripes_done,
             length_list, gap_slots, cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  end

endmodule
