module dce_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dce_pkg::*;
  import dce_model_pkg::*;

  // register map
  localparam bit [7:0] REG_CTRL = 8'h00;
  localparam bit [7:0] REG_COMMAND = 8'h04;
  localparam bit [7:0] REG_STATUS = 8'h08;
  localparam bit [7:0] REG_SLOTS = 8'h0C;
  localparam bit [7:0] REG_FM_ADDR = 8'h10;
  localparam bit [7:0] REG_FM_WDATA_LO = 8'h14;
  localparam bit [7:0] REG_FM_WDATA_HI = 8'h18;
  localparam bit [7:0] REG_FM_RDATA_LO = 8'h1C;
  localparam bit [7:0] REG_FM_RDATA_HI = 8'h20;
  localparam bit [7:0] REG_DEAD_COUNT = 8'h24;
  localparam bit [7:0] REG_REPAIRED_COUNT = 8'h28;
  localparam bit [7:0] REG_UNREPAIRED_COUNT = 8'h2C;
  localparam bit [7:0] REG_ERROR_COUNT = 8'h30;
  localparam bit [7:0] REG_ERROR_ROW = 8'h34;
  localparam bit [7:0] REG_SLOT_COUNT = 8'h38;
  localparam bit [7:0] REG_ID = 8'h3C;
  localparam bit [31:0] ID_VALUE = 32'h0DCE0001;

  localparam bit [31:0] COMMAND_START = 32'h1;
  localparam bit [31:0] COMMAND_FM_WRITE = 32'h2;
  localparam bit [31:0] COMMAND_FM_READ = 32'h4;
  localparam bit [31:0] COMMAND_CLEAR = 32'h8;

  localparam int STATUS_BUSY = 0;
  localparam int STATUS_FM_BUSY = 1;
  localparam int STATUS_DONE = 2;
  localparam int STATUS_ERROR = 3;
  localparam int STATUS_COMMAND_ERROR = 4;
  localparam int STATUS_CORE_RESET = 5;

  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int ABORTED = -1;

  // minimum reset lengths and bounds taken from the specification
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES = 4;
  localparam int DRAIN_CYCLES = 12;
  localparam int READY_RESET_BOUND = 6;
  localparam int AXI_TIMEOUT = 400;
  localparam int REPORT_LIMIT = 100;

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
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .beam_valid(beam_valid),
    .beam_row(beam_row),
    .beam_pixels(beam_pixels)
  );

  // run control
  string test_name = "workload";
  int seed = 1;
  int failures = 0;
  int cycle = 0;
  int watchdog_cycles = 100000;
  real period_ns = 0.889;
  int period_ps = 889;
  int skew_ps = 111;

  dce_top_model model;

  function automatic void fail(string message);

    failures++;
    if (failures <= REPORT_LIMIT)
      $display("BENCH FAIL %0s (cycle %0d, test %0s, seed %0d)", message, cycle, test_name, seed);
  endfunction

  function automatic void note(string message);

    $display("note: %0s", message);
  endfunction

  // core clock from +period_ns
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    skew_ps = period_ps / 8;
    forever begin
      #((period_ps - period_ps / 2) * 1ps);
      clk = 1;
      #((period_ps / 2) * 1ps);
      clk = 0;
    end
  end

  // DUT outputs and own AXI drives as seen before the coming edge
  bit snap_awready;
  bit snap_wready;
  bit snap_bvalid;
  bit [1:0] snap_bresp;
  bit snap_arready;
  bit snap_rvalid;
  bit [31:0] snap_rdata;
  bit [1:0] snap_rresp;
  bit snap_irq;
  bit snap_awvalid;
  bit snap_wvalid;
  bit snap_bready;
  bit snap_arvalid;
  bit snap_rready;
  bit snap_aresetn;

  // core reset control, owned by the core-cycle process
  int core_reset_hold = 24;
  int core_reset_age = 0;
  int core_resets_done = 0;
  int core_release_cycle = 0;
  bit reset_window = 1;
  bit checking = 0;
  bit [SLICES-1:0] cut = '0;

  // stripe driver
  typedef struct {
    bit [ROW_BITS-1:0] row;
    bit [SLICES*SLOT_BITS-1:0] pixels;
  } planned_slot_t;

  planned_slot_t plan [$];
  int gap_percent = 0;
  int idle_valid_percent = 50;
  bit first_slot_gap = 0;
  int plan_overruns = 0;

  // stripe state
  bit ready_previous = 0;
  bit stripe_running = 0;
  int stripes_started = 0;
  int slots_register = 0;
  int stripe_target = 0;
  int accepted = 0;
  int last_accept_cycle = 0;
  int drain_left = 0;
  bit model_stripe_active = 0;
  int accepted_cycles [$];
  int out_index [SLICES];
  int start_tokens [$];
  int consumed_tokens [$];
  int next_token = 1;

  // loader writes wait in the model until no stripe is active
  typedef struct {
    int slice;
    bit word;
    bit [7:0] row;
    bit [63:0] data;
  } map_write_t;

  map_write_t map_writes [$];

  // figures
  bit measure = 0;
  int measure_first = -1;
  int measure_last = -1;
  longint measure_pixels = 0;
  int latency_straight = -1;
  int latency_repaired = -1;
  int latency_carried = -1;
  longint pixels_repaired = 0;
  longint pixels_carried = 0;
  longint slots_checked = 0;
  int measure_first_ns = 0;
  int measure_last_ns = 0;

  // AXI master state
  bit fixed_timing = 0;
  int write_accepts = 0;
  int core_releases_before = 0;

  // core cycle: sample, reset control, stripe drive, model, compare
  always @(negedge clk) begin
    cycle++;
    take_snapshot();
    core_reset_control();
    stripe_cycle();
  end

  function automatic void take_snapshot();

    snap_awready = s_axi_awready;
    snap_wready = s_axi_wready;
    snap_bvalid = s_axi_bvalid;
    snap_bresp = s_axi_bresp;
    snap_arready = s_axi_arready;
    snap_rvalid = s_axi_rvalid;
    snap_rdata = s_axi_rdata;
    snap_rresp = s_axi_rresp;
    snap_irq = irq;
    snap_awvalid = s_axi_awvalid;
    snap_wvalid = s_axi_wvalid;
    snap_bready = s_axi_bready;
    snap_arvalid = s_axi_arvalid;
    snap_rready = s_axi_rready;
    snap_aresetn = s_axi_aresetn;
  endfunction

  function automatic void core_reset_control();

    if (core_reset_hold > 0) begin
      if (rst_n) begin
        core_reset_age = 0;
        reset_window = 1;
        cut = '0;
      end
      if (rst_n)
        note($sformatf("rst_n low at cycle %0d for %0d cycles", cycle, core_reset_hold));
      rst_n = 0;
      core_reset_hold--;
      core_reset_age++;
    end else if (!rst_n) begin
      rst_n = 1;
      reset_window = 0;
      checking = 1;
      cut = '0;
      model.reset();
      ready_previous = 0;
      stripe_running = 0;
      model_stripe_active = 0;
      drain_left = 0;
      accepted = 0;
      accepted_cycles.delete();
      start_tokens.delete();
      plan.delete();
      core_resets_done++;
      core_release_cycle = cycle;
    end else if (reset_window) begin
      core_reset_age++;
    end
  endfunction

  function automatic planned_slot_t random_slot();

    planned_slot_t result;
    result.row = rows_in_use.size() > 0 ? rows_in_use[$urandom_range(rows_in_use.size() - 1)] : 8'd0;
    result.pixels = random_pixels(50);
    return result;
  endfunction

  function automatic void stripe_cycle();

    bit ready;
    bit valid;
    bit [ROW_BITS-1:0] row;
    bit [SLICES*SLOT_BITS-1:0] pixels;
    bit start;
    int token;

    ready = stripe_ready;
    start = ready && !ready_previous;

    // ready protocol
    if (checking) begin
      if (reset_window && core_reset_age > READY_RESET_BOUND && ready)
        fail("stripe_ready high during core reset");
      if (start) begin
        if (reset_window && core_reset_age > READY_RESET_BOUND)
          fail("stripe started during core reset");
        if (start_tokens.size() == 0)
          fail("stripe_ready rose without an accepted START");
        else begin
          token = start_tokens.pop_front();
          consumed_tokens.push_back(token);
        end
        stripe_running = 1;
        stripes_started++;
        stripe_target = slots_register;
        accepted = 0;
        accepted_cycles.delete();
        for (int k = 0; k < SLICES; k++)
          out_index[k] = 0;
        model_stripe_active = 1;
        drain_left = 0;
      end
      if (ready && !start && stripe_running && accepted >= stripe_target)
        fail($sformatf("stripe_ready still high after %0d of %0d slots", accepted, stripe_target));
      if (!ready && ready_previous) begin
        if (accepted != stripe_target && !reset_window)
          fail($sformatf("stripe_ready fell after %0d of %0d slots", accepted, stripe_target));
        stripe_running = 0;
        drain_left = DRAIN_CYCLES;
      end
    end

    // drive the next slot
    if (ready && stripe_running && !(start && first_slot_gap) && $urandom_range(99) >= gap_percent) begin
      valid = 1;
      if (plan.size() == 0) begin
        plan.push_back(random_slot());
        plan_overruns++;
      end
      row = plan[0].row;
      pixels = plan[0].pixels;
      void'(plan.pop_front());
    end else begin
      valid = !ready && $urandom_range(99) < idle_valid_percent;
      row = $urandom_range(255);
      pixels = {SLICES*SLOT_BITS/32{$urandom}};
    end
    stripe_valid = valid;
    stripe_row = row;
    stripe_pixels = pixels;
    if (valid && ready && stripe_running) begin
      accepted++;
      accepted_cycles.push_back(cycle);
      last_accept_cycle = cycle;
    end

    // model and comparison
    model.clock(valid, ready, row, pixels, cycle);
    compare_beam();
    ready_previous = ready;

    // loader writes reach the model once the stripe has drained
    if (drain_left > 0) begin
      drain_left--;
      if (drain_left == 0)
        model_stripe_active = 0;
    end
    if (!model_stripe_active) begin
      while (map_writes.size() > 0) begin
        model.write_map(map_writes[0].slice, map_writes[0].word, map_writes[0].row, map_writes[0].data);
        void'(map_writes.pop_front());
      end
    end
  endfunction

  // every beam port slot against the model
  function automatic void compare_beam();
    slot_output_t expected;
    bit valid;
    bit [ROW_BITS-1:0] row;
    bit [SLOT_BITS-1:0] pixels;
    bit match;
    int index;

    if (measure && beam_valid != '0) begin
      if (measure_first < 0) begin
        measure_first = cycle;
        measure_first_ns = $rtoi($realtime);
      end
      measure_last = cycle;
      measure_last_ns = $rtoi($realtime);
      measure_pixels += COLUMNS * $countones(beam_valid);
    end
    if (!checking)
      return;

    for (int k = 0; k < SLICES; k++) begin
      expected = model.outputs[k];
      valid = beam_valid[k];
      row = beam_row[ROW_BITS*k +: ROW_BITS];
      pixels = beam_pixels[SLOT_BITS*k +: SLOT_BITS];
      if ($isunknown({beam_valid[k], beam_row[ROW_BITS*k +: ROW_BITS], beam_pixels[SLOT_BITS*k +: SLOT_BITS]}))
        fail($sformatf("slice %0d beam output unknown", k));
      if (!valid && (row != 0 || pixels != 0))
        fail($sformatf("slice %0d beam_row/beam_pixels not 0 while beam_valid is 0: row %0h pixels %0h", k, row, pixels));
      match = valid == expected.valid && row == expected.row && pixels == expected.pixels;
      if (reset_window) begin
        if (!valid && row == 0 && pixels == 0) begin
          if (!match)
            cut[k] = 1;
        end else if (cut[k] || !match)
          fail($sformatf("slice %0d output during core reset: expected the model slot or 0, seen valid %0b row %0h", k, valid, row));
        continue;
      end
      if (!match) begin
        fail($sformatf("slice %0d beam mismatch: expected valid %0b row %0h, seen valid %0b row %0h",
                       k, expected.valid, expected.row, valid, row));
        if (pixels != expected.pixels && failures <= REPORT_LIMIT)
          report_pixels(k, expected.pixels, pixels);
        continue;
      end
      if (valid) begin
        slots_checked++;
        index = out_index[k];
        out_index[k]++;
        if (index < accepted_cycles.size() && cycle - accepted_cycles[index] > latency_straight)
          latency_straight = cycle - accepted_cycles[index];
        if (expected.repaired_new > 0) begin
          pixels_repaired += expected.repaired_new;
          if (cycle - expected.tag + expected.lag_new_max > latency_repaired)
            latency_repaired = cycle - expected.tag + expected.lag_new_max;
        end
        if (expected.repaired_carried > 0) begin
          pixels_carried += expected.repaired_carried;
          if (cycle - expected.tag + expected.lag_carried_max > latency_carried)
            latency_carried = cycle - expected.tag + expected.lag_carried_max;
        end
      end
    end
  endfunction

  function automatic void report_pixels(int slice, bit [SLOT_BITS-1:0] expected, bit [SLOT_BITS-1:0] seen);

    string text = "";
    int shown = 0;
    for (int c = 0; c < COLUMNS && shown < 8; c++) begin
      if (expected[PIXEL_BITS*c +: PIXEL_BITS] != seen[PIXEL_BITS*c +: PIXEL_BITS]) begin
        text = {text, $sformatf(" col %0d exp %0h seen %0h;", c, expected[PIXEL_BITS*c +: PIXEL_BITS], seen[PIXEL_BITS*c +: PIXEL_BITS])};
        shown++;
      end
    end
    $display("      slice %0d pixels:%0s", slice, text);
  endfunction

  // AXI edge with a small hold so that drives never race the edge
  task automatic axi_edge();
    @(posedge s_axi_aclk);
    #(skew_ps * 1ps);
  endtask

  task automatic core_edge();

    @(posedge clk);
    #(skew_ps * 1ps);
  endtask

  task automatic wait_cycles(int count);

    repeat (count) core_edge();
  endtask

  function automatic int random_delay();

    int roll = $urandom_range(99);
    if (fixed_timing || roll < 60)
      return 0;
    if (roll < 85)
      return 1;
    return $urandom_range(3, 2);
  endfunction

  // AXI protocol monitor
  bit monitor_reset_previous = 1;
  int monitor_reset_edges = 0;
  bit monitor_bvalid_previous = 0;
  bit monitor_bready_previous = 0;
  bit [1:0] monitor_bresp_previous = 0;
  bit monitor_rvalid_previous = 0;
  bit monitor_rready_previous = 0;
  bit [31:0] monitor_rdata_previous = 0;
  bit [1:0] monitor_rresp_previous = 0;
  int monitor_writes = 0;
  int monitor_aw = 0;
  int monitor_w = 0;
  int monitor_b = 0;
  int monitor_ar = 0;
  int monitor_r = 0;

  always begin
    axi_edge();
    axi_monitor();
  end

  function automatic void axi_monitor();

    if (!checking && core_resets_done == 0)
      return;
    if (monitor_reset_previous) begin
      if (snap_awready || snap_wready || snap_arready || snap_bvalid || snap_rvalid)
        fail($sformatf("AXI ready or valid high after %0d edges of AXI reset: awready %0b wready %0b arready %0b bvalid %0b rvalid %0b",
                       monitor_reset_edges, snap_awready, snap_wready, snap_arready, snap_bvalid, snap_rvalid));
      if (monitor_reset_edges >= 3 && snap_irq)
        fail("irq high in AXI reset");
    end else begin
      if (monitor_bvalid_previous && !monitor_bready_previous && (!snap_bvalid || snap_bresp != monitor_bresp_previous))
        fail("bvalid or bresp changed before bready");
      if (monitor_rvalid_previous && !monitor_rready_previous
          && (!snap_rvalid || snap_rdata != monitor_rdata_previous || snap_rresp != monitor_rresp_previous))
        fail("rvalid, rdata or rresp changed before rready");
    end

    if (!snap_aresetn) begin
      monitor_aw = 0;
      monitor_w = 0;
      monitor_b = 0;
      monitor_ar = 0;
      monitor_r = 0;
      monitor_reset_edges++;
    end else begin
      monitor_reset_edges = 0;
      if (snap_bvalid && monitor_b >= monitor_aw)
        fail("bvalid without an accepted write address");
      if (snap_bvalid && monitor_b >= monitor_w)
        fail("bvalid without accepted write data");
      if (snap_rvalid && monitor_r >= monitor_ar)
        fail("rvalid without an accepted read address");
      if (snap_awvalid && snap_awready)
        monitor_aw++;
      if (snap_wvalid && snap_wready)
        monitor_w++;
      if (snap_bvalid && snap_bready)
        monitor_b++;
      if (snap_arvalid && snap_arready)
        monitor_ar++;
      if (snap_rvalid && snap_rready)
        monitor_r++;
    end
    monitor_reset_previous = !snap_aresetn;
    monitor_bvalid_previous = snap_bvalid;
    monitor_bready_previous = snap_bready;
    monitor_bresp_previous = snap_bresp;
    monitor_rvalid_previous = snap_rvalid;
    monitor_rready_previous = snap_rready;
    monitor_rdata_previous = snap_rdata;
    monitor_rresp_previous = snap_rresp;
  endfunction

  // AXI master: write and read, each at most once at a time
  int write_accept_cycle = 0;
  int read_accept_cycle = 0;
  bit axi_abort = 0;

  task automatic axi_drop();

    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
    s_axi_arvalid = 0;
    s_axi_rready = 0;
  endtask

  task automatic axi_write_engine(input bit [7:0] address, input bit [31:0] data, input bit [3:0] strobe,
                                  output int response, input bit align);

    bit aw_done = 0;
    bit w_done = 0;
    int aw_wait;
    int w_wait;
    int b_wait;
    int guard = 0;
    int token = 0;

    response = ABORTED;
    if (align)
      axi_edge();
    if (!s_axi_aresetn)
      return;
    aw_wait = random_delay();
    w_wait = random_delay();
    b_wait = random_delay();
    forever begin
      if (!aw_done) begin
        if (aw_wait == 0) begin
          s_axi_awvalid = 1;
          s_axi_awaddr = address;
        end else
          aw_wait--;
      end
      if (!w_done) begin
        if (w_wait == 0) begin
          s_axi_wvalid = 1;
          s_axi_wdata = data;
          s_axi_wstrb = strobe;
        end else
          w_wait--;
      end
      axi_edge();
      if (!s_axi_aresetn || axi_abort) begin
        axi_drop();
        return;
      end
      if (s_axi_awvalid && snap_awready) begin
        aw_done = 1;
        s_axi_awvalid = 0;
        s_axi_awaddr = $urandom;
      end
      if (s_axi_wvalid && snap_wready) begin
        w_done = 1;
        s_axi_wvalid = 0;
        s_axi_wdata = $urandom;
        s_axi_wstrb = $urandom;
      end
      if (aw_done && w_done)
        break;
      if (++guard > AXI_TIMEOUT) begin
        fail($sformatf("AXI write to %02h not accepted", address));
        axi_drop();
        return;
      end
    end
    write_accept_cycle = cycle;
    write_accepts++;
    if (address == REG_COMMAND && data == COMMAND_START && strobe == 4'hF) begin
      token = next_token++;
      start_tokens.push_back(token);
    end

    guard = 0;
    forever begin
      if (b_wait == 0)
        s_axi_bready = 1;
      else
        b_wait--;
      axi_edge();
      if (!s_axi_aresetn || axi_abort) begin
        axi_drop();
        return;
      end
      if (s_axi_bready && snap_bvalid) begin
        response = snap_bresp;
        s_axi_bready = 0;
        break;
      end
      if (++guard > AXI_TIMEOUT) begin
        fail($sformatf("AXI write to %02h got no response", address));
        axi_drop();
        return;
      end
    end

    // a refused START must not have started anything
    if (token != 0 && response != OKAY) begin
      foreach (consumed_tokens[i])
        if (consumed_tokens[i] == token)
          fail("a START answered with SLVERR started a stripe");
      foreach (start_tokens[i])
        if (start_tokens[i] == token) begin
          start_tokens.delete(i);
          break;
        end
    end
  endtask

  task automatic axi_read_engine(input bit [7:0] address, output bit [31:0] data, output int response, input bit align);

    int ar_wait;
    int r_wait;
    int guard = 0;

    response = ABORTED;
    data = '0;
    if (align)
      axi_edge();
    if (!s_axi_aresetn)
      return;
    ar_wait = random_delay();
    r_wait = random_delay();
    forever begin
      if (ar_wait == 0) begin
        s_axi_arvalid = 1;
        s_axi_araddr = address;
      end else
        ar_wait--;
      axi_edge();
      if (!s_axi_aresetn || axi_abort) begin
        axi_drop();
        return;
      end
      if (s_axi_arvalid && snap_arready) begin
        s_axi_arvalid = 0;
        s_axi_araddr = $urandom;
        break;
      end
      if (++guard > AXI_TIMEOUT) begin
        fail($sformatf("AXI read of %02h not accepted", address));
        axi_drop();
        return;
      end
    end
    read_accept_cycle = cycle;

    guard = 0;
    forever begin
      if (r_wait == 0)
        s_axi_rready = 1;
      else
        r_wait--;
      axi_edge();
      if (!s_axi_aresetn || axi_abort) begin
        axi_drop();
        return;
      end
      if (s_axi_rready && snap_rvalid) begin
        response = snap_rresp;
        data = snap_rdata;
        s_axi_rready = 0;
        break;
      end
      if (++guard > AXI_TIMEOUT) begin
        fail($sformatf("AXI read of %02h got no data", address));
        axi_drop();
        return;
      end
    end
    if (response != OKAY && data != 0)
      fail($sformatf("AXI read of %02h answered %0d with data %08h, expected 0", address, response, data));
  endtask

  // one process per AXI direction holds the handshake code, so that callers stay small
  typedef struct {
    bit [7:0] address;
    bit [31:0] data;
    bit [3:0] strobe;
    bit align;
  } axi_request_t;

  axi_request_t write_requests [$];
  axi_request_t read_requests [$];
  int write_requested = 0;
  int write_completed = 0;
  int write_result = 0;
  int read_requested = 0;
  int read_completed = 0;
  int read_result = 0;
  bit [31:0] read_result_data = 0;

  initial begin
    axi_request_t request;
    int response;
    forever begin
      wait (write_requests.size() > 0);
      request = write_requests.pop_front();
      axi_write_engine(request.address, request.data, request.strobe, response, request.align);
      write_result = response;
      write_completed++;
    end
  end

  initial begin
    axi_request_t request;
    int response;
    bit [31:0] data;
    forever begin
      wait (read_requests.size() > 0);
      request = read_requests.pop_front();
      axi_read_engine(request.address, data, response, request.align);
      read_result = response;
      read_result_data = data;
      read_completed++;
    end
  end

  bit [2:0] ctrl_register = 3'b001;
  bit fm_cache_valid = 0;
  bit fm_data_valid = 0;
  bit [31:0] fm_address_cache = 0;
  bit [31:0] fm_low_cache = 0;
  bit [31:0] fm_high_cache = 0;
  int rows_in_use [$];
  bit [63:0] scenario_mask [SLICES][256];
  bit [63:0] scenario_field [SLICES][256];
  int row_shift [256];
  int row_spare [256];
  int shift_choices [$];
  int dead_percent = 10;
  int error_percent = 0;
  bit edge_columns = 0;

  function automatic bit [3:0] random_pixel(int zero_percent);

    if ($urandom_range(99) < zero_percent)
      return 4'd0;
    return 4'($urandom_range(15, 1));
  endfunction

  function automatic bit [SLICES*SLOT_BITS-1:0] random_pixels(int zero_percent);

    bit [SLICES*SLOT_BITS-1:0] result;
    for (int c = 0; c < SLICES * COLUMNS; c++)
      result[PIXEL_BITS*c +: PIXEL_BITS] = random_pixel(zero_percent);
    return result;
  endfunction

  // Sequences are static class tasks because Verilator copies a module task into every caller,
  // which made the bench too large to compile in reasonable time.
  class bench;

  static task axi_write(input bit [7:0] address, input bit [31:0] data, input bit [3:0] strobe,
                           output int response, input bit align = 1);
    axi_request_t request;
    int ticket;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.align = align;
    ticket = ++write_requested;
    write_requests.push_back(request);
    wait (write_completed == ticket);
    response = write_result;
  endtask

  static task axi_read(input bit [7:0] address, output bit [31:0] data, output int response, input bit align = 1);
    axi_request_t request;
    int ticket;
    request.address = address;
    request.data = '0;
    request.strobe = '0;
    request.align = align;
    ticket = ++read_requested;
    read_requests.push_back(request);
    wait (read_completed == ticket);
    response = read_result;
    data = read_result_data;
  endtask

  static task write_expect(bit [7:0] address, bit [31:0] data, int expected = OKAY, bit [3:0] strobe = 4'hF);

    int response;
    axi_write(address, data, strobe, response);
    if (response != expected)
      fail($sformatf("write %08h to %02h (wstrb %h): response %0d, expected %0d", data, address, strobe, response, expected));
    if (address == REG_SLOTS && strobe == 4'hF && response == OKAY)
      slots_register = data[23:0];
    if (address == REG_CTRL && strobe == 4'hF && response == OKAY)
      ctrl_register = data[2:0];
  endtask

  static task read_expect(bit [7:0] address, bit [31:0] expected, bit [31:0] mask = 32'hFFFFFFFF, int expected_response = OKAY);

    bit [31:0] data;
    int response;
    axi_read(address, data, response);
    if (response != expected_response)
      fail($sformatf("read of %02h: response %0d, expected %0d", address, response, expected_response));
    else if ((data & mask) != (expected & mask))
      fail($sformatf("read of %02h: %08h, expected %08h (mask %08h)", address, data, expected, mask));
  endtask

  static task read_register(bit [7:0] address, output bit [31:0] data);

    int response;
    axi_read(address, data, response);
    if (response != OKAY)
      fail($sformatf("read of %02h: response %0d", address, response));
  endtask

  // register shadows

  static task status_read(output bit [31:0] status);

    read_register(REG_STATUS, status);
  endtask

  static task wait_fm_idle();

    bit [31:0] status;
    for (int poll = 0; poll < 200; poll++) begin
      status_read(status);
      if (!status[STATUS_FM_BUSY])
        return;
    end
    fail("fm_busy stays set");
  endtask

  // fault-map loader access through the register port
  static task fm_access(bit write, int slice, bit word, bit [7:0] row, bit [63:0] data, output bit [63:0] read_data);
    bit [31:0] address_value;
    bit [31:0] low;
    bit [31:0] high;
    address_value = {20'b0, 3'(slice), word, row};
    if (!fm_cache_valid)
      fm_data_valid = 0;
    if (!fm_cache_valid || fm_address_cache != address_value)
      write_expect(REG_FM_ADDR, address_value);
    if (write && (!fm_data_valid || fm_low_cache != data[31:0]))
      write_expect(REG_FM_WDATA_LO, data[31:0]);
    if (write && (!fm_data_valid || fm_high_cache != data[63:32]))
      write_expect(REG_FM_WDATA_HI, data[63:32]);
    fm_cache_valid = 1;
    fm_address_cache = address_value;
    if (write) begin
      fm_data_valid = 1;
      fm_low_cache = data[31:0];
      fm_high_cache = data[63:32];
    end
    write_expect(REG_COMMAND, write ? COMMAND_FM_WRITE : COMMAND_FM_READ);
    if (write)
      queue_map_write(slice, word, row, data);
    wait_fm_idle();
    read_data = '0;
    if (!write) begin
      read_register(REG_FM_RDATA_LO, low);
      read_register(REG_FM_RDATA_HI, high);
      read_data = {high, low};
    end
  endtask

  static function void queue_map_write(int slice, bit word, bit [7:0] row, bit [63:0] data);

    map_write_t entry;
    entry.slice = slice;
    entry.word = word;
    entry.row = row;
    entry.data = data;
    map_writes.push_back(entry);
  endfunction

  static task fm_write(int slice, bit word, bit [7:0] row, bit [63:0] data);

    bit [63:0] unused;
    fm_access(1, slice, word, row, data, unused);
  endtask

  static task fm_check(int slice, bit word, bit [7:0] row, bit [63:0] expected);

    bit [63:0] data;
    fm_access(0, slice, word, row, 64'h0, data);
    if (data != expected)
      fail($sformatf("fault map slice %0d word %0d row %0d reads %016h, expected %016h", slice, word, row, data, expected));
  endtask

  // fault-map scenario

  // zero pixels only at a few columns, to steer the nearest-column search
  static function bit [SLICES*SLOT_BITS-1:0] sparse_usable_pixels();
    bit [SLICES*SLOT_BITS-1:0] result;
    int spots [$] = '{0, 1, 2, 15, 16, 17, 31, 32, 33, 47, 48, 61, 62, 63};
    result = random_pixels(0);
    for (int k = 0; k < SLICES; k++)
      repeat ($urandom_range(3)) result[SLOT_BITS*k + PIXEL_BITS*spots[$urandom_range(spots.size() - 1)] +: PIXEL_BITS] = 4'd0;
    return result;
  endfunction

  static function bit [63:0] random_mask();

    bit [63:0] mask = '0;
    int roll = $urandom_range(99);
    int start;
    if (roll < 15)
      return mask;
    if (roll < 40) begin
      repeat ($urandom_range(4, 1)) mask[$urandom_range(63)] = 1;
    end else if (roll < 60) begin
      start = $urandom_range(63);
      for (int c = start; c < start + $urandom_range(10, 2) && c < 64; c++)
        mask[c] = 1;
    end else begin
      for (int c = 0; c < 64; c++)
        mask[c] = $urandom_range(99) < dead_percent;
    end
    if (edge_columns && $urandom_range(1)) begin
      mask[0] = $urandom_range(1);
      mask[1] = $urandom_range(1);
      mask[62] = $urandom_range(1);
      mask[63] = $urandom_range(1);
    end
    return mask;
  endfunction

  static function bit [63:0] field_word(int shift, int spare);

    bit [63:0] field = '0;
    field[FIELD_SHIFT_LSB +: SHIFT_BITS] = SHIFT_BITS'(shift);
    field[FIELD_SPARE_LSB +: ROW_BITS] = ROW_BITS'(spare);
    return field;
  endfunction

  static function bit [63:0] seal(bit [63:0] mask, bit [63:0] field);

    field[FIELD_PARITY] = 0;
    field[FIELD_PARITY] = ^{mask, field};
    return field;
  endfunction

  // kind 0 parity, 1 odd shift, 2 shift above 512, 3 reserved bit
  static function bit [63:0] corrupt(bit [63:0] mask, bit [63:0] field, int kind);
    case (kind)
      0: field[FIELD_PARITY] = !field[FIELD_PARITY];
      1: begin
        field[FIELD_SHIFT_LSB] = 1;
        field = seal(mask, field);
      end
      2: begin
        field[FIELD_SHIFT_LSB +: SHIFT_BITS] = SHIFT_BITS'(2 * $urandom_range(511, 257));
        field = seal(mask, field);
      end
      default: begin
        field[$urandom_range(FIELD_PARITY - 1, FIELD_RESERVED_LSB)] = 1;
        field = seal(mask, field);
      end
    endcase
    return field;
  endfunction

  static function void make_scenario(int row_count, bit include_row_zero);

    int row;
    int shift;
    bit [63:0] field;
    rows_in_use.delete();
    if (include_row_zero)
      rows_in_use.push_back(0);
    while (rows_in_use.size() < row_count) begin
      row = $urandom_range(255);
      if (!(row inside {rows_in_use}))
        rows_in_use.push_back(row);
    end
    foreach (rows_in_use[i]) begin
      row = rows_in_use[i];
      shift = shift_choices[$urandom_range(shift_choices.size() - 1)];
      row_shift[row] = shift;
      row_spare[row] = rows_in_use[$urandom_range(rows_in_use.size() - 1)];
      for (int k = 0; k < SLICES; k++) begin
        scenario_mask[k][row] = random_mask();
        field = field_word(shift, row_spare[row]);
        if ($urandom_range(99) < 10)
          field = field_word(shift_choices[$urandom_range(shift_choices.size() - 1)], row_spare[row]);
        field = seal(scenario_mask[k][row], field);
        if ($urandom_range(99) < error_percent)
          field = corrupt(scenario_mask[k][row], field, $urandom_range(3));
        scenario_field[k][row] = field;
      end
    end
  endfunction

  static task load_scenario();

    foreach (rows_in_use[i])
      load_row(rows_in_use[i]);
  endtask

  static task load_row(int row);

    for (int k = 0; k < SLICES; k++)
      fm_write(k, 1, row, scenario_field[k][row]);
    for (int k = 0; k < SLICES; k++)
      fm_write(k, 0, row, scenario_mask[k][row]);
  endtask

  static function int next_row(int current, int follow_percent);

    if ($urandom_range(99) < follow_percent && row_spare[current] inside {rows_in_use})
      return row_spare[current];
    return rows_in_use[$urandom_range(rows_in_use.size() - 1)];
  endfunction

  static function void build_plan(int count, int zero_percent, int follow_percent, int sparse_percent = 10);

    planned_slot_t entry;
    int row;
    plan.delete();
    row = rows_in_use[$urandom_range(rows_in_use.size() - 1)];
    for (int i = 0; i < count; i++) begin
      entry.row = row;
      entry.pixels = $urandom_range(99) < sparse_percent ? sparse_usable_pixels() : random_pixels(zero_percent);
      plan.push_back(entry);
      row = next_row(row, follow_percent);
    end
  endfunction

  // stripe control through the register port
  static task clear_flags();
    bit [31:0] status;
    write_expect(REG_COMMAND, COMMAND_CLEAR);
    for (int poll = 0; poll < 40; poll++) begin
      status_read(status);
      if (status[4:2] == 3'b000)
        return;
    end
    fail($sformatf("clear_flags left STATUS %08h", status));
  endtask

  static task start_stripe(int slots);

    if (slots_register != slots)
      write_expect(REG_SLOTS, slots);
    clear_flags();
    model.repair_enable = ctrl_register[0];
    write_expect(REG_COMMAND, COMMAND_START);
  endtask

  static task wait_stripe_done(output bit [31:0] status);

    int limit = 4 * slots_register + 4000;
    int begin_cycle = cycle;
    forever begin
      status_read(status);
      if (status[STATUS_DONE] && !status[STATUS_BUSY])
        break;
      if (cycle - begin_cycle > limit) begin
        fail($sformatf("stripe not done, STATUS %08h, %0d of %0d slots accepted", status, accepted, stripe_target));
        return;
      end
    end
    if (stripe_running || cycle - last_accept_cycle < CHIP_STAGES)
      fail("STATUS.done before the stripe drained");
  endtask

  static task check_counters(bit [31:0] status);

    bit [31:0] value;
    read_expect(REG_DEAD_COUNT, 32'(model.dead_count));
    read_expect(REG_REPAIRED_COUNT, 32'(model.repaired_count));
    read_expect(REG_UNREPAIRED_COUNT, 32'(model.dead_count - model.repaired_count));
    read_expect(REG_SLOT_COUNT, 32'(model.slot_count));
    read_register(REG_ERROR_COUNT, value);
    if (value != 32'(model.error_slice_slots) && value != 32'(model.error_row_slots))
      fail($sformatf("ERROR_COUNT %0d, expected %0d slice slots or %0d row slots", value, model.error_slice_slots, model.error_row_slots));
    read_register(REG_ERROR_ROW, value);
    if (value[31] != model.error_row_valid)
      fail($sformatf("ERROR_ROW %08h, expected valid %0b", value, model.error_row_valid));
    else if (model.error_row_valid && (value[7:0] != model.error_row || !model.error_row_slices[value[10:8]]))
      fail($sformatf("ERROR_ROW %08h, expected row %0d and a slice of %08b", value, model.error_row, model.error_row_slices));
    if (status[STATUS_ERROR] != (model.error_slice_slots > 0))
      fail($sformatf("STATUS.error %0b with %0d entry errors", status[STATUS_ERROR], model.error_slice_slots));
    if (status[STATUS_COMMAND_ERROR])
      fail("STATUS.command_error set after a clean stripe");
    check_irq(status);
  endtask

  static task check_irq(bit [31:0] status);

    bit expected;
    wait_cycles(6);
    expected = (status[STATUS_DONE] && ctrl_register[1]) || (status[STATUS_ERROR] && ctrl_register[2]);
    if (snap_irq != expected)
      fail($sformatf("irq %0b with STATUS %08h and CTRL %03b", snap_irq, status, ctrl_register));
  endtask

  static task run_stripe(int count, int zero_percent, int follow_percent, int gaps = 0, int sparse_percent = 10);

    bit [31:0] status;
    build_plan(count, zero_percent, follow_percent, sparse_percent);
    run_plan(gaps);
  endtask

  static task run_plan(int gaps);

    bit [31:0] status;
    gap_percent = gaps;
    start_stripe(plan.size());
    wait_stripe_done(status);
    check_counters(status);
    gap_percent = 0;
  endtask

  // power-up: both resets, the core one first
  static task power_up();
    wait (core_resets_done > 0);
    wait_cycles(8);
    axi_reset(6);
    axi_edge();
    read_expect(REG_ID, ID_VALUE);
    read_expect(REG_CTRL, 32'h1, 32'h7);
    read_expect(REG_STATUS, 32'h0, 32'h3F);
  endtask

  // the 1 ps puts the reset after any drive of the same edge
  static task axi_reset(int edges);
    axi_edge();
    #1ps;
    axi_drop();
    s_axi_aresetn = 0;
    note($sformatf("s_axi_aresetn low after cycle %0d for %0d edges", cycle, edges));
    repeat (edges - 1)
      axi_edge();
    s_axi_aresetn = 1;
    fm_cache_valid = 0;
    slots_register = 0;
    ctrl_register = 3'b001;
  endtask

  static task core_reset(int cycles);

    core_edge();
    core_releases_before = core_resets_done;
    core_reset_hold = cycles;
    wait (rst_n == 0);
  endtask

  static task wait_core_released();

    wait (core_resets_done != core_releases_before);
  endtask

  // figures for the workload
  static task print_figures();
    int latency;
    int throughput;
    latency = latency_straight;
    if (latency_repaired > latency)
      latency = latency_repaired;
    if (latency_carried > latency)
      latency = latency_carried;
    throughput = measure_last >= measure_first && measure_first >= 0
               ? int'(measure_pixels / (measure_last - measure_first + 1)) : 0;
    $display("note: latency straight %0d, repaired %0d (%0d pixels), carried %0d (%0d pixels)",
             latency_straight, latency_repaired, pixels_repaired, latency_carried, pixels_carried);
    $display("FIGURE pixels_per_cycle %0d", throughput);
    $display("FIGURE latency_cycles %0d", latency);
    $display("FIGURE slice_latency_cycles %0d", latency - TOP_STAGES);
    if (throughput != SLICES * COLUMNS)
      fail($sformatf("throughput %0d pixels per cycle, expected %0d", throughput, SLICES * COLUMNS));
    if (latency != CHIP_STAGES)
      fail($sformatf("latency %0d cycles, expected %0d", latency, CHIP_STAGES));
    if (pixels_repaired == 0 || pixels_carried == 0)
      fail("workload repaired or carried no pixel");
  endtask


  // scenario helpers
  static function void force_shift(int row, int shift);
    row_shift[row] = shift;
    for (int k = 0; k < SLICES; k++)
      scenario_field[k][row] = seal(scenario_mask[k][row], field_word(shift, row_spare[row]));
  endfunction

  static function void force_dense(int row, int percent);

    for (int k = 0; k < SLICES; k++) begin
      for (int c = 0; c < COLUMNS; c++)
        scenario_mask[k][row][c] = $urandom_range(99) < percent;
      scenario_field[k][row] = seal(scenario_mask[k][row], field_word(row_shift[row], row_spare[row]));
    end
  endfunction

  static function void place(int position, int row);

    if (position >= 0 && position < plan.size())
      plan[position].row = row;
  endfunction

  static task set_ctrl(bit [2:0] value);

    write_expect(REG_CTRL, {29'b0, value});
  endtask

  // sustained full-rate stripe
  static task test_workload();
    int sources [$];
    shift_choices = '{2, 4, 6, 8, 16, 32, 64, 128, 200, 256, 384, 500, 510, 512};
    dead_percent = 12;
    make_scenario(16, 0);
    force_shift(rows_in_use[0], 512);
    force_shift(rows_in_use[1], 2);
    force_shift(rows_in_use[2], 4);
    force_shift(rows_in_use[3], 510);
    force_dense(rows_in_use[4], 30);
    load_scenario();
    idle_valid_percent = 100;
    build_plan(720, 40, 40, 5);
    for (int p = 0; p < 60; p += 7) begin
      place(p, rows_in_use[4]);
      place(p + 512, rows_in_use[0]);
      place(p + 1, rows_in_use[4]);
      place(p + 511, rows_in_use[3]);
    end
    measure = 1;
    run_plan(0);
    measure = 0;
    print_figures();
    $display("FIGURE workload_start_ns %0d", measure_first_ns);
    $display("FIGURE workload_end_ns %0d", measure_last_ns);
    idle_valid_percent = 0;
    $display("FIGURE idle_start_ns %0d", $rtoi($realtime));
    wait_cycles(400);
    $display("FIGURE idle_end_ns %0d", $rtoi($realtime));
  endtask

  // many sources on few usable columns
  static task test_collisions();
    shift_choices = '{2, 4, 6, 8, 10, 12};
    dead_percent = 35;
    make_scenario(10, 0);
    for (int i = 0; i < 3; i++)
      force_dense(rows_in_use[i], 45);
    load_scenario();
    run_stripe(300, 12, 60, 0, 5);
    run_stripe(200, 25, 70, 15, 5);
    if (pixels_carried == 0)
      fail("no carried pixel was granted");
  endtask

  // shifts 2, 4 and 512 in odd and even slots, window clipping at the slice edges
  static task test_shifts();
    int source_row;
    int row2;
    int row4;
    int row512;
    shift_choices = '{6, 8, 10, 14, 30, 100, 254, 0};
    edge_columns = 1;
    dead_percent = 20;
    make_scenario(14, 0);
    source_row = rows_in_use[0];
    row2 = rows_in_use[3];
    row4 = rows_in_use[4];
    row512 = rows_in_use[5];
    force_dense(source_row, 35);
    force_shift(row2, 2);
    force_shift(row4, 4);
    force_shift(row512, 512);
    load_scenario();
    build_plan(600, 40, 20, 25);
    foreach (plan[i])
      if (plan[i].row == row512)
        plan[i].row = source_row;
    for (int p = 10; p < 80; p += 13) begin
      place(p, source_row);
      place(p + 2, row2);
      place(p + 3, row2);
      place(p + 4, row4);
      place(p + 5, row4);
      place(p + 6, rows_in_use[6]);
    end
    for (int p = 120; p < 200; p += 9) begin
      place(p, source_row);
      place(p + 1, source_row);
      place(p + 512, row512);
      place(p + 513, row512);
      place(p + 514, rows_in_use[7]);
    end
    run_plan(0);
  endtask

  // entry errors of every kind, and bypass
  static task test_errors();
    int row;
    dead_percent = 20;
    shift_choices = '{2, 4, 6, 8, 12, 20};
    make_scenario(12, 0);
    row = rows_in_use[0];
    for (int k = 0; k < SLICES; k += 2)
      scenario_field[k][row] = corrupt(scenario_mask[k][row], scenario_field[k][row], 0);
    scenario_field[3][rows_in_use[1]] = corrupt(scenario_mask[3][rows_in_use[1]], scenario_field[3][rows_in_use[1]], 1);
    scenario_field[5][rows_in_use[2]] = corrupt(scenario_mask[5][rows_in_use[2]], scenario_field[5][rows_in_use[2]], 2);
    scenario_field[7][rows_in_use[3]] = corrupt(scenario_mask[7][rows_in_use[3]], scenario_field[7][rows_in_use[3]], 3);
    scenario_field[1][rows_in_use[4]] = corrupt(scenario_mask[1][rows_in_use[4]], scenario_field[1][rows_in_use[4]], 3);
    scenario_field[6][rows_in_use[4]] = corrupt(scenario_mask[6][rows_in_use[4]], scenario_field[6][rows_in_use[4]], 0);
    for (int i = 5; i < 8; i++)
      for (int k = 0; k < SLICES; k++)
        if ($urandom_range(99) < 30)
          scenario_field[k][rows_in_use[i]] = corrupt(scenario_mask[k][rows_in_use[i]], scenario_field[k][rows_in_use[i]], $urandom_range(3));
    load_scenario();
    set_ctrl(3'b101);
    run_stripe(250, 35, 40);
    if (model.error_slice_slots == 0)
      fail("error stripe saw no entry error");
    set_ctrl(3'b010);
    run_stripe(150, 35, 40);
    set_ctrl(3'b111);
    build_plan(100, 35, 40);
    plan[0].row = rows_in_use[8];
    plan[1].row = rows_in_use[0];
    run_plan(0);
    set_ctrl(3'b001);
  endtask

  // loader writes and readback, and loader commands against stripes
  static task test_fmap();
    map_write_t words [$];
    map_write_t entry;
    bit [63:0] sparse;
    bit [31:0] status;
    int row;

    for (int i = 0; i < 40; i++) begin
      entry.slice = i < 16 ? i % SLICES : $urandom_range(SLICES - 1);
      entry.word = i < 16 ? i / SLICES : $urandom_range(1);
      entry.row = i == 0 ? 8'd0 : i == 1 ? 8'd255 : 8'($urandom_range(255));
      entry.data = {$urandom, $urandom};
      foreach (words[j])
        if (words[j].slice == entry.slice && words[j].word == entry.word && words[j].row == entry.row)
          entry.row = entry.row + 1;
      words.push_back(entry);
      fm_write(entry.slice, entry.word, entry.row, entry.data);
    end
    words.shuffle();
    foreach (words[i])
      fm_check(words[i].slice, words[i].word, words[i].row, words[i].data);

    // a write replaces the whole word
    fm_write(2, 0, 8'd77, '1);
    sparse = 64'h8000_0000_0000_0001;
    fm_write(2, 0, 8'd77, sparse);
    fm_check(2, 0, 8'd77, sparse);
    foreach (words[i])
      if (words[i].slice == 2 && !(words[i].word == 0 && words[i].row == 77))
        fm_check(words[i].slice, words[i].word, words[i].row, words[i].data);

    // loader commands wait for a running stripe
    shift_choices = '{2, 4, 8, 16};
    make_scenario(10, 0);
    load_scenario();
    row = rows_in_use[0];
    build_plan(200, 40, 40);
    start_stripe(200);
    wait_cycles(60);
    scenario_mask[4][row] = ~scenario_mask[4][row];
    scenario_field[4][row] = seal(scenario_mask[4][row], scenario_field[4][row]);
    fm_write(4, 0, row, scenario_mask[4][row]);
    status_read(status);
    if (status[STATUS_BUSY] || stripe_running)
      fail("a loader write finished while the stripe ran");
    wait_stripe_done(status);
    check_counters(status);
    fm_check(4, 0, row, scenario_mask[4][row]);

    // a read during a stripe, and START while a loader command runs
    build_plan(150, 40, 40);
    start_stripe(150);
    wait_cycles(30);
    fm_check(4, 1, row, model.read_map(4, 1, row));
    wait_stripe_done(status);
    check_counters(status);
    write_expect(REG_FM_ADDR, {20'b0, 3'd4, 1'b1, 8'(row)});
    write_expect(REG_FM_WDATA_LO, scenario_field[4][row][31:0]);
    write_expect(REG_FM_WDATA_HI, scenario_field[4][row][63:32]);
    fm_cache_valid = 0;
    clear_flags();
    build_plan(150, 40, 40);
    plan[0].row = row;
    plan[1].row = row;
    fixed_timing = 1;
    write_expect(REG_COMMAND, COMMAND_FM_WRITE);
    queue_map_write(4, 1, row, scenario_field[4][row]);
    write_expect(REG_COMMAND, COMMAND_START);
    fixed_timing = 0;
    wait_stripe_done(status);
    check_counters(status);
    wait_fm_idle();
  endtask

  // each reset alone in mid-traffic, and the first cycle after each
  static task test_resets();
    bit [31:0] status;
    bit [31:0] data;
    int response;
    int write_response;
    int row;
    bit [63:0] old_word;
    bit [63:0] new_word;
    bit [63:0] seen;

    shift_choices = '{2, 4, 6, 8, 16, 32};
    make_scenario(10, 0);
    load_scenario();
    set_ctrl(3'b011);

    // core reset alone in a stripe
    note($sformatf("%0s at cycle %0d", "core reset alone in a stripe", cycle));
    build_plan(400, 40, 40);
    start_stripe(400);
    wait_cycles(150);
    write_expect(REG_COMMAND, COMMAND_START, SLVERR);
    status_read(status);
    if (!status[STATUS_COMMAND_ERROR])
      fail("START while busy did not set command_error");
    core_reset(120);
    wait_cycles(10);
    read_expect(REG_STATUS, 32'h20, 32'h3D);
    write_expect(REG_COMMAND, COMMAND_START, SLVERR);
    write_expect(REG_COMMAND, COMMAND_FM_READ, SLVERR);
    read_expect(REG_CTRL, 32'h3, 32'h7);
    read_expect(REG_SLOT_COUNT, 32'h0);
    read_expect(REG_DEAD_COUNT, 32'h0);
    write_expect(REG_SLOTS, 60);
    wait_core_released();
    build_plan(60, 40, 40);
    model.repair_enable = ctrl_register[0];
    fork
      axi_read(REG_STATUS, data, response);
      axi_write(REG_COMMAND, COMMAND_START, 4'hF, write_response);
    join
    if (response != OKAY || data[4:2] != 0)
      fail($sformatf("first STATUS read after core reset: response %0d, STATUS %08h", response, data));
    for (int attempt = 0; attempt < 20 && write_response != OKAY; attempt++) begin
      if (write_response != SLVERR)
        fail($sformatf("START after core reset answered %0d", write_response));
      axi_write(REG_COMMAND, COMMAND_START, 4'hF, write_response);
    end
    if (write_response != OKAY)
      fail("START refused long after the core reset");
    wait_stripe_done(status);
    check_counters(status);

    // AXI reset alone in a stripe, with a read in flight
    note($sformatf("%0s at cycle %0d", "AXI reset alone in a stripe, with a read in flight", cycle));
    build_plan(300, 40, 40);
    start_stripe(300);
    wait_cycles(100);
    fork
      axi_read(REG_STATUS, data, response);
      begin
        axi_edge();
        axi_reset(AXI_RESET_CYCLES);
      end
    join
    fork
      read_expect(REG_CTRL, 32'h1);
      write_expect(REG_FM_WDATA_LO, 32'h1234_5678);
    join
    read_expect(REG_SLOTS, 32'h0);
    read_expect(REG_FM_ADDR, 32'h0);
    read_expect(REG_FM_WDATA_HI, 32'h0);
    read_expect(REG_FM_WDATA_LO, 32'h1234_5678);
    read_expect(REG_FM_RDATA_LO, 32'h0);
    read_expect(REG_FM_RDATA_HI, 32'h0);
    wait_stripe_done(status);
    check_counters(status);

    // each reset alone during a loader write
    note($sformatf("%0s at cycle %0d", "each reset alone during a loader write", cycle));
    row = rows_in_use[1];
    for (int which = 0; which < 2; which++) begin
      old_word = model.read_map(3, 0, row);
      new_word = ~old_word;
      write_expect(REG_FM_ADDR, {20'b0, 3'd3, 1'b0, 8'(row)});
      write_expect(REG_FM_WDATA_LO, new_word[31:0]);
      write_expect(REG_FM_WDATA_HI, new_word[63:32]);
      fm_cache_valid = 0;
      fork
        axi_write(REG_COMMAND, COMMAND_FM_WRITE, 4'hF, write_response);
        begin
          wait_cycles(2 + $urandom_range(3));
          if (which == 0)
            core_reset(CORE_RESET_CYCLES);
          else
            axi_reset(AXI_RESET_CYCLES);
        end
      join
      if (which == 0)
        wait_core_released();
      wait_cycles(4);
      wait_fm_idle();
      fm_access(0, 3, 0, row, 0, seen);
      if (seen != old_word && seen != new_word)
        fail($sformatf("loader write cut by a reset left %016h, neither %016h nor %016h", seen, old_word, new_word));
      model.write_map(3, 0, row, seen);
      scenario_mask[3][row] = seen;
      fm_write(3, 1, row, seal(seen, scenario_field[3][row]));
      scenario_field[3][row] = seal(seen, scenario_field[3][row]);
      fm_check(3, 0, row, scenario_mask[3][row]);
      fm_check(3, 1, row, scenario_field[3][row]);
    end
    set_ctrl(3'b001);
    run_stripe(80, 40, 40);
  endtask

  // both resets at their minimum length in each cycle of a transfer into the core
  static task test_transfer_resets();
    bit [31:0] data;
    int response;
    int accepts;
    int row;
    bit [63:0] old_word;
    bit [63:0] new_word;
    bit [63:0] seen;

    shift_choices = '{2, 4, 6, 8};
    make_scenario(8, 1);
    load_scenario();
    row = 0;
    for (int offset = 0; offset < 14; offset++) begin
      for (int kind = 0; kind < 2; kind++) begin
        wait_cycles($urandom_range(7));
        if (kind == 0) begin
          write_expect(REG_SLOTS, 6);
          build_plan(6, 40, 40);
          model.repair_enable = ctrl_register[0];
        end else begin
          old_word = model.read_map(0, 0, row);
          new_word = {$urandom, $urandom};
          write_expect(REG_FM_ADDR, {20'b0, 3'd0, 1'b0, 8'(row)});
          write_expect(REG_FM_WDATA_LO, new_word[31:0]);
          write_expect(REG_FM_WDATA_HI, new_word[63:32]);
          fm_cache_valid = 0;
        end
        accepts = write_accepts;
        fork
          axi_write(REG_COMMAND, kind == 0 ? COMMAND_START : COMMAND_FM_WRITE, 4'hF, response);
          begin
            wait (write_accepts != accepts);
            wait_cycles(offset);
            fork
              core_reset(CORE_RESET_CYCLES);
              axi_reset(AXI_RESET_CYCLES);
            join
          end
        join
        read_register(REG_STATUS, data);
        wait_core_released();
        read_expect(REG_SLOT_COUNT, 32'h0);
        if (kind == 1) begin
          fm_access(0, 0, 0, row, 0, seen);
          if (seen != old_word && seen != new_word)
            fail($sformatf("loader write cut by resets at offset %0d left %016h, neither %016h nor %016h",
                           offset, seen, old_word, new_word));
          model.write_map(0, 0, row, seen);
          scenario_mask[0][row] = seen;
          scenario_field[0][row] = seal(seen, scenario_field[0][row]);
          fm_write(0, 1, row, scenario_field[0][row]);
        end
        wait_cycles(40);
        if (offset % 4 == 3)
          run_stripe(10, 40, 40);
      end
    end
    run_stripe(60, 40, 40);
  endtask

  // valid gaps, stripe start and end, sources from a previous stripe
  static task test_gaps();
    shift_choices = '{2, 4, 8, 16, 32, 64, 100, 130};
    dead_percent = 20;
    make_scenario(12, 0);
    load_scenario();
    first_slot_gap = 1;
    run_stripe(150, 40, 50, 30);
    first_slot_gap = 0;
    run_stripe(160, 40, 50, 0);
    run_stripe(120, 40, 50, 0);
    run_stripe(20, 40, 50, 0);
    first_slot_gap = 1;
    run_stripe(100, 30, 70, 50);
    first_slot_gap = 0;
  endtask

  // register map outcomes
  static task test_commands();
    bit [31:0] data;
    bit [31:0] old_value;
    bit [31:0] status;
    int write_response;
    int read_response;
    bit [7:0] read_only [$] = '{REG_STATUS, REG_FM_RDATA_LO, REG_FM_RDATA_HI, REG_DEAD_COUNT, REG_REPAIRED_COUNT,
                                REG_UNREPAIRED_COUNT, REG_ERROR_COUNT, REG_ERROR_ROW, REG_SLOT_COUNT, REG_ID};
    bit [7:0] unmapped [$] = '{8'h40, 8'h44, 8'h80, 8'hC0, 8'hFC};

    // read-write registers
    set_ctrl(3'b111);
    read_expect(REG_CTRL, 32'h7, 32'h7);
    set_ctrl(3'b000);
    read_expect(REG_CTRL, 32'h0, 32'h7);
    set_ctrl(3'b001);
    write_expect(REG_SLOTS, 32'hFFAB_CDEF);
    read_expect(REG_SLOTS, 32'h00AB_CDEF, 32'h00FF_FFFF);
    write_expect(REG_SLOTS, 32'h0);
    write_expect(REG_FM_ADDR, 32'h0000_0FFF);
    read_expect(REG_FM_ADDR, 32'hFFF, 32'hFFF);
    write_expect(REG_FM_WDATA_LO, 32'hA5A5_0F0F);
    write_expect(REG_FM_WDATA_HI, 32'h5A5A_F0F0);
    read_expect(REG_FM_WDATA_LO, 32'hA5A5_0F0F);
    read_expect(REG_FM_WDATA_HI, 32'h5A5A_F0F0);
    fm_cache_valid = 0;
    read_expect(REG_ID, ID_VALUE);

    // read-only and unmapped addresses
    foreach (read_only[i]) begin
      read_register(read_only[i], old_value);
      write_expect(read_only[i], ~old_value, SLVERR);
      if (read_only[i] != REG_STATUS)
        read_expect(read_only[i], old_value);
    end
    foreach (unmapped[i]) begin
      read_expect(unmapped[i], 32'h0, 32'hFFFF_FFFF, SLVERR);
      write_expect(unmapped[i], 32'h6, SLVERR);
    end
    read_expect(REG_CTRL, 32'h1, 32'h7);
    axi_read(REG_COMMAND, data, read_response);
    if (data != 0)
      fail($sformatf("COMMAND reads %08h", data));

    // partial strobes
    write_expect(REG_CTRL, 32'h6, SLVERR, 4'h1);
    read_expect(REG_CTRL, 32'h1, 32'h7);
    write_expect(REG_SLOTS, 32'h5, SLVERR, 4'h7);
    read_expect(REG_SLOTS, 32'h0, 32'hFF_FFFF);
    write_expect(REG_SLOTS, 32'h20);
    write_expect(REG_COMMAND, COMMAND_START, SLVERR, 4'hE);
    write_expect(REG_COMMAND, COMMAND_FM_READ, SLVERR, 4'h1);

    // several command bits at once
    write_expect(REG_COMMAND, COMMAND_START | COMMAND_FM_WRITE, SLVERR);
    write_expect(REG_COMMAND, COMMAND_FM_WRITE | COMMAND_FM_READ, SLVERR);
    write_expect(REG_COMMAND, COMMAND_START | COMMAND_CLEAR, SLVERR);
    write_expect(REG_COMMAND, 32'hF, SLVERR);
    wait_cycles(40);
    status_read(status);
    if (status[STATUS_BUSY] || status[STATUS_FM_BUSY] || stripes_started != 0)
      fail($sformatf("a refused command had an effect, STATUS %08h", status));

    // START with SLOTS = 0
    clear_flags();
    write_expect(REG_SLOTS, 32'h0);
    write_expect(REG_COMMAND, COMMAND_START, SLVERR);
    read_expect(REG_STATUS, 32'h10, 32'h17);
    clear_flags();

    // START while busy and START while a start is pending
    shift_choices = '{2, 4, 8, 16};
    make_scenario(8, 0);
    load_scenario();
    build_plan(200, 40, 40);
    start_stripe(200);
    write_expect(REG_COMMAND, COMMAND_START, SLVERR);
    wait_cycles(30);
    write_expect(REG_COMMAND, COMMAND_START, SLVERR);
    // a loader command waits for the stripe, so a second one meets it pending
    write_expect(REG_COMMAND, COMMAND_FM_READ);
    write_expect(REG_COMMAND, COMMAND_FM_READ, SLVERR);
    write_expect(REG_COMMAND, COMMAND_FM_WRITE, SLVERR);
    status_read(status);
    if (!status[STATUS_COMMAND_ERROR] || !status[STATUS_FM_BUSY] || !status[STATUS_BUSY])
      fail($sformatf("STATUS %08h during a stripe with refused commands", status));
    wait_stripe_done(status);
    wait_fm_idle();
    read_expect(REG_SLOT_COUNT, 32'd200);
    read_expect(REG_DEAD_COUNT, 32'(model.dead_count));
    read_expect(REG_REPAIRED_COUNT, 32'(model.repaired_count));
    read_expect(REG_STATUS, 32'h14, 32'h1F);
    clear_flags();

    // a read and a write in the same cycle
    fixed_timing = 1;
    for (int i = 0; i < 4; i++) begin
      read_register(REG_FM_WDATA_LO, old_value);
      fork
        axi_write(REG_FM_WDATA_LO, old_value + 32'h1111, 4'hF, write_response);
        axi_read(REG_FM_WDATA_LO, data, read_response);
      join
      if (write_response != OKAY || read_response != OKAY)
        fail("read and write in one cycle refused");
      if (read_accept_cycle == write_accept_cycle && data != old_value)
        fail($sformatf("read accepted with a write returned %08h, expected the old %08h", data, old_value));
      if (read_accept_cycle > write_accept_cycle + 4 && data != old_value + 32'h1111)
        fail($sformatf("read after a write returned %08h", data));
      if (i == 0 && read_accept_cycle != write_accept_cycle)
        note("read and write were not accepted in the same cycle");
    end
    fixed_timing = 0;
    fm_cache_valid = 0;

    // interrupt enables
    set_ctrl(3'b011);
    run_stripe(20, 40, 40);
    clear_flags();
    check_irq(32'h0);
    set_ctrl(3'b001);
  endtask

  // random mixture
  static task test_random();
    int stripes;
    shift_choices = '{2, 4, 6, 8, 10, 12, 16, 20, 24, 32, 48, 64, 100, 128, 200, 256, 0};
    dead_percent = $urandom_range(30, 5);
    error_percent = $urandom_range(8);
    edge_columns = $urandom_range(1);
    make_scenario($urandom_range(16, 8), $urandom_range(1));
    load_scenario();
    stripes = $urandom_range(4, 3);
    for (int s = 0; s < stripes; s++) begin
      set_ctrl({1'($urandom_range(1)), 1'($urandom_range(1)), 1'($urandom_range(99) < 85)});
      first_slot_gap = $urandom_range(1);
      idle_valid_percent = $urandom_range(100);
      run_stripe($urandom_range(300, 60), $urandom_range(70, 10), $urandom_range(80), $urandom_range(3) == 0 ? $urandom_range(40) : 0,
                 $urandom_range(30));
      if ($urandom_range(1))
        load_row(rows_in_use[$urandom_range(rows_in_use.size() - 1)]);
    end
    set_ctrl(3'b001);
  endtask

  endclass

  // main
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    model = new();
    for (int k = 0; k < SLICES; k++)
      out_index[k] = 0;
    shift_choices = '{2, 4, 6, 8, 10, 12, 16, 20, 32, 64, 100, 128, 256, 300, 510, 512, 0};
    bench::power_up();
    case (test_name)
      "workload": bench::test_workload();
      "collisions": bench::test_collisions();
      "shifts": bench::test_shifts();
      "errors": bench::test_errors();
      "fmap": bench::test_fmap();
      "resets": bench::test_resets();
      "transfer_resets": bench::test_transfer_resets();
      "gaps": bench::test_gaps();
      "commands": bench::test_commands();
      "random": bench::test_random();
      default: fail($sformatf("unknown test %0s", test_name));
    endcase
    wait_cycles(20);
    finish_bench();
  end

  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    repeat (watchdog_cycles) @(posedge clk);
    fail($sformatf("watchdog after %0d cycles", watchdog_cycles));
    finish_bench();
  end

  function automatic void finish_bench();

    int total;
    total = failures + model.model_errors();
    $display("note: %0d beam slots checked, %0d stripes, %0d core resets, %0d plan overruns, %0d repaired and %0d carried pixels",
             slots_checked, stripes_started, core_resets_done, plan_overruns, pixels_repaired, pixels_carried);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", total);
    $finish;
  endfunction

endmodule
