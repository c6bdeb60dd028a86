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
  localparam int DRAIN_CYCLES = 19;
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

  // copies that dut sees
  logic pin_rst_n = 0;
  logic pin_test_mode = 0;
  logic pin_stripe_valid = 0;
  logic [ROW_BITS-1:0] pin_stripe_row = '0;
  logic [SLICES*SLOT_BITS-1:0] pin_stripe_pixels = '0;
  logic pin_aresetn = 0;
  logic pin_awvalid = 0;
  logic [7:0] pin_awaddr = '0;
  logic pin_wvalid = 0;
  logic [31:0] pin_wdata = '0;
  logic [3:0] pin_wstrb = '0;
  logic pin_bready = 0;
  logic pin_arvalid = 0;
  logic [7:0] pin_araddr = '0;
  logic pin_rready = 0;

  dce_top dut (
    .clk(clk),
    .rst_n(pin_rst_n),
    .stripe_valid(pin_stripe_valid),
    .stripe_ready(stripe_ready),
    .stripe_row(pin_stripe_row),
    .stripe_pixels(pin_stripe_pixels),
    .s_axi_aclk(s_axi_aclk),
    .s_axi_aresetn(pin_aresetn),
    .s_axi_awvalid(pin_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(pin_awaddr),
    .s_axi_wvalid(pin_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(pin_wdata),
    .s_axi_wstrb(pin_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(pin_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(pin_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(pin_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(pin_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .irq(irq),
    .test_mode(pin_test_mode),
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
  bit snap_aclk;

  // s_axi_aclk after each core edge and s_axi_aresetn as sampled there; a value that the core
  // domain takes at edge e reaches the register port through a hold register that loads where
  // s_axi_aclk falls, so a sample at an s_axi_aclk rise sees the core domain as it was after the
  // edge before the last fall
  localparam int HISTORY = 256;
  bit aclk_history [HISTORY];
  bit aresetn_history [HISTORY];
  int last_rise_cycle = 0;

  // stripe_ready after each core edge and stripe_valid driven for the next one, so a slot is
  // accepted at edge c + 1 when both are set for c; the first s_axi_aclk rise of each AXI reset
  // that samples s_axi_aresetn low
  bit ready_history [HISTORY];
  bit valid_history [HISTORY];
  bit aresetn_last_rise = 1;
  int axi_reset_sampled = -1;

  // core reset control, owned by the core-cycle process; R is the first core edge that samples
  // rst_n low, s the synchronizer's release
  int core_reset_hold = 24;
  int core_resets_done = 0;
  int core_release_cycle = 0;
  int reset_assert_edge = -1;
  bit reset_window = 1;
  bit checking = 0;

  // stripe driver
  typedef struct {
    bit [ROW_BITS-1:0] row;
    bit [SLICES*SLOT_BITS-1:0] pixels;
    bit gap_before;
  } planned_slot_t;

  planned_slot_t plan [$];
  int gap_percent = 0;
  int idle_valid_percent = 50;
  bit first_slot_gap = 0;
  // the stripe driver withholds the plan's last slot while set, so that a stripe stays running
  // through a check that needs it running, however long the register port's handshakes take
  bit hold_last_slot = 0;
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
  int token_slots [int];
  bit token_repair [int];
  int token_handshake [int];
  int consumed_tokens [$];
  int ready_fall_cycle = -1;
  bit drain_irq_armed = 0;
  int next_token = 1;

  // stripe end and counters as the register port must see them
  typedef struct {
    int tag;
    int dead;
    int repaired;
    int errors;
    int error_slice;
    bit [ROW_BITS-1:0] row;
  } slot_sum_t;

  slot_sum_t slot_sums [$];
  bit stripe_tracked = 0;
  int stripe_end_fall = -1;
  int last_start_issue_cycle = -1000;
  int last_clear_issue_cycle = -1000;
  int irq_phase_checks [2] = '{0, 0};
  int exact_status_checks = 0;
  int exact_counter_checks = 0;
  int exact_release_checks = 0;
  bit poll_counters = 0;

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
    track_axi_phase();
    track_rises();
    core_reset_control();
    stripe_cycle();
    check_axi_clock();
    timeline_cycle();
    drive_pins();
  end

  // Every input of dut is copied here from the variables that the sequences write. A write from a
  // task or class method did not always wake the design's combinational logic in Verilator before
  // the next edge of the divided clock.
  function automatic void drive_pins();

    pin_rst_n <= rst_n;
    pin_test_mode <= test_mode;
    pin_stripe_valid <= stripe_valid;
    pin_stripe_row <= stripe_row;
    pin_stripe_pixels <= stripe_pixels;
    pin_aresetn <= s_axi_aresetn;
    pin_awvalid <= s_axi_awvalid;
    pin_awaddr <= s_axi_awaddr;
    pin_wvalid <= s_axi_wvalid;
    pin_wdata <= s_axi_wdata;
    pin_wstrb <= s_axi_wstrb;
    pin_bready <= s_axi_bready;
    pin_arvalid <= s_axi_arvalid;
    pin_araddr <= s_axi_araddr;
    pin_rready <= s_axi_rready;
  endfunction

  // s_axi_aclk: high for one core cycle, low for one, or for two once as a core reset ends
  int aclk_run = 0;
  bit aclk_previous = 0;
  int aclk_stretches = 0;

  function automatic void check_axi_clock();

    if (!checking) begin
      aclk_run = 0;
      return;
    end

    // the synchronizer releases at s = the second edge that samples rst_n high, the divider is
    // cleared at s + 1 and s_axi_aclk rises at s + 2
    if (rst_n && core_resets_done > 0 && cycle == core_release_cycle + 3 && snap_aclk)
      fail("s_axi_aclk high after s + 1, the edge of the divider's clear");
    if (rst_n && core_resets_done > 0 && cycle == core_release_cycle + 4 && !snap_aclk)
      fail("s_axi_aclk does not rise at s + 2");
    if (aclk_run > 0 && snap_aclk == aclk_previous) begin
      aclk_run++;
      if (snap_aclk && aclk_run > 1)
        fail($sformatf("s_axi_aclk high for %0d core cycles", aclk_run));
      if (!snap_aclk && aclk_run > 2)
        fail($sformatf("s_axi_aclk low for %0d core cycles", aclk_run));
      if (!snap_aclk && aclk_run == 2) begin
        aclk_stretches++;
        if (!rst_n || cycle - core_release_cycle > 8)
          fail($sformatf("s_axi_aclk low for two core cycles %0d cycles after rst_n rose", cycle - core_release_cycle));
      end
    end else
      aclk_run = 1;
    aclk_previous = snap_aclk;
  endfunction

  // s_axi_aclk edges while both resets are low
  int joint_core_edges = 0;
  int joint_axi_edges = 0;

  always @(posedge clk)
    if (checking && !pin_rst_n && !pin_aresetn)
      joint_core_edges++;

  always @(posedge s_axi_aclk)
    if (checking && !pin_rst_n && !pin_aresetn)
      joint_axi_edges++;

  // core cycles in which bvalid and stripe_ready were last seen rising
  bit bvalid_rise_previous = 0;
  bit rvalid_previous = 0;
  int bvalid_rise_cycle = 0;
  int rvalid_rise_cycle = 0;
  int ready_rise_cycle = 0;

  function automatic void track_rises();

    if (snap_bvalid && !bvalid_rise_previous)
      bvalid_rise_cycle = cycle;
    bvalid_rise_previous = snap_bvalid;
    if (snap_rvalid && !rvalid_previous)
      rvalid_rise_cycle = cycle;
    rvalid_previous = snap_rvalid;
    if (stripe_ready && !ready_previous)
      ready_rise_cycle = cycle;
  endfunction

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
    snap_aclk = s_axi_aclk;
  endfunction

  function automatic void track_axi_phase();

    aclk_history[cycle % HISTORY] = snap_aclk;
    aresetn_history[cycle % HISTORY] = pin_aresetn;
    if (snap_aclk && !aclk_history[(cycle - 1) % HISTORY]) begin
      last_rise_cycle = cycle;
      if (!pin_aresetn && aresetn_last_rise)
        axi_reset_sampled = cycle;
      aresetn_last_rise = pin_aresetn;
    end
  endfunction

  function automatic bit axi_rises_at(int edge_cycle);

    if (edge_cycle < 2 || edge_cycle > cycle || edge_cycle <= cycle - HISTORY + 1)
      return 0;
    return aclk_history[edge_cycle % HISTORY] && !aclk_history[(edge_cycle - 1) % HISTORY];
  endfunction

  function automatic bit axi_falls_at(int edge_cycle);

    if (edge_cycle < 2 || edge_cycle > cycle || edge_cycle <= cycle - HISTORY + 1)
      return 0;
    return !aclk_history[edge_cycle % HISTORY] && aclk_history[(edge_cycle - 1) % HISTORY];
  endfunction

  // last load of the hold register before a sample, -1 when not seen
  function automatic int hold_load_before(int sample);

    for (int edge_cycle = sample - 1; edge_cycle >= sample - 4; edge_cycle--)
      if (axi_falls_at(edge_cycle))
        return edge_cycle;
    return -1;
  endfunction

  // a sample at an s_axi_aclk rise sees a value that the core domain took at edge taken
  function automatic bit sample_sees(int sample, int taken);

    return hold_load_before(sample) >= taken + 1;
  endfunction

  // first s_axi_aclk rise after an edge, -1 when not yet seen
  function automatic int rise_seen_after(int edge_cycle);

    for (int rise = edge_cycle + 1; rise <= edge_cycle + 4; rise++)
      if (axi_rises_at(rise))
        return rise;
    return -1;
  endfunction

  // irq takes the STATUS sample one rise after the first sample that sees done
  function automatic int irq_rise_for(int done_edge);

    int sample = done_edge;
    do begin
      sample = rise_seen_after(sample);
      if (sample < 0)
        return -1;
    end while (!sample_sees(sample, done_edge));
    return rise_seen_after(sample);
  endfunction

  // s_axi_aclk rise after an edge as the divider will make it, with the clear after a core reset
  function automatic int rise_after(int edge_cycle);

    int rise = last_rise_cycle;
    int clear = (rst_n ? core_release_cycle : cycle + core_reset_hold + 1) + 3;
    while (rise <= edge_cycle) begin
      rise += 2;
      if (rise == clear)
        rise++;
    end
    return rise;
  endfunction

  // Core-domain flags, FM_RDATA and CTRL as events at the core edges that the specification gives
  // for them. A STATUS or FM_RDATA read and irq are judged against these once every event up to the
  // edge that they sample is known, that is once no COMMAND write before it awaits its response.
  localparam int NEVER = 32'h3FFF_FFFF;
  localparam int FLAGS = 5;
  localparam int SETTLE_CYCLES = 48;
  localparam int EVENT_CLEAR = 0;
  localparam int EVENT_SET = 1;
  localparam int EVENT_RESET = 2;
  localparam int SEEN_STATUS = 0;
  localparam int SEEN_RDATA = 1;
  localparam int SEEN_IRQ = 2;

  typedef struct {
    int flag;
    int at;
    int kind;
  } flag_event_t;

  typedef struct {
    int at;
    int kind;
    bit [63:0] value;
    bit unknown;
  } data_event_t;

  typedef struct {
    int from;
    int to;
  } span_t;

  typedef struct {
    int h;
    int g;
    bit read;
    int slice;
    bit word;
    bit [7:0] row;
    bit unknown;
    bit recorded;
  } fm_command_t;

  typedef struct {
    int kind;
    int x;
    int at;
    int previous;
    bit axi_reset;
    bit [7:0] address;
    bit [31:0] data;
  } observation_t;

  flag_event_t flag_events [$];
  data_event_t rdata_events [$];
  data_event_t ctrl_events [$];
  span_t core_resets [$];
  span_t unknown_spans [$];
  fm_command_t fm_commands [$];
  observation_t observations [$];
  int flags_known_from = NEVER;
  int write_inflight = NEVER;
  int sequencer_leave = -1;
  int sequencer_idle = NEVER;
  bit [11:0] fm_address_shadow = '0;
  bit fm_word_unknown = 0;
  bit map_known [SLICES][2][256];
  int exact_irq_checks = 0;
  int exact_rdata_checks = 0;
  int exact_edge_checks = 0;

  // an event caused at cause and due at at is void when a core reset acts at R + 3 between them
  function automatic bit reset_between(int cause, int at);

    foreach (core_resets[i])
      if (cause < core_resets[i].from + 3 && at >= core_resets[i].from + 3)
        return 1;
    return 0;
  endfunction

  function automatic void flag_event(int flag, int at, int kind, int cause);

    flag_event_t entry;
    if (reset_between(cause, at))
      return;
    entry.flag = flag;
    entry.at = at;
    entry.kind = kind;
    flag_events.push_back(entry);
  endfunction

  // the latest event at or before x holds; at one edge a reset beats a set, and a set a clear
  function automatic bit flag_at(int flag, int x);

    int latest = -NEVER;
    int kind = EVENT_CLEAR;
    foreach (flag_events[i])
      if (flag_events[i].flag == flag && flag_events[i].at <= x
          && (flag_events[i].at > latest || (flag_events[i].at == latest && flag_events[i].kind > kind))) begin
        latest = flag_events[i].at;
        kind = flag_events[i].kind;
      end
    return kind == EVENT_SET;
  endfunction

  // STATUS.core_reset is 1 in the core domain after the edges R + 2 to s + 3
  function automatic bit core_reset_at(int x);

    foreach (core_resets[i])
      if (x >= core_resets[i].from + 2 && x <= core_resets[i].to + 3)
        return 1;
    return 0;
  endfunction

  function automatic bit [5:0] status_at(int x);

    bit [5:0] value;
    for (int flag = 0; flag < FLAGS; flag++)
      value[flag] = flag_at(flag, x);
    value[STATUS_CORE_RESET] = core_reset_at(x);
    return value;
  endfunction

  function automatic bit flags_known(int x);

    if (x < flags_known_from)
      return 0;
    foreach (unknown_spans[i])
      if (x >= unknown_spans[i].from && x < unknown_spans[i].to)
        return 0;
    return 1;
  endfunction

  function automatic void rdata_event(int at, int kind, bit [63:0] value, bit unknown, int cause);

    data_event_t entry;
    if (reset_between(cause, at))
      return;
    entry.at = at;
    entry.kind = kind;
    entry.value = value;
    entry.unknown = unknown;
    rdata_events.push_back(entry);
  endfunction

  function automatic data_event_t rdata_at(int x);

    data_event_t result;
    result.at = -NEVER;
    result.kind = EVENT_CLEAR;
    result.value = '0;
    result.unknown = 1;
    foreach (rdata_events[i])
      if (rdata_events[i].at <= x
          && (rdata_events[i].at > result.at || (rdata_events[i].at == result.at && rdata_events[i].kind > result.kind)))
        result = rdata_events[i];
    return result;
  endfunction

  function automatic void ctrl_event(int at, int kind, bit [2:0] value);

    data_event_t entry;
    entry.at = at;
    entry.kind = kind;
    entry.value = 64'(value);
    entry.unknown = 0;
    ctrl_events.push_back(entry);
  endfunction

  function automatic bit [2:0] ctrl_at(int x);

    int latest = -NEVER;
    int kind = EVENT_CLEAR;
    bit [2:0] value = 3'b001;
    foreach (ctrl_events[i])
      if (ctrl_events[i].at <= x
          && (ctrl_events[i].at > latest || (ctrl_events[i].at == latest && ctrl_events[i].kind > kind))) begin
        latest = ctrl_events[i].at;
        kind = ctrl_events[i].kind;
        value = ctrl_events[i].value[2:0];
      end
    return value;
  endfunction

  // a COMMAND write with its handshake at h is cut when rst_n is first sampled low at R <= h + 2 and
  // the synchronizer releases at s > h - 6
  function automatic bit command_cut(int h);

    foreach (core_resets[i])
      if (core_resets[i].from <= h + 2 && core_resets[i].to > h - 6)
        return 1;
    return 0;
  endfunction

  function automatic bit sequencer_running(int x);

    return sequencer_leave >= 0 && x >= sequencer_leave && x < sequencer_idle;
  endfunction

  // the count-th s_axi_aclk rise after an edge, -1 when not seen
  function automatic int rise_number(int from_edge, int count);

    int seen = 0;
    for (int edge_cycle = from_edge + 1; edge_cycle <= from_edge + 3 * count + 1; edge_cycle++)
      if (axi_rises_at(edge_cycle)) begin
        seen++;
        if (seen == count)
          return edge_cycle;
      end
    return -1;
  endfunction

  // an edge counted from R of the latest core reset that began at or before it
  function automatic int edge_from_reset(int at);

    int from = 0;
    foreach (core_resets[i])
      if (core_resets[i].from >= 0 && core_resets[i].from <= at + 2)
        from = core_resets[i].from;
    return at - from;
  endfunction

  // what a COMMAND write with its handshake at h did in the core
  function automatic void command_outcome(bit [3:0] bits, int response, int h);

    fm_command_t entry;
    write_inflight = NEVER;
    if (!checking || command_cut(h))
      return;
    if (response == SLVERR) begin
      flag_event(STATUS_COMMAND_ERROR, h + 4, EVENT_SET, h);
      return;
    end
    case (bits)
      COMMAND_START[3:0]: flag_event(STATUS_BUSY, h + 4, EVENT_SET, h);
      COMMAND_FM_WRITE[3:0], COMMAND_FM_READ[3:0]: begin
        entry.h = h;
        entry.g = sequencer_running(h + 4) ? -1 : h + 5;
        entry.read = bits == COMMAND_FM_READ[3:0];
        entry.slice = int'(fm_address_shadow[11:9]);
        entry.word = fm_address_shadow[8];
        entry.row = fm_address_shadow[7:0];
        entry.unknown = fm_word_unknown || !map_known[entry.slice][entry.word][entry.row];
        entry.recorded = 0;
        flag_event(STATUS_FM_BUSY, h + 4, EVENT_SET, h);
        if (entry.g >= 0)
          flag_event(STATUS_FM_BUSY, entry.g + 15, EVENT_CLEAR, h);
        fm_commands.push_back(entry);
      end
      COMMAND_CLEAR[3:0]: begin
        flag_event(STATUS_DONE, h + 4, EVENT_CLEAR, h);
        flag_event(STATUS_ERROR, h + 4, EVENT_CLEAR, h);
        flag_event(STATUS_COMMAND_ERROR, h + 4, EVENT_CLEAR, h);
      end
      default: ;
    endcase
  endfunction

  // a COMMAND write whose response was not seen: the flags are not judged until a core reset
  function automatic void command_lost(int h);

    span_t span;
    write_inflight = NEVER;
    if (!checking || command_cut(h))
      return;
    span.from = h + 4;
    span.to = NEVER;
    foreach (core_resets[i])
      if (core_resets[i].from + 3 > h + 4 && core_resets[i].from + 3 < span.to)
        span.to = core_resets[i].from + 3;
    unknown_spans.push_back(span);
    note($sformatf("COMMAND write with its handshake at cycle %0d lost its response, flags unjudged to a core reset", h));
  endfunction

  // An AXI reset after the handshake drops only the response. The command is sent at H + 2, even
  // when that edge samples the reset, and reaches the core at H + 4 with the SLOTS, CTRL and FM
  // values of its write. Its refusal is judged from the STATUS sample at H and SLOTS, as the
  // register port decides it. Returns the response that it would have had, or ABORTED when the
  // flags are not known.
  function automatic int command_dropped(bit [3:0] bits, int h, int slots);

    int x;
    int response = OKAY;
    bit [5:0] status;
    if (!checking || command_cut(h) || bits == 4'h0) begin
      write_inflight = NEVER;
      return ABORTED;
    end
    x = hold_load_before(h) - 1;
    if ((bits & (bits - 4'h1)) != 4'h0)
      response = SLVERR;
    else if (bits[0] || bits[1] || bits[2]) begin
      if (x < 0 || !flags_known(x)) begin
        command_lost(h);
        return ABORTED;
      end
      status = status_at(x);
      if (bits[0] && (status[STATUS_BUSY] || slots == 0))
        response = SLVERR;
      if ((bits[1] || bits[2]) && status[STATUS_FM_BUSY])
        response = SLVERR;
    end
    note($sformatf("COMMAND write of %0h with its handshake at cycle %0d lost its response to an AXI reset, %0s in the core",
                   bits, h, response == OKAY ? "carried out" : "refused"));
    command_outcome(bits, response, h);
    return response;
  endfunction

  // bvalid at the first s_axi_aclk rise after the handshake (H + 2); for a COMMAND write that carries
  // a command at the fourth (H + 8), or, when a core reset cuts it, with SLVERR at H + 2 if the core
  // domain was in reset after H - 2 and otherwise at H + 4, H + 6, H + 8 or H + 12. A COMMAND write
  // with a partial strobe or no command bit has no effect and is answered like any other write.
  function automatic void check_write_response(bit [7:0] address, bit [31:0] data, bit [3:0] strobe, int response, int h);

    int allowed [$];
    if (!checking) begin
      write_inflight = NEVER;
      return;
    end
    exact_edge_checks++;
    if (address != REG_COMMAND || strobe != 4'hF || data[3:0] == 4'h0) begin
      write_inflight = NEVER;
      if (bvalid_rise_cycle != rise_number(h, 1))
        fail($sformatf("bvalid of a write of %08h to %02h (wstrb %h) rose %0d core edges after its handshake, expected 2",
                       data, address, strobe, bvalid_rise_cycle - h));
      return;
    end
    if (command_cut(h)) begin
      if (response != SLVERR)
        fail($sformatf("COMMAND write with its handshake at R + %0d of a core reset answered %0d, expected SLVERR",
                       edge_from_reset(h), response));
      if (core_reset_at(h - 2))
        allowed = '{rise_number(h, 1)};
      else
        allowed = '{rise_number(h, 2), rise_number(h, 3), rise_number(h, 4), rise_number(h, 6)};
      if (!(bvalid_rise_cycle inside {allowed}))
        fail($sformatf("bvalid of a COMMAND write cut by a core reset (handshake at R + %0d) rose at H + %0d",
                       edge_from_reset(h), bvalid_rise_cycle - h));
    end else if (bvalid_rise_cycle != rise_number(h, 4))
      fail($sformatf("bvalid of a COMMAND write of %08h (response %0d) rose at H + %0d, expected H + 8",
                     data, response, bvalid_rise_cycle - h));
    command_outcome(data[3:0], response, h);
  endfunction

  // stripe_ready rises at H + 7, or at g + 18 behind a fault-map command
  function automatic int start_ready_edge(int h);

    int leave = h + 5;
    foreach (fm_commands[i])
      if (fm_commands[i].h < h && (fm_commands[i].g < 0 || h + 4 < fm_commands[i].g + 15))
        leave = fm_commands[i].g < 0 ? -NEVER : fm_commands[i].g + 16;
    return leave + 2;
  endfunction

  // the stripe's last slot accepted at L: busy clear and done set at L + 19, waiting loader
  // commands start at L + 20
  function automatic void stripe_ended(int last_edge);

    flag_event(STATUS_DONE, last_edge + 19, EVENT_SET, last_edge - 1);
    flag_event(STATUS_BUSY, last_edge + 19, EVENT_CLEAR, last_edge - 1);
    if (!reset_window)
      sequencer_idle = last_edge + 19;
    foreach (fm_commands[i])
      if (fm_commands[i].g < 0) begin
        fm_commands[i].g = last_edge + 20;
        flag_event(STATUS_FM_BUSY, fm_commands[i].g + 15, EVENT_CLEAR, fm_commands[i].h);
      end
  endfunction

  function automatic void reset_asserted(int r_edge);

    span_t span;
    flag_event_t kept [$];
    data_event_t kept_data [$];
    reset_assert_edge = r_edge;
    span.from = r_edge;
    span.to = NEVER;
    core_resets.push_back(span);
    foreach (flag_events[i])
      if (flag_events[i].at < r_edge + 3)
        kept.push_back(flag_events[i]);
    flag_events = kept;
    foreach (rdata_events[i])
      if (rdata_events[i].at < r_edge + 3)
        kept_data.push_back(rdata_events[i]);
    rdata_events = kept_data;
    for (int flag = 0; flag < FLAGS; flag++)
      flag_event(flag, r_edge + 3, EVENT_RESET, r_edge + 3);
    rdata_event(r_edge + 3, EVENT_RESET, '0, 0, r_edge + 3);
    foreach (unknown_spans[i])
      if (unknown_spans[i].to > r_edge + 3 && unknown_spans[i].from < r_edge + 3)
        unknown_spans[i].to = r_edge + 3;
    if (sequencer_idle > r_edge + 3)
      sequencer_idle = r_edge + 3;
  endfunction

  function automatic void reset_released(int s_edge);

    span_t span;
    if (core_resets.size() == 0) begin
      span.from = -1000;
      span.to = s_edge;
      core_resets.push_back(span);
      for (int flag = 0; flag < FLAGS; flag++)
        flag_event(flag, -1000, EVENT_RESET, -1000);
      rdata_event(-1000, EVENT_RESET, '0, 0, -1000);
      flags_known_from = s_edge;
    end else
      core_resets[$].to = s_edge;
    fm_commands.delete();
    sequencer_leave = -1;
    sequencer_idle = NEVER;
  endfunction

  function automatic string event_story(int x);

    string text = " flag events from there:";
    foreach (flag_events[i])
      if (flag_events[i].at >= x - 40 && flag_events[i].at <= x + 8)
        text = {text, $sformatf(" %0s%0d@%0d", flag_events[i].kind == EVENT_SET ? "+" : flag_events[i].kind == EVENT_RESET ? "!" : "-",
                                flag_events[i].flag, flag_events[i].at - x)};
    return text;
  endfunction

  function automatic void judge(observation_t seen);

    bit [5:0] status;
    bit [2:0] control;
    bit expected;
    data_event_t rdata;
    if (!flags_known(seen.x))
      return;
    case (seen.kind)
      SEEN_STATUS: begin
        status = status_at(seen.x);
        exact_status_checks++;
        if (seen.data != {26'b0, status})
          fail($sformatf("STATUS %08h with the core domain after edge %0d (R + %0d), expected %02h;%0s",
                         seen.data, seen.x, edge_from_reset(seen.x), status, event_story(seen.x)));
      end
      SEEN_RDATA: begin
        rdata = rdata_at(seen.x);
        if (rdata.unknown)
          return;
        exact_rdata_checks++;
        if (seen.data != (seen.address == REG_FM_RDATA_LO ? rdata.value[31:0] : rdata.value[63:32]))
          fail($sformatf("read of %02h %08h with the core domain after edge %0d, expected %016h from edge %0d",
                         seen.address, seen.data, seen.x, rdata.value, rdata.at));
      end
      default: begin
        if (seen.axi_reset)
          return;
        control = ctrl_at(seen.previous);
        expected = (flag_at(STATUS_DONE, seen.x) && control[1]) || (flag_at(STATUS_ERROR, seen.x) && control[2]);
        exact_irq_checks++;
        if (seen.data[0] != expected)
          fail($sformatf("irq %0b after the s_axi_aclk rise at cycle %0d, expected %0b from STATUS of edge %0d and CTRL %03b;%0s",
                         seen.data[0], seen.at, expected, seen.x, control, event_story(seen.x)));
      end
    endcase
  endfunction

  function automatic void observe(int kind, int x, bit [7:0] address, bit [31:0] data);

    observation_t seen;
    if (x < 0)
      return;
    seen.kind = kind;
    seen.x = x;
    seen.at = cycle;
    seen.previous = -1;
    seen.axi_reset = 0;
    seen.address = address;
    seen.data = data;
    observations.push_back(seen);
  endfunction

  function automatic bit settled(int x);

    return write_inflight == NEVER || write_inflight + 4 > x;
  endfunction

  function automatic void judge_settled(bit final_call);

    int index = 0;
    while (index < observations.size()) begin
      if ((final_call || cycle >= observations[index].at + SETTLE_CYCLES) && settled(observations[index].x)) begin
        judge(observations[index]);
        observations.delete(index);
      end else
        index++;
    end
  endfunction

  // keep the latest event at or before the horizon and everything after it
  function automatic void prune_events();

    int horizon = cycle - 2000;
    int base [FLAGS];
    int data_base = -NEVER;
    int ctrl_base = -NEVER;
    flag_event_t kept [$];
    data_event_t kept_data [$];
    data_event_t kept_ctrl [$];
    fm_command_t kept_commands [$];
    for (int flag = 0; flag < FLAGS; flag++)
      base[flag] = -NEVER;
    foreach (flag_events[i])
      if (flag_events[i].at <= horizon && flag_events[i].at > base[flag_events[i].flag])
        base[flag_events[i].flag] = flag_events[i].at;
    foreach (flag_events[i])
      if (flag_events[i].at >= base[flag_events[i].flag])
        kept.push_back(flag_events[i]);
    flag_events = kept;
    foreach (rdata_events[i])
      if (rdata_events[i].at <= horizon && rdata_events[i].at > data_base)
        data_base = rdata_events[i].at;
    foreach (rdata_events[i])
      if (rdata_events[i].at >= data_base)
        kept_data.push_back(rdata_events[i]);
    rdata_events = kept_data;
    foreach (ctrl_events[i])
      if (ctrl_events[i].at <= horizon && ctrl_events[i].at > ctrl_base)
        ctrl_base = ctrl_events[i].at;
    foreach (ctrl_events[i])
      if (ctrl_events[i].at >= ctrl_base)
        kept_ctrl.push_back(ctrl_events[i]);
    ctrl_events = kept_ctrl;
    foreach (fm_commands[i])
      if (fm_commands[i].g < 0 || fm_commands[i].g + 100 > cycle)
        kept_commands.push_back(fm_commands[i]);
    fm_commands = kept_commands;
  endfunction

  function automatic void timeline_cycle();

    observation_t seen;
    if (!checking)
      return;

    // an AXI reset returns CTRL to its reset value
    if (axi_rises_at(cycle) && !aresetn_history[cycle % HISTORY])
      ctrl_event(cycle, EVENT_RESET, 3'b001);

    // fault-map read data reach FM_RDATA at g + 8 + k
    foreach (fm_commands[i])
      if (fm_commands[i].read && !fm_commands[i].recorded && fm_commands[i].g >= 0 && cycle >= fm_commands[i].g) begin
        fm_commands[i].recorded = 1;
        rdata_event(fm_commands[i].g + 8 + fm_commands[i].slice, EVENT_SET,
                    model.read_map(fm_commands[i].slice, fm_commands[i].word, fm_commands[i].row), fm_commands[i].unknown, fm_commands[i].h);
      end

    // irq after each s_axi_aclk rise, from the STATUS sample and CTRL of the rise before
    if (axi_rises_at(cycle)) begin
      seen.kind = SEEN_IRQ;
      seen.at = cycle;
      seen.previous = -1;
      for (int edge_cycle = cycle - 2; edge_cycle >= cycle - 3 && seen.previous < 0; edge_cycle--)
        if (axi_rises_at(edge_cycle))
          seen.previous = edge_cycle;
      seen.axi_reset = seen.previous < 2;
      for (int edge_cycle = seen.previous - 2; edge_cycle <= cycle && !seen.axi_reset; edge_cycle++)
        if (!aresetn_history[edge_cycle % HISTORY])
          seen.axi_reset = 1;
      seen.x = seen.previous >= 0 ? hold_load_before(seen.previous) - 1 : -2;
      seen.address = '0;
      seen.data = {31'b0, snap_irq};
      if (seen.x >= 0)
        observations.push_back(seen);
    end

    judge_settled(0);
    if (cycle % 512 == 0)
      prune_events();
  endfunction

  function automatic void core_reset_control();

    if (core_reset_hold > 0) begin
      if (rst_n) begin
        reset_window = 1;
        stripe_tracked = 0;
        stripe_end_fall = -1;
        reset_asserted(cycle + 1);
      end
      if (rst_n)
        note($sformatf("rst_n low at cycle %0d for %0d cycles", cycle, core_reset_hold));
      rst_n = 0;
      core_reset_hold--;
    end else if (!rst_n) begin
      rst_n = 1;
      reset_window = 0;
      checking = 1;
      reset_released(cycle + 2);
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
      slot_sums.delete();
    end
  endfunction

  function automatic planned_slot_t random_slot();

    planned_slot_t result;
    result.row = rows_in_use.size() > 0 ? rows_in_use[$urandom_range(rows_in_use.size() - 1)] : 8'd0;
    result.pixels = random_pixels(50);
    result.gap_before = 0;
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

    // ready protocol; a core reset takes stripe_ready low at exactly R + 2
    if (checking) begin
      if (reset_window && reset_assert_edge >= 0 && cycle >= reset_assert_edge + 2 && ready)
        fail($sformatf("stripe_ready high at R + %0d of a core reset", cycle - reset_assert_edge));
      if (start) begin
        if (start_tokens.size() == 0)
          fail("stripe_ready rose without an accepted START");
        else begin
          token = start_tokens.pop_front();
          consumed_tokens.push_back(token);
          stripe_target = token_slots[token];
          model.repair_enable = token_repair[token];
          check_start_edge(token);
        end
        sequencer_leave = cycle - 2;
        sequencer_idle = NEVER;
        stripe_running = 1;
        stripes_started++;
        accepted = 0;
        accepted_cycles.delete();
        for (int k = 0; k < SLICES; k++)
          out_index[k] = 0;
        model_stripe_active = 1;
        drain_left = 0;
        stripe_tracked = !reset_window;
        stripe_end_fall = -1;
        slot_sums.delete();
      end
      if (ready && !start && stripe_running && accepted >= stripe_target)
        fail($sformatf("stripe_ready still high after %0d of %0d slots", accepted, stripe_target));
      if (!ready && ready_previous) begin
        if (accepted != stripe_target && !reset_window)
          fail($sformatf("stripe_ready fell after %0d of %0d slots", accepted, stripe_target));
        if (accepted != stripe_target && reset_window && reset_assert_edge >= 0 && cycle != reset_assert_edge + 2)
          fail($sformatf("stripe_ready fell at R + %0d of a core reset, expected R + 2", cycle - reset_assert_edge));
        if (accepted == stripe_target)
          stripe_ended(cycle);
        stripe_running = 0;
        drain_left = DRAIN_CYCLES;
        ready_fall_cycle = cycle;
        drain_irq_armed = ctrl_register[1] && !snap_irq && !reset_window;
        if (stripe_tracked && !reset_window)
          stripe_end_fall = cycle;
      end
      check_drain_irq();
    end

    // drive the next slot
    if (ready && stripe_running && plan.size() > 0 && plan[0].gap_before) begin
      plan[0].gap_before = 0;
      valid = 0;
      row = $urandom_range(255);
      pixels = {SLICES*SLOT_BITS/32{$urandom}};
    end else if (ready && stripe_running && !(start && first_slot_gap) && $urandom_range(99) >= gap_percent
                 && !(hold_last_slot && plan.size() == 1)) begin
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
    ready_history[cycle % HISTORY] = ready;
    valid_history[cycle % HISTORY] = valid;
    if (valid && ready && stripe_running) begin
      accepted++;
      accepted_cycles.push_back(cycle);
      last_accept_cycle = cycle;
    end

    // model and comparison
    model.clock(valid, ready, row, pixels, cycle);
    compare_beam();
    add_slot_sums();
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

  // Done is set DRAIN_CYCLES after stripe_ready falls. The STATUS sample register takes it at the
  // first s_axi_aclk rise at least two core edges later, and irq one rise after that.
  function automatic void check_drain_irq();

    int done_edge;
    int expected;
    if (!drain_irq_armed)
      return;
    if (reset_window || !ctrl_register[1] || (ctrl_register[2] && model.error_slice_slots > 0) || last_clear_issue_cycle > ready_fall_cycle) begin
      drain_irq_armed = 0;
      return;
    end
    done_edge = ready_fall_cycle + DRAIN_CYCLES;
    expected = irq_rise_for(done_edge);
    if (snap_irq) begin
      if (cycle != expected)
        fail($sformatf("irq (done enabled) rose %0d core edges after done (s_axi_aclk %0s there), expected %0d",
                       cycle - done_edge, axi_rises_at(done_edge) ? "rises" : "falls",
                       expected >= 0 ? expected - done_edge : axi_rises_at(done_edge) ? 4 : 5));
      else
        irq_phase_checks[axi_rises_at(done_edge)]++;
      drain_irq_armed = 0;
    end else if (expected >= 0 && cycle >= expected) begin
      fail($sformatf("irq (done enabled) still low %0d core edges after done, expected %0d", cycle - done_edge, expected - done_edge));
      drain_irq_armed = 0;
    end
  endfunction

  // dead and repaired pixels of each slot, by its stripe-pin cycle
  function automatic void add_slot_sums();

    slot_sum_t sum;
    bit any = 0;
    sum.tag = 0;
    sum.dead = 0;
    sum.repaired = 0;
    sum.errors = 0;
    sum.error_slice = -1;
    sum.row = '0;
    for (int k = 0; k < SLICES; k++)
      if (model.outputs[k].valid) begin
        any = 1;
        sum.tag = model.outputs[k].tag;
        sum.row = model.outputs[k].row;
        sum.dead += model.outputs[k].dead;
        sum.repaired += model.outputs[k].repaired;
        if (model.outputs[k].error) begin
          sum.errors++;
          if (sum.error_slice < 0)
            sum.error_slice = k;
        end
      end

    // STATUS.error is set at a + 13 for the slot accepted at a = tag + 1
    if (any && checking && sum.errors > 0)
      flag_event(STATUS_ERROR, sum.tag + 14, EVENT_SET, sum.tag + 1);
    if (any && stripe_tracked)
      slot_sums.push_back(sum);
  endfunction

  // counters after core edge x, for slots accepted at a = tag + 1: SLOT_COUNT from a + 2 (the
  // accepted cycles are a - 1), ERROR_ROW from a + 13, DEAD, REPAIRED and ERROR_COUNT from a + 16,
  // UNREPAIRED from a + 19
  function automatic bit [31:0] counter_after(bit [7:0] address, int x);

    longint dead = 0;
    longint repaired = 0;
    longint errors = 0;
    int lag = address == REG_UNREPAIRED_COUNT ? 19 : 16;
    int slots = 0;
    bit [31:0] row_value = '0;
    if (address == REG_SLOT_COUNT) begin
      foreach (accepted_cycles[i])
        if (accepted_cycles[i] <= x - 3)
          slots++;
      return 32'(slots);
    end
    if (address == REG_ERROR_ROW) begin
      foreach (slot_sums[i])
        if (slot_sums[i].errors > 0) begin
          if (slot_sums[i].tag + 1 + 13 <= x) begin
            row_value[31] = 1;
            row_value[10:8] = 3'(slot_sums[i].error_slice);
            row_value[7:0] = slot_sums[i].row;
          end
          return row_value;
        end
      return row_value;
    end
    foreach (slot_sums[i])
      if (slot_sums[i].tag + 1 <= x - lag) begin
        dead += slot_sums[i].dead;
        repaired += slot_sums[i].repaired;
        errors += slot_sums[i].errors;
      end
    case (address)
      REG_DEAD_COUNT: return 32'(dead);
      REG_REPAIRED_COUNT: return 32'(repaired);
      REG_ERROR_COUNT: return 32'(errors);
      default: return 32'(dead - repaired);
    endcase
  endfunction

  // stripe_ready of a START with its handshake at h
  function automatic void check_start_edge(int token);

    int expected;
    if (reset_window || !token_handshake.exists(token))
      return;
    expected = start_ready_edge(token_handshake[token]);
    if (expected < 0)
      return;
    exact_edge_checks++;
    if (cycle != expected)
      fail($sformatf("stripe_ready rose %0d core edges after the START's handshake, expected %0d",
                     cycle - token_handshake[token], expected - token_handshake[token]));
  endfunction

  // a read's STATUS value is the sample taken at its handshake edge, a counter's the hold register
  // at the edge after it, at which rvalid rises
  typedef struct {
    int handshake;
    int release_cycle;
    int stripes;
  } read_context_t;

  function automatic void check_read_exact(bit [7:0] address, bit [31:0] data, read_context_t context_at, int data_edge);

    bit expected;
    int source;
    bit [31:0] value;
    if (!checking)
      return;

    // STATUS is judged from the sample taken at the handshake, FM_RDATA from the hold register
    // at the edge at which rvalid rises
    source = hold_load_before(data_edge) - 1;
    if (address == REG_STATUS)
      observe(SEEN_STATUS, hold_load_before(context_at.handshake) - 1, address, data);
    if (address inside {REG_FM_RDATA_LO, REG_FM_RDATA_HI} && source >= 0)
      observe(SEEN_RDATA, source, address, data);

    // counters, ERROR_ROW and SLOT_COUNT are 0 from R + 3 of a core reset to the next stripe
    if (address inside {REG_SLOT_COUNT, REG_DEAD_COUNT, REG_REPAIRED_COUNT, REG_UNREPAIRED_COUNT, REG_ERROR_COUNT, REG_ERROR_ROW}
        && reset_assert_edge >= 0 && source >= reset_assert_edge + 3 && ready_rise_cycle < reset_assert_edge + 3) begin
      exact_counter_checks++;
      if (data != 0)
        fail($sformatf("read of %02h %08h with the core domain at R + %0d of a core reset, expected 0",
                       address, data, source - reset_assert_edge));
      return;
    end
    if (reset_window)
      return;
    if (address == REG_STATUS && context_at.release_cycle >= 0 && context_at.release_cycle == core_release_cycle) begin
      expected = context_at.handshake < core_release_cycle + 8;
      exact_release_checks++;
      if (data[STATUS_CORE_RESET] != expected)
        fail($sformatf("STATUS.core_reset %0b in a sample %0d core edges after s, expected %0b (0 from s + 6)",
                       data[STATUS_CORE_RESET], context_at.handshake - core_release_cycle - 2, expected));
    end

    // UNREPAIRED_COUNT is cleared 3 edges after the others, at o + 3
    if (address inside {REG_SLOT_COUNT, REG_DEAD_COUNT, REG_REPAIRED_COUNT, REG_UNREPAIRED_COUNT, REG_ERROR_COUNT, REG_ERROR_ROW}
        && stripe_tracked && context_at.stripes == stripes_started && last_start_issue_cycle < ready_rise_cycle) begin
      if (source >= ready_rise_cycle + (address == REG_UNREPAIRED_COUNT ? 1 : 0) && source >= 0) begin
        value = counter_after(address, source);
        exact_counter_checks++;
        if (data != value)
          fail($sformatf("counter %02h reads %0d with the core domain %0d edges after stripe_ready %0s, expected %0d",
                         address, data, source - (stripe_end_fall < 0 ? ready_rise_cycle : stripe_end_fall),
                         stripe_end_fall < 0 ? "rose" : "fell", value));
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

      // a core reset clears the slice outputs at R + 5 and not before
      if (reset_window && cycle >= reset_assert_edge + 5) begin
        if (valid || row != 0 || pixels != 0)
          fail($sformatf("slice %0d beam output at R + %0d of a core reset: valid %0b row %0h, expected 0",
                         k, cycle - reset_assert_edge, valid, row));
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
  int write_presents = 0;
  int write_present_cycle = 0;
  int write_response_cycle = 0;
  int read_accept_cycle = 0;
  int write_handshake_edge = 0;
  int write_raise_edge = 0;
  int read_handshake_edge = 0;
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
    bit presented = 0;
    int start_issue;
    int release_cycle;
    int aw_wait;
    int w_wait;
    int b_wait;
    int guard = 0;
    int token = 0;
    int raise = 0;
    int handshake_slots;
    int dropped;

    response = ABORTED;
    if (align)
      axi_edge();
    if (!s_axi_aresetn)
      return;
    start_issue = last_start_issue_cycle;
    if (address == REG_COMMAND && strobe == 4'hF && data[0])
      last_start_issue_cycle = cycle;
    if (address == REG_COMMAND && strobe == 4'hF && data[3])
      last_clear_issue_cycle = cycle;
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
      if (!presented && s_axi_awvalid && s_axi_wvalid) begin
        presented = 1;
        write_presents++;
        write_present_cycle = cycle;
        raise = cycle + 1;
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
    write_handshake_edge = cycle + 1;
    release_cycle = reset_window ? -1 : core_release_cycle;
    write_raise_edge = raise;
    write_accepts++;
    handshake_slots = slots_register;
    if (address == REG_COMMAND && data[3:0] == COMMAND_START[3:0] && strobe == 4'hF) begin
      token = next_token++;
      start_tokens.push_back(token);
      token_slots[token] = slots_register;
      token_repair[token] = ctrl_register[0];
      token_handshake[token] = write_handshake_edge;
    end

    // CTRL acts at H + 2, FM_ADDR is taken by the next loader command, a COMMAND reaches the core at H + 4
    if (strobe == 4'hF && address == REG_CTRL)
      ctrl_event(write_handshake_edge + 2, EVENT_SET, data[2:0]);
    if (strobe == 4'hF && address == REG_FM_ADDR)
      fm_address_shadow = data[11:0];
    if (strobe == 4'hF && address == REG_COMMAND)
      write_inflight = write_handshake_edge;

    guard = 0;
    forever begin
      if (b_wait == 0)
        s_axi_bready = 1;
      else
        b_wait--;
      axi_edge();
      if (guard == 0)
        check_write_ready(address, raise, write_handshake_edge);
      if (!s_axi_aresetn || axi_abort) begin
        if (strobe == 4'hF && address == REG_COMMAND) begin
          dropped = command_dropped(data[3:0], write_handshake_edge, handshake_slots);
          if (dropped == SLVERR && last_start_issue_cycle >= start_issue && data[0])
            last_start_issue_cycle = start_issue;
          if (token != 0 && dropped == SLVERR)
            drop_token(token);
        end
        axi_drop();
        return;
      end
      if (s_axi_bready && snap_bvalid) begin
        response = snap_bresp;
        s_axi_bready = 0;
        write_response_cycle = cycle;
        break;
      end
      if (++guard > AXI_TIMEOUT) begin
        fail($sformatf("AXI write to %02h got no response", address));
        if (strobe == 4'hF && address == REG_COMMAND)
          command_lost(write_handshake_edge);
        axi_drop();
        return;
      end
    end
    check_write_response(address, data, strobe, response, write_handshake_edge);

    // STATUS.core_reset reads 0 from s + 6, and a COMMAND write is refused until then
    if (address == REG_COMMAND && checking && !reset_window && release_cycle >= 0 && release_cycle == core_release_cycle
        && write_handshake_edge < core_release_cycle + 8) begin
      exact_release_checks++;
      if (response != SLVERR)
        fail($sformatf("COMMAND write with its handshake %0d core edges after s answered %0d, expected SLVERR until s + 6",
                       write_handshake_edge - core_release_cycle - 2, response));
    end
    if (response == SLVERR && last_start_issue_cycle >= start_issue && address == REG_COMMAND && data[0])
      last_start_issue_cycle = start_issue;

    // a refused START must not have started anything
    if (token != 0 && response != OKAY)
      drop_token(token);
  endtask

  function automatic void drop_token(int token);

    foreach (consumed_tokens[i])
      if (consumed_tokens[i] == token)
        fail("a START answered with SLVERR started a stripe");
    foreach (start_tokens[i])
      if (start_tokens[i] == token) begin
        start_tokens.delete(i);
        break;
      end
  endfunction

  // AW and W ready are asserted in the second s_axi_aclk cycle after both valids are high, so the
  // handshake is at the third rise after the edge that raised the later valid; a core reset does
  // not delay it. Not judged where the AXI reset was sampled low.
  function automatic void check_write_ready(bit [7:0] address, int raise, int h);

    int expected;
    if (!checking || raise <= 0)
      return;
    for (int edge_cycle = raise - 2; edge_cycle <= h; edge_cycle++)
      if (!aresetn_history[edge_cycle % HISTORY])
        return;
    expected = rise_number(raise, 3);
    if (expected < 0)
      return;
    exact_edge_checks++;
    if (h != expected)
      fail($sformatf("write to %02h had its handshake %0d core edges after its valids (R + %0d of the last core reset), expected %0d",
                     address, h - raise, edge_from_reset(raise), expected - raise));
  endfunction

  task automatic axi_read_engine(input bit [7:0] address, output bit [31:0] data, output int response, input bit align);

    int ar_wait;
    int r_wait;
    int guard = 0;
    read_context_t context_at;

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
    context_at.handshake = cycle + 1;
    context_at.release_cycle = reset_window ? -1 : core_release_cycle;
    context_at.stripes = stripes_started;
    read_handshake_edge = context_at.handshake;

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
    if (checking && rvalid_rise_cycle != rise_number(context_at.handshake, 1))
      fail($sformatf("rvalid of a read of %02h rose %0d core edges after its handshake, expected 2",
                     address, rvalid_rise_cycle - context_at.handshake));
    if (response == OKAY)
      check_read_exact(address, data, context_at, rvalid_rise_cycle);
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
  bit [31:0] last_status = 0;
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
    last_status = status;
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
    map_known[slice][word][row] = 1;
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
    int started;

    if (slots_register != slots)
      write_expect(REG_SLOTS, slots);
    clear_flags();
    started = stripes_started;
    fixed_timing = 1;
    write_expect(REG_COMMAND, COMMAND_START);
    fixed_timing = 0;

    // stripe_ready rises at H + 7, one edge before bvalid (judged where it rises)
    if (stripes_started == started) begin
      wait_cycles(4);
      if (stripes_started == started)
        fail("stripe_ready not high 4 core cycles after the START response");
    end
  endtask

  static task wait_stripe_done(output bit [31:0] status);

    int limit = 4 * slots_register + 4000;
    int begin_cycle = cycle;
    bit [7:0] counters [4] = '{REG_SLOT_COUNT, REG_DEAD_COUNT, REG_REPAIRED_COUNT, REG_UNREPAIRED_COUNT};
    bit [31:0] value;
    forever begin
      if (poll_counters)
        read_register(counters[$urandom_range(3)], value);
      status_read(status);
      if (status[STATUS_DONE] && !status[STATUS_BUSY])
        break;
      if (cycle - begin_cycle > limit) begin
        fail($sformatf("stripe not done, STATUS %08h, %0d of %0d slots accepted", status, accepted, stripe_target));
        return;
      end
    end
    if (stripe_running || stripe_end_fall < 0 || !sample_sees(read_handshake_edge, stripe_end_fall + DRAIN_CYCLES))
      fail("STATUS.done before the stripe drained");
  endtask

  static task check_counters(bit [31:0] status);

    bit [31:0] value;
    read_expect(REG_DEAD_COUNT, 32'(model.dead_count));
    read_expect(REG_REPAIRED_COUNT, 32'(model.repaired_count));
    read_expect(REG_UNREPAIRED_COUNT, 32'(model.dead_count - model.repaired_count));
    read_expect(REG_SLOT_COUNT, 32'(model.slot_count));
    read_expect(REG_ERROR_COUNT, 32'(model.error_slice_slots));
    read_expect(REG_ERROR_ROW, expected_error_row());
    if (status[STATUS_ERROR] != (model.error_slice_slots > 0))
      fail($sformatf("STATUS.error %0b with %0d entry errors", status[STATUS_ERROR], model.error_slice_slots));
    if (status[STATUS_COMMAND_ERROR])
      fail("STATUS.command_error set after a clean stripe");
    check_irq(status);
  endtask

  // lowest slice of the first error slot
  static function bit [31:0] expected_error_row();
    bit [31:0] value = '0;
    if (!model.error_row_valid)
      return value;
    value[31] = 1;
    value[7:0] = model.error_row;
    for (int k = SLICES - 1; k >= 0; k--)
      if (model.error_row_slices[k])
        value[10:8] = 3'(k);
    return value;
  endfunction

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
    axi_reset_now(edges);
  endtask

  // the pin falls after the coming core edge, so the next s_axi_aclk rise but one samples it low
  // when called just after a rise
  static task axi_reset_now(int edges);
    axi_drop();
    s_axi_aresetn = 0;
    note($sformatf("s_axi_aresetn low after cycle %0d for %0d edges", cycle, edges));
    repeat (edges)
      axi_edge();
    s_axi_aresetn = 1;
    fm_cache_valid = 0;
    fm_address_shadow = '0;
    slots_register = 0;
    ctrl_register = 3'b001;
  endtask

  static task core_reset(int cycles);

    core_edge();
    core_releases_before = core_resets_done;
    core_reset_hold = cycles;
    wait (rst_n == 0);
  endtask

  // a COMMAND write refused with its handshake at or after s + 6, where STATUS.core_reset reads 0
  static function void refused_after_release(string what);
    if (!reset_window && write_handshake_edge >= core_release_cycle + 8)
      fail($sformatf("%0s refused with its handshake %0d core edges after s, expected OKAY from s + 6",
                     what, write_handshake_edge - core_release_cycle - 2));
  endfunction

  static task wait_core_released();

    wait (core_resets_done != core_releases_before);
  endtask

  // returns after the s_axi_aclk rise from which a read or write with fixed timing has its handshake
  // at target, the fourth rise after the next one
  static task wait_handshake(int target, output bit reached);
    int rise;
    reached = 0;
    forever begin
      axi_edge();
      rise = cycle + 1;
      repeat (4)
        rise = rise_after(rise);
      if (rise >= target) begin
        reached = rise == target;
        return;
      end
    end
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


  // scenario tasks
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


  // directed entries and slots
  static task set_entry(int row, bit [SLICES-1:0] slices, bit [63:0] mask, int shift, int spare);
    for (int k = 0; k < SLICES; k++) begin
      scenario_mask[k][row] = slices[k] ? mask : '0;
      scenario_field[k][row] = seal(scenario_mask[k][row], field_word(shift, spare));
    end
    row_shift[row] = shift;
    row_spare[row] = spare;
    load_row(row);
  endtask

  static function planned_slot_t slot_of(int row, bit [SLICES*SLOT_BITS-1:0] pixels, bit gap = 0);

    planned_slot_t entry;
    entry.row = ROW_BITS'(row);
    entry.pixels = pixels;
    entry.gap_before = gap;
    return entry;
  endfunction

  // nonzero pixels except at the given columns of every slice
  static function bit [SLICES*SLOT_BITS-1:0] usable_pixels(int columns [$]);
    bit [SLICES*SLOT_BITS-1:0] result;
    result = random_pixels(0);
    for (int k = 0; k < SLICES; k++)
      foreach (columns[i])
        result[SLOT_BITS*k + PIXEL_BITS*columns[i] +: PIXEL_BITS] = 4'd0;
    return result;
  endfunction

  static function bit [63:0] column_mask(int columns [$]);

    bit [63:0] mask = '0;
    foreach (columns[i])
      mask[columns[i]] = 1;
    return mask;
  endfunction

  static task expect_counts(longint dead, longint repaired);

    read_expect(REG_DEAD_COUNT, 32'(dead));
    read_expect(REG_REPAIRED_COUNT, 32'(repaired));
    read_expect(REG_UNREPAIRED_COUNT, 32'(dead - repaired));
  endtask

  // rows 10 and 20 both name spare row 30, which reads only row 10 (T = 20)
  static task spare_row_pair();
    note($sformatf("two dead rows on spare row 30 at cycle %0d", cycle));
    set_entry(0, '0, '0, 0, 0);
    set_entry(10, 8'b0000_0100, column_mask('{5}), 0, 30);
    set_entry(20, 8'b0000_0100, column_mask('{40}), 0, 30);
    set_entry(30, '0, '0, 20, 0);
    plan.delete();
    for (int i = 0; i < 40; i++)
      plan.push_back(slot_of(0, random_pixels(30)));
    plan[5] = slot_of(10, random_pixels(0));
    plan[15] = slot_of(20, random_pixels(0));
    plan[25] = slot_of(30, usable_pixels('{5, 40}));
    run_plan(0);
    expect_counts(2, 1);
  endtask

  // the next stripe's early rows would read the last one's dead pixels, and a gap keeps repairs
  static task back_to_back();
    bit [31:0] status;
    bit [63:0] half;
    note($sformatf("back-to-back stripes at cycle %0d", cycle));
    half = 64'h5555_5555_5555_5555;
    set_entry(40, '1, half, 0, 45);
    set_entry(41, '0, '0, 2, 42);
    set_entry(42, '1, ~half, 0, 43);
    set_entry(43, '0, '0, 2, 44);
    set_entry(44, '0, '0, 256, 45);
    set_entry(45, '0, '0, 0, 45);
    set_entry(46, '0, '0, 4, 45);
    clear_flags();

    // dead pixels in every column of row 40, then a row whose losers name row 42
    plan.delete();
    for (int i = 0; i < 299; i++)
      plan.push_back(slot_of(40, random_pixels(0)));
    plan.push_back(slot_of(41, usable_pixels('{10, 50})));
    gap_percent = 0;
    first_slot_gap = 0;
    write_expect(REG_SLOTS, plan.size());
    write_expect(REG_COMMAND, COMMAND_START);

    // the next stripe's length is written while this one runs
    write_expect(REG_SLOTS, 120);
    wait_stripe_done(status);

    // start slot of row 42 (refuses the carry), T = 2 at E = 1 and 2, T = 256 below E
    plan.delete();
    plan.push_back(slot_of(42, random_pixels(40)));
    plan.push_back(slot_of(43, random_pixels(50)));
    plan.push_back(slot_of(43, random_pixels(50)));
    for (int i = 3; i < 120; i++)
      plan.push_back(slot_of(44, random_pixels(50)));

    // row 40, a one-cycle gap, then T = 2 reads the gap and T = 4 reads row 40
    plan[60] = slot_of(40, random_pixels(0));
    plan[61] = slot_of(45, random_pixels(50), 1);
    plan[62] = slot_of(43, random_pixels(50));
    plan[63] = slot_of(46, random_pixels(50));
    write_expect(REG_COMMAND, COMMAND_START);
    wait_stripe_done(status);
    check_counters(status);
  endtask

  // usable columns at the window bounds of the edge columns (W = 13), and across the slice edge
  static function void edge_pattern_fill(int kind, ref int columns [$]);
    columns.delete();
    case (kind)
      0: columns = '{W, 63 - W};
      1: columns = '{63};
      2: columns = '{W + 1, 62 - W};
      default: columns = '{0, 1, 62, 63};
    endcase
  endfunction

  static function bit [SLICES*SLOT_BITS-1:0] edge_usable(int kind);

    int columns [$];
    edge_pattern_fill(kind, columns);
    return usable_pixels(columns);
  endfunction

  // dead columns 0, 1, 62 and 63 at T = 2, 4 and 512, odd and even slots, next to other shifts
  static task edge_columns_stripe();
    int dead_columns [$] = '{0, 1, 62, 63};
    int b;
    int p;
    note($sformatf("edge columns and shift bounds at cycle %0d", cycle));
    set_entry(50, '1, column_mask(dead_columns), 0, 50);
    set_entry(51, '1, column_mask(dead_columns) | 64'h0000_0F00_00F0_0000, 0, 50);
    set_entry(52, '0, '0, 2, 53);
    set_entry(53, '0, '0, 4, 52);
    set_entry(54, '0, '0, 512, 55);
    set_entry(55, '0, '0, 8, 53);
    set_entry(56, '0, '0, 0, 56);
    plan.delete();
    for (int i = 0; i < 670; i++)
      plan.push_back(slot_of(56, random_pixels(30)));

    // T = 2 reads b, T = 4 reads b - 1, for an even and an odd b
    for (int n = 0; n < 2; n++) begin
      b = n == 0 ? 20 : 41;
      plan[b - 1] = slot_of(51, random_pixels(0));
      plan[b] = slot_of(50, random_pixels(0));
      plan[b + 2] = slot_of(52, edge_usable((2 * n)));
      plan[b + 3] = slot_of(53, edge_usable((2 * n + 1)));
    end

    // T = 512 reads p, beside T = 4 reading p + 507 and T = 8 reading p + 505
    for (int n = 0; n < 2; n++) begin
      p = n == 0 ? 100 : 141;
      plan[p] = slot_of(50, random_pixels(0));
      plan[p + 505] = slot_of(51, random_pixels(0));
      plan[p + 507] = slot_of(50, random_pixels(0));
      plan[p + 511] = slot_of(53, edge_usable((n == 0 ? 1 : 3)));
      plan[p + 512] = slot_of(54, edge_usable((n == 0 ? 0 : 2)));
      plan[p + 513] = slot_of(55, edge_usable((n == 0 ? 2 : 1)));
    end
    run_plan(0);
  endtask

  // rows that no scenario uses
  static function void free_rows(int count, ref int rows [$]);
    rows.delete();
    for (int row = 255; row >= 0 && rows.size() < count; row--)
      if (!(row inside {rows_in_use}))
        rows.push_back(row);
  endfunction

  // a read with its handshake at target, when fixed timing reaches it
  static task read_at(bit [7:0] address, int target, output bit hit);
    bit reached;
    bit [31:0] data;
    int response;
    hit = 0;
    fixed_timing = 1;
    wait_handshake(target, reached);
    if (reached) begin
      axi_read(address, data, response);
      hit = read_handshake_edge == target && response == OKAY;
      if (!hit)
        fail($sformatf("read of %02h meant for cycle %0d had its handshake at %0d", address, target, read_handshake_edge));
    end
    fixed_timing = 0;
  endtask

  // STATUS and ERROR_ROW read on either side of a + 13, where the first entry error of a stripe
  // reaches them, and ERROR_COUNT on either side of a + 16 for a later one, with those edges at a
  // rising and at a falling s_axi_aclk edge; irq follows STATUS.error. Offsets are of the handshake,
  // whose STATUS sample is the core domain after h - 2 and whose other reads after h.
  static task error_edge_sweep();
    bit [7:0] addresses [$] = '{REG_STATUS, REG_STATUS, REG_STATUS, REG_STATUS, REG_ERROR_ROW, REG_ERROR_ROW,
                                REG_ERROR_ROW, REG_ERROR_ROW, REG_ERROR_COUNT, REG_ERROR_COUNT, REG_ERROR_COUNT, REG_ERROR_COUNT};
    int offsets [$] = '{0, 1, 2, 3, -2, -1, 0, 1, -2, -1, 0, 1};
    int error_slices [$] = '{3, 5, 1};
    bit covered [$];
    int rows [$];
    int slice;
    int row;
    int length = 40;
    int position;
    int first_edge;
    int count_edge;
    int target;
    int left;
    bit hit;
    bit [31:0] status;

    note($sformatf("reads around the edges at which an entry error arrives, cycle %0d", cycle));
    free_rows(3, rows);
    set_entry(rows[0], '0, '0, 0, rows[0]);
    set_entry(rows[1], '0, '0, 0, rows[1]);
    set_entry(rows[2], '0, '0, 0, rows[2]);
    foreach (offsets[i])
      covered.push_back(0);
    left = offsets.size();

    // rows[1] has entry errors in slices 3 and 5, rows[2] in slice 1
    foreach (error_slices[i]) begin
      slice = error_slices[i];
      row = i < 2 ? rows[1] : rows[2];
      scenario_field[slice][row] = corrupt(scenario_mask[slice][row], scenario_field[slice][row], slice % 4);
      fm_write(slice, 1, row, scenario_field[slice][row]);
    end
    set_ctrl(3'b101);
    first_slot_gap = 0;
    gap_percent = 0;
    for (int stripe = 0; stripe < 24 && left > 0; stripe++) begin
      position = 12 + stripe % 2;
      plan.delete();
      for (int i = 0; i < length; i++)
        plan.push_back(slot_of(rows[0], random_pixels(40)));
      plan[position] = slot_of(rows[1], random_pixels(40));
      plan[position + 24] = slot_of(rows[2], random_pixels(40));
      start_stripe(length);
      first_edge = ready_rise_cycle + 1 + position + 13;
      count_edge = ready_rise_cycle + 1 + position + 24 + 16;
      foreach (offsets[i]) begin
        target = (i < 8 ? first_edge : count_edge) + offsets[i];
        if (covered[i] || rise_after(target - 1) != target || target < cycle + 12)
          continue;
        read_at(addresses[i], target, hit);
        if (hit) begin
          covered[i] = 1;
          left--;
        end
      end
      wait_stripe_done(status);
      check_counters(status);
    end
    foreach (offsets[i])
      if (!covered[i])
        fail($sformatf("no read of %02h at offset %0d from the entry error's edge", addresses[i], offsets[i]));
    set_ctrl(3'b001);
  endtask

  // a fault-map read taken while a stripe runs starts at g = L + 20 and reaches FM_RDATA at g + 8 + k
  // for slice k: a half read on either side of that edge for every slice, at both s_axi_aclk phases
  // over the slices, and STATUS on either side of g + 15, where fm_busy clears
  static task loader_edge_sweep();
    int slices [$] = '{0, 0, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 6, 6, 7, 7, -1, -1, -1, -1};
    int offsets [$] = '{-2, 1, -1, 0, -2, 1, -1, 0, -2, 1, -1, 0, -2, 1, -1, 0, 0, 1, 2, 3};
    bit covered [$];
    int rows [$];
    int left;
    int slice;
    int chosen;
    int length;
    int extra = 0;
    int last_edge;
    int access;
    int target;
    bit hit;
    bit [31:0] status;

    note($sformatf("reads around the edges at which a waiting loader read completes, cycle %0d", cycle));
    free_rows(2, rows);
    for (int k = 0; k < SLICES; k++) begin
      fm_write(k, 0, rows[0], {$urandom, $urandom});
      fm_write(k, 0, rows[1], {$urandom, $urandom});
    end
    foreach (offsets[i])
      covered.push_back(0);
    left = offsets.size();
    first_slot_gap = 0;
    gap_percent = 0;
    for (int stripe = 0; stripe < 48 && left > 0; stripe++) begin
      chosen = -1;
      foreach (offsets[i])
        if (chosen < 0 && !covered[i])
          chosen = i;
      slice = slices[chosen] >= 0 ? slices[chosen] : stripe % SLICES;
      write_expect(REG_FM_ADDR, {20'b0, 3'(slice), 1'b0, 8'(rows[stripe % 2])});
      fm_cache_valid = 0;
      length = 30 + extra;
      build_plan(length, 40, 40);
      start_stripe(length);
      fixed_timing = 1;
      write_expect(REG_COMMAND, COMMAND_FM_READ);
      fixed_timing = 0;
      last_edge = ready_rise_cycle + length;
      access = write_handshake_edge + 4 < last_edge + DRAIN_CYCLES ? last_edge + 20 : write_handshake_edge + 5;

      // the first uncovered target of this slice, or of fm_busy, that is a rise
      chosen = -1;
      foreach (offsets[i]) begin
        target = slices[i] >= 0 ? access + 8 + slices[i] + offsets[i] : access + 15 + offsets[i];
        if (chosen < 0 && !covered[i] && (slices[i] == slice || slices[i] < 0)
            && rise_after(target - 1) == target && target >= cycle + 12)
          chosen = i;
      end
      if (chosen >= 0) begin
        target = slices[chosen] >= 0 ? access + 8 + slices[chosen] + offsets[chosen] : access + 15 + offsets[chosen];
        read_at(slices[chosen] < 0 ? REG_STATUS : chosen % 4 < 2 ? REG_FM_RDATA_LO : REG_FM_RDATA_HI, target, hit);
        if (hit) begin
          covered[chosen] = 1;
          left--;
        end
      end else
        extra = 1 - extra;
      wait_stripe_done(status);
      check_counters(status);
      wait_fm_idle();
    end
    foreach (offsets[i])
      if (!covered[i])
        fail($sformatf("no read at offset %0d from the %0s edge of a loader read of slice %0d", offsets[i],
                       slices[i] < 0 ? "fm_busy" : "FM_RDATA", slices[i]));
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
    spare_row_pair();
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
    edge_columns_stripe();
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

    // more than 2^14 slice slots with an entry error reach the upper parts of ERROR_COUNT
    for (int k = 0; k < SLICES; k++)
      scenario_field[k][rows_in_use[9]] = corrupt(scenario_mask[k][rows_in_use[9]], scenario_field[k][rows_in_use[9]], k % 4);
    load_row(rows_in_use[9]);
    set_ctrl(3'b001);
    build_plan(2100, 35, 0);
    foreach (plan[i])
      plan[i].row = rows_in_use[9];
    run_plan(0);
    if (model.error_slice_slots < 16384)
      fail("long error stripe below 2^14 slice slots");
    error_edge_sweep();
  endtask

  // loader writes and readback, and loader commands against stripes
  static task test_fmap();
    map_write_t words [$];
    map_write_t entry;
    bit [63:0] sparse;
    bit [31:0] status;
    int row;
    int free_a;
    int free_b;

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
    write_expect(REG_COMMAND, COMMAND_START, SLVERR);
    fixed_timing = 0;
    status_read(status);
    if (!status[STATUS_COMMAND_ERROR] || !status[STATUS_BUSY])
      fail($sformatf("second START behind a loader command: STATUS %08h", status));
    wait_stripe_done(status);
    read_expect(REG_STATUS, 32'h14, 32'h1F);
    clear_flags();
    status[STATUS_COMMAND_ERROR] = 0;
    check_counters(status);
    wait_fm_idle();

    // address and data written behind a waiting loader command act on the next one
    note($sformatf("loader registers written while a command waits, cycle %0d", cycle));
    free_a = 201;
    while (free_a inside {rows_in_use})
      free_a++;
    free_b = free_a + 1;
    while (free_b inside {rows_in_use})
      free_b++;
    fm_write(1, 1, 8'(free_b), 64'h0123_4567_89AB_CDEF);
    build_plan(120, 40, 40);
    start_stripe(120);
    write_expect(REG_FM_ADDR, {20'b0, 3'd6, 1'b0, 8'(free_a)});
    write_expect(REG_FM_WDATA_LO, 32'h1357_9BDF);
    write_expect(REG_FM_WDATA_HI, 32'h2468_ACE0);
    write_expect(REG_COMMAND, COMMAND_FM_WRITE);
    queue_map_write(6, 0, 8'(free_a), 64'h2468_ACE0_1357_9BDF);
    write_expect(REG_FM_ADDR, {20'b0, 3'd1, 1'b1, 8'(free_b)});
    write_expect(REG_FM_WDATA_LO, 32'hFFFF_0000);
    write_expect(REG_FM_WDATA_HI, 32'h0000_FFFF);
    status_read(status);
    if (!status[STATUS_FM_BUSY] || !status[STATUS_BUSY])
      fail($sformatf("loader command did not wait for the stripe: STATUS %08h", status));
    read_expect(REG_FM_ADDR, {20'b0, 3'd1, 1'b1, 8'(free_b)});
    wait_stripe_done(status);
    check_counters(status);
    wait_fm_idle();
    fm_cache_valid = 0;
    fm_check(6, 0, 8'(free_a), 64'h2468_ACE0_1357_9BDF);
    fm_check(1, 1, 8'(free_b), model.read_map(1, 1, 8'(free_b)));
    fm_cache_valid = 0;
    write_expect(REG_FM_ADDR, {20'b0, 3'd1, 1'b1, 8'(free_b)});
    write_expect(REG_FM_WDATA_LO, 32'hFFFF_0000);
    write_expect(REG_FM_WDATA_HI, 32'h0000_FFFF);
    write_expect(REG_COMMAND, COMMAND_FM_WRITE);
    queue_map_write(1, 1, 8'(free_b), 64'h0000_FFFF_FFFF_0000);
    wait_fm_idle();
    fm_check(1, 1, 8'(free_b), 64'h0000_FFFF_FFFF_0000);
    loader_edge_sweep();
  endtask

  // each reset alone in mid-traffic, and the first cycle after each
  static task test_resets();
    bit [31:0] status;
    bit [31:0] data;
    int response;
    int write_response;
    int accepts;
    int handshake;
    bit taken;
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
      refused_after_release("START");
      axi_write(REG_COMMAND, COMMAND_START, 4'hF, write_response);
    end
    if (write_response != OKAY)
      fail("START refused long after the core reset");
    read_expect(REG_STATUS, 32'h1, 32'h31);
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

    // fault-map read data are kept through an AXI reset, also when the read ends inside it
    note($sformatf("%0s at cycle %0d", "FM_RDATA through AXI resets", cycle));
    old_word = model.read_map(2, 1, rows_in_use[2]);
    fm_check(2, 1, rows_in_use[2], old_word);
    axi_reset(AXI_RESET_CYCLES);
    read_expect(REG_FM_RDATA_LO, old_word[31:0]);
    read_expect(REG_FM_RDATA_HI, old_word[63:32]);
    new_word = model.read_map(5, 1, rows_in_use[3]);
    write_expect(REG_FM_ADDR, {20'b0, 3'd5, 1'b1, 8'(rows_in_use[3])});
    fm_cache_valid = 0;
    write_expect(REG_COMMAND, COMMAND_FM_READ);
    axi_reset(12);
    read_expect(REG_STATUS, 32'h0, 32'h3);
    read_expect(REG_FM_RDATA_LO, new_word[31:0]);
    read_expect(REG_FM_RDATA_HI, new_word[63:32]);
    read_expect(REG_FM_ADDR, 32'h0);

    // and cleared by the core reset
    core_reset(CORE_RESET_CYCLES);
    wait_cycles(4);
    read_expect(REG_FM_RDATA_LO, 32'h0);
    read_expect(REG_FM_RDATA_HI, 32'h0);
    wait_core_released();
    wait_cycles(10);
    read_expect(REG_FM_RDATA_LO, 32'h0);
    read_expect(REG_FM_RDATA_HI, 32'h0);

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
      accepts = write_accepts;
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
      taken = write_accepts != accepts;
      handshake = write_handshake_edge;
      if (which == 0)
        wait_core_released();
      wait_cycles(4);
      wait_fm_idle();

      // the AXI reset alone cancels no write whose handshake was complete
      if (which == 1 && taken)
        model.write_map(3, 0, row, new_word);
      fm_word_unknown = which == 0;
      fm_access(0, 3, 0, row, 0, seen);
      fm_word_unknown = 0;
      if (which == 0 && seen != old_word && seen != new_word)
        fail($sformatf("loader write cut by a reset left %016h, neither %016h nor %016h", seen, old_word, new_word));
      if (which == 1 && seen != (taken ? new_word : old_word))
        fail($sformatf("loader write met by an AXI reset %0s its handshake left %016h, expected %016h (handshake at %0d, reset first sampled at %0d)",
                       taken ? "after" : "before", seen, taken ? new_word : old_word, handshake, axi_reset_sampled));
      model.write_map(3, 0, row, seen);
      scenario_mask[3][row] = seen;
      fm_write(3, 1, row, seal(seen, scenario_field[3][row]));
      scenario_field[3][row] = seal(seen, scenario_field[3][row]);
      fm_check(3, 0, row, scenario_mask[3][row]);
      fm_check(3, 1, row, scenario_field[3][row]);
    end
    command_meets_core_reset();
    release_probes();
    reset_status_probes();
    set_ctrl(3'b001);
    run_stripe(80, 40, 40);
  endtask

  // a STATUS read and a COMMAND write with the handshake on each s_axi_aclk rise from s + 2 to s + 8,
  // once with s_axi_aclk falling at s, where the divider's clear stretches the low phase, and once
  // rising; STATUS.core_reset reads 0 from s + 6, a COMMAND write is refused before, and with both
  // interrupt enables set no flag and no irq may show
  static task release_probes();
    int release_edge;
    int target;
    int response;
    int extra = 0;
    bit reached;
    bit [31:0] data;

    note($sformatf("STATUS reads and COMMAND writes around the core reset release at cycle %0d", cycle));
    set_ctrl(3'b111);
    for (int kind = 0; kind < 2; kind++)
      for (int step = 1; step <= 4; step++)
        for (int phase = 0; phase < 2; phase++)
          for (int attempt = 0; attempt < 3; attempt++) begin
            core_reset(CORE_RESET_CYCLES + extra);
            release_edge = cycle + core_reset_hold + 3;
            target = release_edge + 2 * step;
            fixed_timing = 1;
            wait_handshake(target, reached);
            if (!reached)
              fail($sformatf("no handshake at s + %0d after the core reset", 2 * step));
            if (kind == 0) begin
              axi_read(REG_STATUS, data, response);
              if (read_handshake_edge != target)
                fail($sformatf("STATUS read meant for s + %0d had its handshake at s + %0d", 2 * step, read_handshake_edge - release_edge));
              else if (response != OKAY || data != (step < 3 ? 32'h20 : 32'h0))
                fail($sformatf("STATUS read at s + %0d: response %0d, STATUS %08h", 2 * step, response, data));
            end else begin
              axi_write(REG_COMMAND, COMMAND_CLEAR, 4'hF, response);
              if (write_handshake_edge != target)
                fail($sformatf("COMMAND write meant for s + %0d had its handshake at s + %0d", 2 * step, write_handshake_edge - release_edge));
              else if (response != (step < 3 ? SLVERR : OKAY))
                fail($sformatf("COMMAND write at s + %0d answered %0d", 2 * step, response));
            end
            fixed_timing = 0;
            wait_core_released();
            wait_cycles(8);
            if (axi_falls_at(release_edge) == phase)
              break;
            extra = 1 - extra;
            if (attempt == 2)
              fail($sformatf("no core reset released with s_axi_aclk %0s at s", phase ? "falling" : "rising"));
          end
    read_expect(REG_STATUS, 32'h0, 32'h3F);
  endtask

  // rst_n first sampled low at reset_edge
  static task core_reset_at(int reset_edge);

    while (cycle + 2 < reset_edge)
      core_edge();
    core_releases_before = core_resets_done;
    core_reset_hold = CORE_RESET_CYCLES;
    wait (rst_n == 0);
  endtask

  // a core reset in a running stripe, with STATUS read so that its sample falls on either side of
  // R + 3, where busy falls, with R + 3 at a rising and at a falling s_axi_aclk edge; core_reset
  // shows from R + 2
  static task reset_status_probes();
    int offsets [$] = '{4, 6, 3, 5};
    bit [31:0] expected [$] = '{32'h21, 32'h20, 32'h01, 32'h20};
    bit covered [$] = '{0, 0, 0, 0};
    int left = 4;
    int reset_edge;
    int chosen;
    int response;
    bit reached;
    bit [31:0] data;

    note($sformatf("STATUS reads around the assertion of a core reset at cycle %0d", cycle));
    for (int attempt = 0; attempt < 12 && left > 0; attempt++) begin
      build_plan(300, 40, 40);
      start_stripe(300);
      reset_edge = cycle + 30 + attempt % 2;
      chosen = -1;
      foreach (offsets[i])
        if (chosen < 0 && !covered[i] && rise_after(reset_edge + offsets[i] - 1) == reset_edge + offsets[i])
          chosen = i;
      if (chosen < 0)
        chosen = 0;
      fixed_timing = 1;
      response = ABORTED;
      fork
        core_reset_at(reset_edge);
        begin
          wait_handshake(reset_edge + offsets[chosen], reached);
          if (reached)
            axi_read(REG_STATUS, data, response);
        end
      join
      fixed_timing = 0;
      if (reset_assert_edge != reset_edge)
        fail($sformatf("core reset meant for edge %0d first sampled at %0d", reset_edge, reset_assert_edge));
      else if (response == OKAY && read_handshake_edge == reset_edge + offsets[chosen]) begin
        if (data != expected[chosen])
          fail($sformatf("STATUS read with its handshake at R + %0d: %08h, expected %08h", offsets[chosen], data, expected[chosen]));
        if (!covered[chosen])
          left--;
        covered[chosen] = 1;
      end
      wait_core_released();
      wait_cycles(10);
    end
    foreach (covered[i])
      if (!covered[i])
        fail($sformatf("no STATUS read with its handshake at R + %0d", offsets[i]));
  endtask

  // rst_n falls at each offset of a loader read's COMMAND write; the write gets SLVERR when R <= H + 2
  // and OKAY from R = H + 3, and the core comes out of reset with nothing running and no flag set
  static task command_meets_core_reset();
    bit [31:0] status;
    int response;
    int presents;
    int answers [2];

    note($sformatf("core reset against a waiting COMMAND write at cycle %0d", cycle));
    answers = '{0, 0};
    for (int offset = 0; offset < 14; offset++) begin
      write_expect(REG_FM_ADDR, {20'b0, 3'd2, 1'b1, 8'(rows_in_use[0])});
      fm_cache_valid = 0;
      fixed_timing = 1;
      presents = write_presents;
      fork
        axi_write(REG_COMMAND, COMMAND_FM_READ, 4'hF, response);
        begin
          wait (write_presents != presents);
          wait_cycles(offset);
          core_reset(CORE_RESET_CYCLES);
        end
      join
      fixed_timing = 0;
      if (response == OKAY)
        answers[0]++;
      else if (response == SLVERR)
        answers[1]++;
      if (response != (command_cut(write_handshake_edge) ? SLVERR : OKAY))
        fail($sformatf("loader read with its handshake at R - %0d of a core reset answered %0d",
                       reset_assert_edge - write_handshake_edge, response));
      wait_core_released();
      for (int poll = 0; poll < 40; poll++) begin
        status_read(status);
        if (!status[STATUS_CORE_RESET])
          break;
      end
      if (status[5:0] != 6'h00)
        fail($sformatf("STATUS %08h after a core reset that met a loader read at offset %0d", status, offset));
      read_expect(REG_FM_RDATA_LO, 32'h0);
      read_expect(REG_FM_RDATA_HI, 32'h0);
    end
    note($sformatf("loader reads cut by a core reset: %0d answered OKAY, %0d SLVERR", answers[0], answers[1]));
  endtask

  // both resets at their minimum length in each cycle of a transfer into the core
  static task prepare_command(int kind, int row, output bit [31:0] command, output bit [63:0] new_word);
    new_word = '0;
    case (kind)
      0: begin
        write_expect(REG_SLOTS, 6);
        build_plan(6, 40, 40);
        command = COMMAND_START;
      end
      1: begin
        new_word = {$urandom, $urandom};
        write_expect(REG_FM_ADDR, {20'b0, 3'd0, 1'b0, 8'(row)});
        write_expect(REG_FM_WDATA_LO, new_word[31:0]);
        write_expect(REG_FM_WDATA_HI, new_word[63:32]);
        command = COMMAND_FM_WRITE;
      end
      default: begin
        write_expect(REG_FM_ADDR, {20'b0, 3'd7, 1'b1, 8'(row)});
        command = COMMAND_FM_READ;
      end
    endcase
    fm_cache_valid = 0;
  endtask

  // both pins fall after one core edge; the AXI pin is held for its minimum of sampling edges
  static task joint_reset();
    int core_before;
    int axi_before;
    core_edge();
    core_releases_before = core_resets_done;
    core_before = joint_core_edges;
    axi_before = joint_axi_edges;
    axi_drop();
    s_axi_aresetn = 0;
    core_reset_hold = CORE_RESET_CYCLES;
    wait (!pin_aresetn);
    repeat (AXI_RESET_CYCLES)
      @(posedge s_axi_aclk);
    #(skew_ps * 1ps);
    s_axi_aresetn = 1;
    fm_cache_valid = 0;
    fm_address_shadow = '0;
    slots_register = 0;
    ctrl_register = 3'b001;
    if (joint_axi_edges - axi_before < AXI_RESET_CYCLES
        || 2 * (joint_axi_edges - axi_before) < joint_core_edges - core_before - 1
        || 2 * (joint_axi_edges - axi_before) > joint_core_edges - core_before + 1)
      fail($sformatf("%0d s_axi_aclk edges in %0d core edges with both resets low",
                     joint_axi_edges - axi_before, joint_core_edges - core_before));
  endtask

  static task test_transfer_resets();
    bit [31:0] data;
    bit [31:0] command;
    int response;
    int read_response;
    int presents;
    int row;
    int kind;
    int duration [3];
    bit [63:0] old_word;
    bit [63:0] new_word;
    bit [63:0] seen;

    shift_choices = '{2, 4, 6, 8};
    make_scenario(8, 1);
    load_scenario();
    row = 0;

    // undisturbed transfers give the span to sweep, from AW and W valid to the response
    fixed_timing = 1;
    for (kind = 0; kind < 3; kind++) begin
      prepare_command(kind, row, command, new_word);
      if (kind == 1)
        queue_map_write(0, 0, row, new_word);
      write_expect(REG_COMMAND, command);
      duration[kind] = write_response_cycle - write_present_cycle;
      note($sformatf("command %0d transfer takes %0d core cycles", kind, duration[kind]));
      if (kind == 0) begin
        bit [31:0] status;
        wait_stripe_done(status);
      end else
        wait_fm_idle();
    end
    scenario_mask[0][row] = model.read_map(0, 0, row);
    scenario_field[0][row] = seal(scenario_mask[0][row], scenario_field[0][row]);
    fm_write(0, 1, row, scenario_field[0][row]);

    for (int offset = 0; offset <= duration[0] + 2 || offset <= duration[1] + 2 || offset <= duration[2] + 2; offset++) begin
      for (kind = 0; kind < 3; kind++) begin
        if (offset > duration[kind] + 2)
          continue;

        // random state: enables, waiting time, a read in flight
        fixed_timing = 0;
        set_ctrl({1'($urandom_range(1)), 1'($urandom_range(1)), 1'($urandom_range(99) < 80)});
        old_word = model.read_map(0, 0, row);
        prepare_command(kind, row, command, new_word);
        wait_cycles($urandom_range(5));
        fixed_timing = 1;
        presents = write_presents;
        fork
          axi_write(REG_COMMAND, command, 4'hF, response);
          if ($urandom_range(1))
            axi_read(REG_STATUS, data, read_response);
          begin
            wait (write_presents != presents);
            wait_cycles(offset);
            joint_reset();

            // first cycle after the AXI reset: the AXI domain answers with its reset values
            axi_read(REG_CTRL, data, read_response, 0);
            if (read_response != OKAY || data != 32'h1)
              fail($sformatf("CTRL read in the first cycle after the AXI reset: response %0d, %08h", read_response, data));
          end
        join

        // first cycle after the core reset: a loader read is refused or carried out, never lost
        wait (rst_n == 1);
        fm_word_unknown = kind == 1;
        axi_write(REG_COMMAND, COMMAND_FM_READ, 4'hF, response, 0);
        for (int attempt = 0; attempt < 30 && response != OKAY; attempt++) begin
          if (response != SLVERR)
            fail($sformatf("loader read after the core reset answered %0d", response));
          refused_after_release("loader read");
          axi_write(REG_COMMAND, COMMAND_FM_READ, 4'hF, response);
        end
        if (response != OKAY)
          fail("loader read refused long after the core reset");
        fixed_timing = 0;
        wait_fm_idle();
        fm_word_unknown = 0;
        read_expect(REG_STATUS, 32'h0, 32'h3F);
        read_expect(REG_SLOTS, 32'h0);
        read_expect(REG_FM_ADDR, 32'h0);
        read_expect(REG_FM_WDATA_LO, 32'h0);
        read_expect(REG_SLOT_COUNT, 32'h0);
        read_expect(REG_DEAD_COUNT, 32'h0);
        read_register(REG_FM_RDATA_LO, data);
        seen[31:0] = data;
        read_register(REG_FM_RDATA_HI, data);
        seen[63:32] = data;
        if (kind == 1 && seen != old_word && seen != new_word)
          fail($sformatf("loader write cut by resets at offset %0d left %016h, neither %016h nor %016h",
                         offset, seen, old_word, new_word));
        if (kind != 1 && seen != old_word)
          fail($sformatf("slice 0 mask row %0d reads %016h after resets at offset %0d, expected %016h", row, seen, offset, old_word));
        if (kind == 1) begin
          model.write_map(0, 0, row, seen);
          scenario_mask[0][row] = seen;
          scenario_field[0][row] = seal(seen, scenario_field[0][row]);
          fm_write(0, 1, row, scenario_field[0][row]);
        end
        if (offset % 5 == 4)
          run_stripe(10, 40, 40);
      end
    end
    fixed_timing = 0;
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
    back_to_back();
  endtask

  // Stripes of more than 4,096 slots. The sequencer's count of remaining slots and the
  // slot counter are each kept in two 12-bit halves, and the upper half takes the borrow
  // or the carry of the lower one a cycle later, so only a stripe of more than 4,096 slots
  // moves it. SLOTS = 4,096 borrows at the first accepted slot and carries at the last one;
  // SLOTS = 4,099, with valid gaps, borrows at the fourth accepted slot; SLOTS = 12,291
  // takes each upper half through 3, 2, 1 and 0, with a borrow and a carry inside it. Each
  // stripe must end after exactly SLOTS accepted slots, and SLOT_COUNT must then read SLOTS.
  static task test_long_stripes();
    int lengths [3] = '{4096, 4099, 12291};
    int gaps [3] = '{0, 25, 10};
    shift_choices = '{2, 4, 8, 16, 64, 512};
    dead_percent = 15;
    make_scenario(10, 0);
    load_scenario();
    foreach (lengths[i]) begin
      run_stripe(lengths[i], 40, 40, gaps[i]);
      if (model.slot_count != lengths[i])
        fail($sformatf("stripe of %0d slots: %0d slots accepted", lengths[i], model.slot_count));
    end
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

    // command_error only for a refused command
    clear_flags();
    write_expect(REG_COMMAND, COMMAND_START, SLVERR, 4'h7);
    write_expect(REG_COMMAND, COMMAND_CLEAR, SLVERR, 4'hE);
    write_expect(REG_COMMAND, 32'h0);
    write_expect(REG_COMMAND, 32'hFFFF_FFF0);
    read_expect(REG_STATUS, 32'h0, 32'h3F);
    write_expect(REG_COMMAND, COMMAND_FM_READ | COMMAND_CLEAR, SLVERR);
    read_expect(REG_STATUS, 32'h10, 32'h3F);
    write_expect(REG_COMMAND, 32'hABCD_EF08);
    read_expect(REG_STATUS, 32'h0, 32'h3F);
    if (stripes_started != 0)
      fail("a command without a start bit started a stripe");

    // START while busy and START while a start is pending; SLOTS and CTRL written during the stripe.
    // The stripe's last slot is withheld until STATUS has been read: the 200 slots take 200 core
    // cycles without gaps, and the register port's handshakes, whose random delays vary with the
    // bench's random stream, can take longer than that.
    shift_choices = '{2, 4, 8, 16};
    make_scenario(8, 0);
    load_scenario();
    build_plan(200, 40, 40);
    write_expect(REG_SLOTS, 200);
    clear_flags();
    hold_last_slot = 1;
    write_expect(REG_COMMAND, 32'h1234_5671);
    write_expect(REG_SLOTS, 37);
    set_ctrl(3'b000);
    write_expect(REG_COMMAND, COMMAND_START, SLVERR);
    read_expect(REG_SLOTS, 32'd37);
    write_expect(REG_COMMAND, COMMAND_CLEAR);
    read_expect(REG_STATUS, 32'h1, 32'h1D);
    wait_cycles(30);
    write_expect(REG_COMMAND, COMMAND_START, SLVERR);
    // a loader command waits for the stripe, so a second one meets it pending
    write_expect(REG_COMMAND, COMMAND_FM_READ);
    write_expect(REG_COMMAND, COMMAND_FM_READ, SLVERR);
    write_expect(REG_COMMAND, COMMAND_FM_WRITE, SLVERR);
    status_read(status);
    if (!status[STATUS_COMMAND_ERROR] || !status[STATUS_FM_BUSY] || !status[STATUS_BUSY])
      fail($sformatf("STATUS %08h during a stripe with refused commands", status));
    if (!stripe_running || accepted >= stripe_target)
      fail("the stripe with refused commands was not running when STATUS was read");
    hold_last_slot = 0;
    wait_stripe_done(status);
    wait_fm_idle();
    read_expect(REG_SLOT_COUNT, 32'd200);
    read_expect(REG_DEAD_COUNT, 32'(model.dead_count));
    read_expect(REG_REPAIRED_COUNT, 32'(model.repaired_count));
    read_expect(REG_STATUS, 32'h14, 32'h1F);
    if (model.repaired_count == 0)
      fail("stripe with repair taken at START repaired nothing");
    clear_flags();

    // the new length and bypass act on the next START
    build_plan(37, 40, 40);
    write_expect(REG_COMMAND, COMMAND_START);
    wait_stripe_done(status);
    check_counters(status);
    read_expect(REG_SLOT_COUNT, 32'd37);
    read_expect(REG_DEAD_COUNT, 32'h0);
    set_ctrl(3'b001);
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
    stripe_end_sweep();
    clear_meets_done();
    set_ctrl(3'b001);
    shift_mode_clock();
  endtask

  // clear_flags reaching the core (H + 4) on the edge before, at and after the one at which done is
  // set (L + 19): a flag set in the cycle of a clear stays set
  static task clear_meets_done();
    int offsets [$] = '{14, 15, 16};
    bit covered [$] = '{0, 0, 0};
    int left = 3;
    int length;
    int last_edge;
    int chosen;
    int response;
    bit reached;
    bit [31:0] status;

    note($sformatf("clear_flags against done at cycle %0d", cycle));
    first_slot_gap = 0;
    for (int stripe = 0; stripe < 12 && left > 0; stripe++) begin
      length = 24 + stripe % 2;
      build_plan(length, 40, 40);
      start_stripe(length);
      last_edge = ready_rise_cycle + length;
      chosen = -1;
      foreach (offsets[i])
        if (chosen < 0 && !covered[i] && rise_after(last_edge + offsets[i] - 1) == last_edge + offsets[i])
          chosen = i;
      if (chosen >= 0) begin
        fixed_timing = 1;
        wait_handshake(last_edge + offsets[chosen], reached);
        axi_write(REG_COMMAND, COMMAND_CLEAR, 4'hF, response);
        fixed_timing = 0;
        if (write_handshake_edge != last_edge + offsets[chosen] || response != OKAY)
          fail($sformatf("clear_flags meant for L + %0d had its handshake at L + %0d, response %0d",
                         offsets[chosen], write_handshake_edge - last_edge, response));
        else begin
          covered[chosen] = 1;
          left--;
        end
      end
      for (int poll = 0; poll < 100; poll++) begin
        status_read(status);
        if (!status[STATUS_BUSY])
          break;
      end
      if (chosen >= 0 && covered[chosen] && status[STATUS_DONE] != (offsets[chosen] < 16))
        fail($sformatf("STATUS %08h after clear_flags reached the core at L + %0d", status, offsets[chosen] + 4));
      clear_flags();
    end
    foreach (covered[i])
      if (!covered[i])
        fail($sformatf("no clear_flags reaching the core at L + %0d", offsets[i] + 4));
  endtask

  // STATUS and counters read so that the register port samples on and around the edges at which the
  // counters settle and done is set, with done at a rising and at a falling s_axi_aclk edge; irq
  // after each stripe. Offsets count from the edge at which stripe_ready falls.
  static task stripe_end_sweep();
    bit [7:0] addresses [$] = '{REG_SLOT_COUNT, REG_SLOT_COUNT, REG_DEAD_COUNT, REG_DEAD_COUNT, REG_UNREPAIRED_COUNT,
                                REG_UNREPAIRED_COUNT, REG_STATUS, REG_STATUS, REG_STATUS, REG_STATUS, REG_STATUS, REG_STATUS};
    int offsets [$] = '{1, 2, 15, 16, 18, 19, DRAIN_CYCLES - 2, DRAIN_CYCLES - 1, DRAIN_CYCLES, DRAIN_CYCLES + 1,
                        DRAIN_CYCLES + 2, DRAIN_CYCLES + 3};
    bit covered [$];
    int irq_before [2];
    int dense_row;
    int dense_count = -1;
    int count;
    int length;
    int fall;
    int target;
    int left;
    bit reached;
    bit [31:0] data;
    bit [31:0] status;
    int response;

    note($sformatf("reads around the stripe end at cycle %0d", cycle));
    foreach (rows_in_use[i]) begin
      count = 0;
      for (int k = 0; k < SLICES; k++)
        count += $countones(scenario_mask[k][rows_in_use[i]]);
      if (count > dense_count) begin
        dense_count = count;
        dense_row = rows_in_use[i];
      end
    end
    foreach (offsets[i])
      covered.push_back(0);
    left = offsets.size();
    irq_before = irq_phase_checks;
    set_ctrl(3'b011);
    first_slot_gap = 0;
    for (int stripe = 0; stripe < 16 && (left > 0 || irq_phase_checks[0] == irq_before[0] || irq_phase_checks[1] == irq_before[1]); stripe++) begin
      length = 24 + stripe % 2;
      build_plan(length, 40, 40);
      plan[length - 2] = slot_of(dense_row, random_pixels(0));
      plan[length - 1] = slot_of(dense_row, random_pixels(0));
      start_stripe(length);
      fall = ready_rise_cycle + length;
      fixed_timing = 1;
      foreach (offsets[i]) begin
        target = fall + offsets[i];
        if (covered[i] || rise_after(target - 1) != target || target < cycle + 12)
          continue;
        wait_handshake(target, reached);
        if (!reached)
          continue;
        axi_read(addresses[i], data, response);
        if (read_handshake_edge != target)
          fail($sformatf("read of %02h meant for stripe_ready fall + %0d had its handshake at + %0d",
                         addresses[i], offsets[i], read_handshake_edge - fall));
        else begin
          covered[i] = 1;
          left--;
          note($sformatf("read of %02h at stripe_ready fall + %0d (s_axi_aclk %0s at done): %08h", addresses[i], offsets[i],
                         (fall + DRAIN_CYCLES - target) % 2 == 0 ? "rises" : "falls", data));
        end
      end
      fixed_timing = 0;
      wait_stripe_done(status);
      if (stripe_end_fall != fall)
        fail($sformatf("stripe of %0d slots ended %0d cycles after stripe_ready rose", length, stripe_end_fall - ready_rise_cycle));
      check_counters(status);
    end
    foreach (offsets[i])
      if (!covered[i])
        fail($sformatf("no read of %02h at stripe_ready fall + %0d", addresses[i], offsets[i]));
    if (irq_phase_checks[0] == irq_before[0] || irq_phase_checks[1] == irq_before[1])
      fail($sformatf("irq checked after done at %0d falling and %0d rising s_axi_aclk edges",
                     irq_phase_checks[0] - irq_before[0], irq_phase_checks[1] - irq_before[1]));
  endtask

  // Shift mode bypasses the divider, so s_axi_aclk is clk. The functional checks stop first,
  // because the AXI clock changes and the run ends in shift mode.
  static task shift_mode_clock();
    wait_cycles(4);
    checking = 0;
    test_mode = 1;
    wait_cycles(3);
    for (int i = 0; i < 8; i++) begin
      core_edge();
      if (s_axi_aclk !== 1'b1)
        fail("s_axi_aclk low in the high phase of clk in shift mode");
      @(negedge clk);
      #(skew_ps * 1ps);
      if (s_axi_aclk !== 1'b0)
        fail("s_axi_aclk high in the low phase of clk in shift mode");
    end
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
    poll_counters = 1;
    for (int s = 0; s < stripes; s++) begin
      set_ctrl({1'($urandom_range(1)), 1'($urandom_range(1)), 1'($urandom_range(99) < 85)});
      first_slot_gap = $urandom_range(1);
      idle_valid_percent = $urandom_range(100);
      run_stripe($urandom_range(300, 60), $urandom_range(70, 10), $urandom_range(80), $urandom_range(3) == 0 ? $urandom_range(40) : 0,
                 $urandom_range(30));
      if ($urandom_range(1))
        load_row(rows_in_use[$urandom_range(rows_in_use.size() - 1)]);
    end
    poll_counters = 0;
    set_ctrl(3'b001);
  endtask

  // a COMMAND write whose response is dropped by an AXI reset first sampled at H + delay
  static task reset_after_command(bit [31:0] command, int delay);
    int accepts;
    int response;
    int handshake = 0;
    accepts = write_accepts;
    fixed_timing = 1;
    fork
      axi_write(REG_COMMAND, command, 4'hF, response);
      begin
        wait (write_accepts != accepts);
        handshake = write_handshake_edge;
        repeat (delay / 2 - 1)
          axi_edge();
        #1ps;
        axi_reset_now(AXI_RESET_CYCLES);
      end
    join
    fixed_timing = 0;
    if (response != ABORTED || axi_reset_sampled != handshake + delay)
      fail($sformatf("COMMAND write of %08h meant to meet an AXI reset at H + %0d: response %0d, reset first sampled at H + %0d",
                     command, delay, response, axi_reset_sampled - handshake));
  endtask

  // START, a refused command, clear_flags, a loader write and a loader read, each losing its
  // response to an AXI reset; the registers are back at their reset values before the command
  // reaches the core, which must still get the values of the write
  static task axi_reset_commands(int delay, bit [63:0] guard_word);
    bit [31:0] status;
    bit [31:0] low;
    bit [31:0] high;
    bit [63:0] word;
    bit [63:0] seen;
    int started;

    note($sformatf("commands whose responses AXI resets at H + %0d drop, cycle %0d", delay, cycle));

    // START of 5 slots in bypass
    set_ctrl(3'b000);
    write_expect(REG_SLOTS, 5);
    clear_flags();
    build_plan(5, 0, 50);
    started = stripes_started;
    reset_after_command(COMMAND_START, delay);
    read_expect(REG_CTRL, 32'h1);
    read_expect(REG_SLOTS, 32'h0);
    wait_cycles(8);
    if (stripes_started == started)
      fail($sformatf("START whose response an AXI reset at H + %0d dropped started no stripe", delay));
    else begin
      wait_stripe_done(status);
      check_counters(status);
      read_register(REG_SLOT_COUNT, low);
      read_register(REG_DEAD_COUNT, high);
      if (low != 5 || high != 0)
        fail($sformatf("stripe of a START whose response an AXI reset at H + %0d dropped: SLOT_COUNT %0d, DEAD_COUNT %0d, expected 5 and 0 (bypass)",
                       delay, low, high));
    end

    // done set by a stripe of its own, so that the commands below are judged apart from the START
    build_plan(5, 0, 50);
    run_plan(0);

    // two command bits are refused, and done stays
    reset_after_command(COMMAND_START | COMMAND_CLEAR, delay);
    status_read(status);
    if (status[5:0] != 6'h14)
      fail($sformatf("STATUS %08h after COMMAND 9 whose response an AXI reset at H + %0d dropped, expected 00000014", status, delay));

    // clear_flags
    reset_after_command(COMMAND_CLEAR, delay);
    status_read(status);
    if (status[5:0] != 6'h00)
      fail($sformatf("STATUS %08h after clear_flags whose response an AXI reset at H + %0d dropped, expected 00000000", status, delay));

    // loader write to slice 5, field word, row 200
    word = ~model.read_map(5, 1, 8'd200);
    write_expect(REG_FM_ADDR, {20'b0, 3'd5, 1'b1, 8'd200});
    write_expect(REG_FM_WDATA_LO, word[31:0]);
    write_expect(REG_FM_WDATA_HI, word[63:32]);
    fm_cache_valid = 0;
    reset_after_command(COMMAND_FM_WRITE, delay);
    queue_map_write(5, 1, 8'd200, word);
    wait_fm_idle();
    fm_access(0, 5, 1, 8'd200, 0, seen);
    if (seen != word)
      fail($sformatf("loader write whose response an AXI reset at H + %0d dropped left slice 5 field row 200 at %016h, expected %016h",
                     delay, seen, word));
    fm_access(0, 0, 0, 8'd0, 0, seen);
    if (seen != guard_word)
      fail($sformatf("slice 0 mask row 0 reads %016h after a loader write whose response an AXI reset at H + %0d dropped, expected %016h",
                     seen, delay, guard_word));

    // loader read of slice 6, mask word, row 201, with FM_RDATA holding another word
    word = model.read_map(6, 0, 8'd201);
    write_expect(REG_FM_ADDR, {20'b0, 3'd6, 1'b0, 8'd201});
    fm_cache_valid = 0;
    reset_after_command(COMMAND_FM_READ, delay);
    wait_fm_idle();
    read_register(REG_FM_RDATA_LO, low);
    read_register(REG_FM_RDATA_HI, high);
    if ({high, low} != word)
      fail($sformatf("FM_RDATA %016h after a loader read whose response an AXI reset at H + %0d dropped, expected %016h of slice 6 mask row 201",
                     {high, low}, delay, word));
  endtask

  static task test_axi_reset_command();
    bit [63:0] guard_word = 64'hC3A5_0F96_5A3C_E187;
    set_entry(100, '1, {$urandom, $urandom} | 64'h1111_1111_1111_1111, 0, 101);
    set_entry(101, '1, {$urandom, $urandom} | 64'h8888_8888_8888_8888, 0, 100);
    rows_in_use = '{100, 101};
    fm_write(0, 0, 8'd0, guard_word);
    fm_write(5, 1, 8'd200, {$urandom, $urandom});
    fm_write(6, 0, 8'd201, {$urandom, $urandom});
    idle_valid_percent = 100;
    first_slot_gap = 0;
    gap_percent = 0;
    for (int delay = 2; delay <= 4; delay += 2)
      axi_reset_commands(delay, guard_word);
    set_ctrl(3'b001);
    run_stripe(20, 40, 40);
    idle_valid_percent = 50;
  endtask

  // a SLOTS write whose valids rise at R + 2 to R + 5 of a core reset, after an odd and an even number
  // of commands since the last core reset; its handshake is 6 core edges after the valids
  static task test_write_ready_reset();
    int offsets [$] = '{2, 3, 4, 5};
    int raise;
    int reset_edge;
    int response;
    bit [31:0] value;

    // each round counts its commands from a core reset of its own
    core_reset(CORE_RESET_CYCLES);
    wait_core_released();
    wait_cycles(12);
    for (int commands = 1; commands <= 2; commands++)
      foreach (offsets[i]) begin
        repeat (commands)
          write_expect(REG_COMMAND, COMMAND_CLEAR);
        value = 32'(100 * commands + offsets[i]);
        raise = rise_after(cycle + 24);
        reset_edge = raise - offsets[i];
        response = ABORTED;
        fixed_timing = 1;
        fork
          core_reset_at(reset_edge);
          begin
            while (cycle + 3 < raise)
              axi_edge();
            axi_write(REG_SLOTS, value, 4'hF, response);
          end
        join
        fixed_timing = 0;
        if (reset_assert_edge != reset_edge || write_raise_edge != raise)
          fail($sformatf("core reset meant for edge %0d first sampled at %0d, SLOTS valids meant for %0d raised at %0d",
                         reset_edge, reset_assert_edge, raise, write_raise_edge));
        else if (response != OKAY || write_handshake_edge - raise != 6)
          fail($sformatf("SLOTS write with its valids at R + %0d of a core reset, %0d commands since the last: handshake %0d core edges after the valids, response %0d, expected 6 and OKAY",
                         offsets[i], commands, write_handshake_edge - raise, response));
        slots_register = value;
        wait_core_released();
        wait_cycles(12);
        read_expect(REG_SLOTS, value);
      end
    read_expect(REG_STATUS, 32'h0, 32'h3F);
    run_stripe(20, 40, 40);
  endtask

  // a core reset in RUN with stripe_valid high in every cycle: stripe_ready is high up to R + 1 and
  // low from R + 2, so slots are accepted at R + 1 and R + 2 and none at R + 3
  static task test_ready_reset();
    int offsets [$] = '{1, 2, 3, 4, 40, 41};
    int reset_edge;
    int rise;
    int accepts;
    bit [31:0] status;

    shift_choices = '{2, 4, 8, 16};
    make_scenario(8, 0);
    load_scenario();
    idle_valid_percent = 100;
    first_slot_gap = 0;
    gap_percent = 0;
    foreach (offsets[i]) begin
      build_plan(100, 40, 40);
      if (slots_register != 100)
        write_expect(REG_SLOTS, 100);
      clear_flags();
      accepts = write_accepts;
      reset_edge = -1;
      fixed_timing = 1;
      fork
        write_expect(REG_COMMAND, COMMAND_START);
        begin
          wait (write_accepts != accepts);
          reset_edge = write_handshake_edge + 7 + offsets[i];
          core_reset_at(reset_edge);
        end
      join
      fixed_timing = 0;
      rise = ready_rise_cycle;
      wait_core_released();
      if (reset_assert_edge != reset_edge || rise != reset_edge - offsets[i])
        fail($sformatf("core reset meant for %0d edges after stripe_ready rose came %0d edges after it",
                       offsets[i], reset_assert_edge - rise));
      else begin
        for (int c = rise; c <= reset_edge + 1; c++)
          if (!ready_history[c % HISTORY] || !valid_history[c % HISTORY]) begin
            fail($sformatf("stripe_ready %0b, stripe_valid %0b after R + %0d of a core reset in RUN, expected both high up to R + 1",
                           ready_history[c % HISTORY], valid_history[c % HISTORY], c - reset_edge));
            break;
          end
        if (ready_history[(reset_edge + 2) % HISTORY])
          fail($sformatf("stripe_ready high after R + 2 of a core reset %0d edges after it rose, expected low", offsets[i]));
        if (ready_history[(reset_edge + 2) % HISTORY] && valid_history[(reset_edge + 2) % HISTORY])
          fail($sformatf("slot accepted at R + 3 of a core reset %0d edges after stripe_ready rose", offsets[i]));
      end
      wait_cycles(12);
    end
    status_read(status);
    if (status[5:0] != 6'h00)
      fail($sformatf("STATUS %08h after stripes abandoned by core resets, expected 00000000", status));
    run_stripe(40, 40, 40);
    idle_valid_percent = 50;
  endtask

  endclass

  // main
  initial begin
    string tests [$];
    int from = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    model = new();
    for (int k = 0; k < SLICES; k++)
      out_index[k] = 0;
    shift_choices = '{2, 4, 6, 8, 10, 12, 16, 20, 32, 64, 100, 128, 256, 300, 510, 512, 0};
    bench::power_up();

    // +test names one test, or several separated by commas that run in that order
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        tests.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end
    foreach (tests[i])
      case (tests[i])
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
        "axi_reset_command": bench::test_axi_reset_command();
        "write_ready_reset": bench::test_write_ready_reset();
        "ready_reset": bench::test_ready_reset();
        "long_stripes": bench::test_long_stripes();
        default: fail($sformatf("unknown test %0s", tests[i]));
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
    judge_settled(1);
    total = failures + model.model_errors();
    $display("note: %0d beam slots checked, %0d stripes, %0d core resets, %0d plan overruns, %0d repaired and %0d carried pixels",
             slots_checked, stripes_started, core_resets_done, plan_overruns, pixels_repaired, pixels_carried);
    $display("note: exact reads: %0d STATUS, %0d FM_RDATA, %0d counters, %0d STATUS.core_reset and COMMAND responses after rst_n rose; irq after done at %0d falling and %0d rising s_axi_aclk edges",
             exact_status_checks, exact_rdata_checks, exact_counter_checks, exact_release_checks, irq_phase_checks[0], irq_phase_checks[1]);
    $display("note: exact edges: %0d irq samples, %0d responses and stripe_ready rises, %0d observations left unjudged",
             exact_irq_checks, exact_edge_checks, observations.size());
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", total);
    $finish;
  endfunction

endmodule
