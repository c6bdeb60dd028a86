module reset_routed_tb;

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

  localparam bit [31:0] COMMAND_START = 32'h1;
  localparam bit [31:0] COMMAND_FM_WRITE = 32'h2;
  localparam bit [31:0] COMMAND_FM_READ = 32'h4;

  localparam int STATUS_BUSY = 0;
  localparam int STATUS_FM_BUSY = 1;
  localparam int STATUS_DONE = 2;
  localparam int STATUS_CORE_RESET = 5;

  localparam bit [1:0] OKAY = 2'b00;
  localparam int RESET_OUTPUT_BOUND = 6;
  localparam int POLL_LIMIT = 200;
  localparam int REPORT_LIMIT = 20;

  // rows of the stripe: two dead rows, the spare row that reads the first, and
  // the row after it, which reads the second and takes the spare row's losers
  // as carries
  localparam int ROW_DEAD = 10;
  localparam int ROW_DEAD_2 = 11;
  localparam int ROW_SPARE = 30;
  localparam int ROW_SPARE_2 = 31;
  localparam int SHIFT = 2;
  localparam int PATTERNS = 4;

  // ports
  logic clk = 0;
  logic pin_rst_n = 0;
  logic pin_stripe_valid = 0;
  wire stripe_ready;
  logic [ROW_BITS-1:0] pin_stripe_row = '0;
  logic [SLICES*SLOT_BITS-1:0] pin_stripe_pixels = '0;
  wire s_axi_aclk;
  logic pin_aresetn = 1;
  logic pin_awvalid = 0;
  wire s_axi_awready;
  logic [7:0] pin_awaddr = '0;
  logic pin_wvalid = 0;
  wire s_axi_wready;
  logic [31:0] pin_wdata = '0;
  wire s_axi_bvalid;
  logic pin_bready = 0;
  wire [1:0] s_axi_bresp;
  logic pin_arvalid = 0;
  wire s_axi_arready;
  logic [7:0] pin_araddr = '0;
  wire s_axi_rvalid;
  logic pin_rready = 0;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire irq;
  wire [SCAN_CHAINS-1:0] scan_out;
  wire [SLICES-1:0] beam_valid;
  wire [SLICES*ROW_BITS-1:0] beam_row;
  wire [SLICES*SLOT_BITS-1:0] beam_pixels;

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
    .s_axi_wstrb(4'hF),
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
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in({SCAN_CHAINS{1'b0}}),
    .scan_out(scan_out),
    .beam_valid(beam_valid),
    .beam_row(beam_row),
    .beam_pixels(beam_pixels)
  );

  // settings
  int core_reset_cycles = 16;
  int axi_reset_cycles = 4;
  int watchdog_cycles = 20000;

  int cycle = 0;
  int failures = 0;
  bit checking = 0;
  bit axi_reset_started = 0;
  bit resets_done = 0;
  int axi_low_edges = 0;
  int slots_checked = 0;
  int pixels_moved = 0;
  int pixels_carried = 0;
  dce_top_model model;

  function automatic void fail(string message);
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("FAIL cycle %0d: %0s", cycle, message);
  endfunction

  // core clock, 889 ps
  initial begin
    forever begin
      #445ps;
      clk = 1;
      #444ps;
      clk = 0;
    end
  end

  // Register contents at time 0 show that the start state comes from +verilator+rand+reset.
  initial begin
    #1ps;
    $display("time 0: beam_valid %02h beam_row[31:0] %08h beam_pixels[63:0] %016h stripe_ready %0b s_axi_aclk %0b",
             beam_valid, beam_row[31:0], beam_pixels[63:0], stripe_ready, s_axi_aclk);
`ifdef NETLIST
    $display("time 0: flop outputs QN of the reset stage %0b%0b%0b%0b%0b%0b gate enables %0b%0b%0b%0b station 1 valid %0b fm_write %0b read data[3:0] %0b%0b%0b%0b",
             dut.\u_reset_stage.stage_q[5]$_DFF_P_ .QN, dut.\u_reset_stage.stage_q[4]$_DFF_P_ .QN,
             dut.\u_reset_stage.stage_q[3]$_DFF_P_ .QN, dut.\u_reset_stage.stage_q[2]$_DFF_P_ .QN,
             dut.\u_reset_stage.stage_q[1]$_DFF_P_ .QN, dut.\u_reset_stage.stage_q[0]$_DFF_P_ .QN,
             dut.\u_gate_control.slice_enable[3]$_DFF_P_ .QN, dut.\u_gate_control.slice_enable[2]$_DFF_P_ .QN,
             dut.\u_gate_control.slice_enable[1]$_DFF_P_ .QN, dut.\u_gate_control.slice_enable[0]$_DFF_P_ .QN,
             dut.\u_station_1.slice_in_valid$_DFF_P_ .QN, dut.\u_station_1.slice_fm_write$_DFF_P_ .QN,
             dut.\u_station_1.read_data[3]$_DFF_P_ .QN, dut.\u_station_1.read_data[2]$_DFF_P_ .QN,
             dut.\u_station_1.read_data[1]$_DFF_P_ .QN, dut.\u_station_1.read_data[0]$_DFF_P_ .QN);
`endif
  end

  // AXI master, run from the core cycle process: the pins change only in the core cycle after an
  // s_axi_aclk rise, and handshakes are judged on the outputs seen before that rise.
  typedef struct {
    bit write;
    bit [7:0] address;
    bit [31:0] data;
  } axi_request_t;

  axi_request_t axi_requests [$];
  int axi_state = 0;
  bit axi_write_active = 0;
  int axi_issued = 0;
  int axi_completed = 0;
  bit [1:0] axi_response = 0;
  bit [31:0] axi_read_data = 0;
  bit aclk_previous = 0;
  bit before_awready = 0;
  bit before_wready = 0;
  bit before_bvalid = 0;
  bit [1:0] before_bresp = 0;
  bit before_arready = 0;
  bit before_rvalid = 0;
  bit [31:0] before_rdata = 0;
  bit [1:0] before_rresp = 0;

  function automatic void axi_cycle();
    axi_request_t request;

    // AXI reset: exactly axi_reset_cycles rises see the pin low
    if (axi_reset_started && !pin_aresetn) begin
      axi_low_edges++;
      if (axi_low_edges == axi_reset_cycles) begin
        pin_aresetn <= 1;
        resets_done = 1;
        $display("s_axi_aresetn rises after core cycle %0d, %0d s_axi_aclk rises saw it low", cycle, axi_low_edges);
      end
      return;
    end

    case (axi_state)
      1: begin
        if (axi_write_active && before_awready != before_wready)
          fail("s_axi_awready and s_axi_wready differ");
        if (axi_write_active && pin_awvalid && before_awready) begin
          pin_awvalid <= 0;
          pin_wvalid <= 0;
          pin_bready <= 1;
          axi_state = 2;
        end
        if (!axi_write_active && pin_arvalid && before_arready) begin
          pin_arvalid <= 0;
          pin_rready <= 1;
          axi_state = 2;
        end
      end
      2: begin
        if (axi_write_active && before_bvalid) begin
          pin_bready <= 0;
          axi_response = before_bresp;
          axi_completed++;
          axi_state = 0;
        end
        if (!axi_write_active && before_rvalid) begin
          pin_rready <= 0;
          axi_response = before_rresp;
          axi_read_data = before_rdata;
          axi_completed++;
          axi_state = 0;
        end
      end
      default: begin
        if (axi_requests.size() > 0) begin
          request = axi_requests.pop_front();
          axi_write_active = request.write;
          if (request.write) begin
            pin_awvalid <= 1;
            pin_awaddr <= request.address;
            pin_wvalid <= 1;
            pin_wdata <= request.data;
          end else begin
            pin_arvalid <= 1;
            pin_araddr <= request.address;
          end
          axi_state = 1;
        end
      end
    endcase
  endfunction

  // stripe plan
  typedef struct {
    bit gap;
    bit [ROW_BITS-1:0] row;
    bit [SLICES*SLOT_BITS-1:0] pixels;
  } planned_slot_t;

  planned_slot_t plan [$];
  int plan_index = 0;
  bit stripe_open = 0;
  bit ready_previous = 0;

  // beam ports against the model in every core cycle after the core reset
  function automatic void compare_beam();
    slot_output_t expected;
    bit [ROW_BITS-1:0] row;
    bit [SLOT_BITS-1:0] pixels;
    for (int k = 0; k < SLICES; k++) begin
      expected = model.outputs[k];
      row = beam_row[ROW_BITS*k +: ROW_BITS];
      pixels = beam_pixels[SLOT_BITS*k +: SLOT_BITS];
      if (beam_valid[k] != expected.valid || row != expected.row || pixels != expected.pixels) begin
        fail($sformatf("slice %0d beam: valid %0b row %0d pixels %064h, model valid %0b row %0d pixels %064h",
                       k, beam_valid[k], row, pixels, expected.valid, expected.row, expected.pixels));
      end else if (expected.valid) begin
        slots_checked++;
        pixels_moved += expected.repaired_new;
        pixels_carried += expected.repaired_carried;
      end
    end
  endfunction

  function automatic void stripe_cycle();
    bit ready;
    bit valid;
    bit [ROW_BITS-1:0] row;
    bit [SLICES*SLOT_BITS-1:0] pixels;

    ready = stripe_ready;
    if (ready && !ready_previous)
      stripe_open = 1;
    if (!ready)
      stripe_open = 0;
    ready_previous = ready;

    // outside RUN the pins carry noise that must be ignored
    valid = $urandom_range(1);
    row = $urandom_range(255);
    pixels = {SLICES*SLOT_BITS/32{$urandom}};
    if (ready && stripe_open && plan_index < plan.size()) begin
      valid = !plan[plan_index].gap;
      if (valid) begin
        row = plan[plan_index].row;
        pixels = plan[plan_index].pixels;
      end
      plan_index++;
    end else if (ready)
      valid = 0;

    pin_stripe_valid <= valid;
    pin_stripe_row <= row;
    pin_stripe_pixels <= pixels;
    model.clock(valid, ready, row, pixels, cycle);
    if (checking)
      compare_beam();
  endfunction

  // The slice reset reaches the slice pins at the fourth edge of the core reset and clears out_ at
  // the fifth, so from the sixth both ports must read 0 whatever the start state.
  function automatic void check_outputs_in_reset();
    if (stripe_ready)
      fail("stripe_ready high in core reset");
    for (int k = 0; k < SLICES; k++)
      if (beam_valid[k] || beam_row[ROW_BITS*k +: ROW_BITS] != '0 || beam_pixels[SLOT_BITS*k +: SLOT_BITS] != '0)
        fail($sformatf("slice %0d beam ports not 0 in core reset: valid %0b row %0d", k, beam_valid[k],
                       beam_row[ROW_BITS*k +: ROW_BITS]));
  endfunction

  // core cycle: reset control, AXI master, stripe pins, model and comparison
  always @(negedge clk) begin
    cycle++;
    if (!checking && cycle >= RESET_OUTPUT_BOUND)
      check_outputs_in_reset();

    // rst_n low for exactly core_reset_cycles rises of clk, then the AXI reset
    if (cycle == core_reset_cycles) begin
      $display("rst_n rises after core cycle %0d", cycle);
      pin_rst_n <= 1;
      model.reset();
      checking = 1;
      axi_reset_started = 1;
      pin_aresetn <= 0;
    end

    if (s_axi_aclk && !aclk_previous)
      axi_cycle();
    aclk_previous = s_axi_aclk;
    before_awready = s_axi_awready;
    before_wready = s_axi_wready;
    before_bvalid = s_axi_bvalid;
    before_bresp = s_axi_bresp;
    before_arready = s_axi_arready;
    before_rvalid = s_axi_rvalid;
    before_rdata = s_axi_rdata;
    before_rresp = s_axi_rresp;

    stripe_cycle();
  end

  // register access
  task automatic axi_access(bit write, bit [7:0] address, bit [31:0] data, output bit [31:0] read_data);
    axi_request_t request;
    int ticket;
    request.write = write;
    request.address = address;
    request.data = data;
    ticket = ++axi_issued;
    axi_requests.push_back(request);
    wait (axi_completed == ticket);
    read_data = axi_read_data;
    if (axi_response != OKAY)
      fail($sformatf("%0s of %02h answered %0d", write ? "write" : "read", address, axi_response));
  endtask

  task automatic write_register(bit [7:0] address, bit [31:0] data);
    bit [31:0] unused;
    axi_access(1, address, data, unused);
  endtask

  task automatic read_register(bit [7:0] address, output bit [31:0] data);
    axi_access(0, address, 32'h0, data);
  endtask

  task automatic read_expect(bit [7:0] address, bit [31:0] expected);
    bit [31:0] data;
    read_register(address, data);
    if (data != expected)
      fail($sformatf("register %02h reads %08h, expected %08h", address, data, expected));
  endtask

  task automatic wait_status(int bit_index, bit value);
    bit [31:0] status;
    for (int poll = 0; poll < POLL_LIMIT; poll++) begin
      read_register(REG_STATUS, status);
      if (status[bit_index] == value)
        return;
    end
    fail($sformatf("STATUS bit %0d stays %0b, STATUS %08h", bit_index, !value, status));
  endtask

  // FM_WDATA is written only when it changes, from its reset value 0 on
  bit [63:0] fm_data_written = '0;

  task automatic fm_access(bit write, int slice, bit word, int row, bit [63:0] data, output bit [63:0] read_data);
    bit [31:0] low;
    bit [31:0] high;
    write_register(REG_FM_ADDR, {20'b0, 3'(slice), word, 8'(row)});
    if (write) begin
      if (data[31:0] != fm_data_written[31:0])
        write_register(REG_FM_WDATA_LO, data[31:0]);
      if (data[63:32] != fm_data_written[63:32])
        write_register(REG_FM_WDATA_HI, data[63:32]);
      fm_data_written = data;
      model.write_map(slice, word, 8'(row), data);
    end
    write_register(REG_COMMAND, write ? COMMAND_FM_WRITE : COMMAND_FM_READ);
    wait_status(STATUS_FM_BUSY, 0);
    read_data = '0;
    if (!write) begin
      read_register(REG_FM_RDATA_LO, low);
      read_register(REG_FM_RDATA_HI, high);
      read_data = {high, low};
    end
  endtask

  // fault-map entry with even parity over both words
  function automatic bit [63:0] field_word(bit [63:0] mask, int shift, int spare);
    bit [63:0] field = '0;
    field[FIELD_SHIFT_LSB +: SHIFT_BITS] = SHIFT_BITS'(shift);
    field[FIELD_SPARE_LSB +: ROW_BITS] = ROW_BITS'(spare);
    field[FIELD_PARITY] = ^{mask, field};
    return field;
  endfunction

  function automatic bit [63:0] column_mask(int columns [$]);
    bit [63:0] mask = '0;
    foreach (columns[i])
      mask[columns[i]] = 1;
    return mask;
  endfunction

  // nonzero pixels except at the given columns, the same columns in every slice
  function automatic bit [SLICES*SLOT_BITS-1:0] pixels_with_zeros(int columns [$]);
    bit [SLICES*SLOT_BITS-1:0] result;
    for (int c = 0; c < SLICES * COLUMNS; c++)
      result[PIXEL_BITS*c +: PIXEL_BITS] = 4'($urandom_range(15, 1));
    for (int k = 0; k < SLICES; k++)
      foreach (columns[i])
        result[SLOT_BITS*k + PIXEL_BITS*columns[i] +: PIXEL_BITS] = 4'd0;
    return result;
  endfunction

  function automatic planned_slot_t slot_of(int row, bit [SLICES*SLOT_BITS-1:0] pixels, bit gap = 0);
    planned_slot_t entry;
    entry.gap = gap;
    entry.row = ROW_BITS'(row);
    entry.pixels = pixels;
    return entry;
  endfunction

  task automatic check_reset_values();
    read_expect(REG_ID, 32'h0DCE0001);
    read_expect(REG_CTRL, 32'h00000001);
    read_expect(REG_STATUS, 32'h00000000);
    read_expect(REG_SLOTS, 32'h00000000);
    read_expect(REG_FM_ADDR, 32'h00000000);
    read_expect(REG_FM_WDATA_LO, 32'h00000000);
    read_expect(REG_FM_WDATA_HI, 32'h00000000);
    read_expect(REG_FM_RDATA_LO, 32'h00000000);
    read_expect(REG_FM_RDATA_HI, 32'h00000000);
    read_expect(REG_DEAD_COUNT, 32'h00000000);
    read_expect(REG_REPAIRED_COUNT, 32'h00000000);
    read_expect(REG_UNREPAIRED_COUNT, 32'h00000000);
    read_expect(REG_ERROR_COUNT, 32'h00000000);
    read_expect(REG_ERROR_ROW, 32'h00000000);
    read_expect(REG_SLOT_COUNT, 32'h00000000);
  endtask

  // every row of the stripe in every slice, since the SRAMs start with random words
  task automatic load_fault_map();
    bit [63:0] masks [4];
    int rows [4];
    int shifts [4];
    int spares [4];
    bit [63:0] unused;
    rows = '{ROW_DEAD, ROW_DEAD_2, ROW_SPARE, ROW_SPARE_2};
    masks[0] = column_mask('{2, 3, 4, 30, 31, 60});
    masks[1] = column_mask('{10, 45});
    masks[2] = '0;
    masks[3] = '0;
    shifts = '{0, 0, SHIFT, SHIFT};
    spares = '{0, 0, ROW_SPARE_2, 0};
    for (int i = 0; i < 4; i++)
      for (int word = 0; word < 2; word++)
        for (int k = 0; k < SLICES; k++)
          fm_access(1, k, 1'(word), rows[i], word ? field_word(masks[i], shifts[i], spares[i]) : masks[i], unused);
  endtask

  // read data pass every station below the slice, so a stale station shows here
  task automatic read_back_fault_map();
    bit [63:0] data;
    for (int k = 0; k < SLICES; k++) begin
      fm_access(0, k, 0, ROW_DEAD, '0, data);
      if (data != model.read_map(k, 0, 8'(ROW_DEAD)))
        fail($sformatf("fault map slice %0d row %0d reads %016h, expected %016h", k, ROW_DEAD, data,
                       model.read_map(k, 0, 8'(ROW_DEAD))));
    end
  endtask

  // A dead row's pixels reach the spare row SHIFT slots later. The spare row has few usable
  // columns, so some lose and are carried into the next slot, whose row is the spare's spare row.
  task automatic run_stripe();
    bit [31:0] status;
    for (int p = 0; p < PATTERNS; p++) begin
      plan.push_back(slot_of(ROW_DEAD, pixels_with_zeros('{})));
      plan.push_back(slot_of(ROW_DEAD_2, pixels_with_zeros('{})));
      plan.push_back(slot_of(ROW_SPARE, pixels_with_zeros('{3, 33})));
      plan.push_back(slot_of(ROW_SPARE_2, pixels_with_zeros('{1, 5, 8, 29, 47, 62})));
    end
    plan.insert(9, slot_of(0, '0, 1));
    write_register(REG_SLOTS, PATTERNS * 4);
    write_register(REG_COMMAND, COMMAND_START);
    wait_status(STATUS_DONE, 1);
    read_register(REG_STATUS, status);
    if (status != 32'h00000004)
      fail($sformatf("STATUS %08h after the stripe, expected 00000004", status));
    read_expect(REG_SLOT_COUNT, PATTERNS * 4);
    read_expect(REG_DEAD_COUNT, 32'(model.dead_count));
    read_expect(REG_REPAIRED_COUNT, 32'(model.repaired_count));
    read_expect(REG_UNREPAIRED_COUNT, 32'(model.dead_count - model.repaired_count));
    read_expect(REG_ERROR_COUNT, 32'h0);
    read_expect(REG_ERROR_ROW, 32'h0);
  endtask

  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("axi_reset_cycles=%d", axi_reset_cycles));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    model = new();
    $display("rst_n low for %0d core cycles, then s_axi_aresetn low for %0d s_axi_aclk cycles",
             core_reset_cycles, axi_reset_cycles);

    wait (resets_done);
    wait_status(STATUS_CORE_RESET, 0);
    check_reset_values();
    load_fault_map();
    read_back_fault_map();
    run_stripe();

    if (model.model_errors() != 0)
      fail($sformatf("%0d model errors", model.model_errors()));
    if (pixels_moved == 0 || pixels_carried == 0 || model.dead_count == model.repaired_count)
      fail($sformatf("the stripe moved %0d and carried %0d of %0d dead pixels, expected some of each and some left",
                     pixels_moved, pixels_carried, model.dead_count));
    repeat (20) @(negedge clk);
    finish();
  end

  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    repeat (watchdog_cycles) @(posedge clk);
    fail($sformatf("watchdog after %0d cycles", watchdog_cycles));
    finish();
  end

  function automatic void finish();
    $display("%0d beam slots checked, %0d dead pixels, %0d moved and %0d carried, %0d core cycles",
             slots_checked, model.dead_count, pixels_moved, pixels_carried, cycle);
    if (failures == 0)
      $display("PASS reset-routed: rst_n %0d cycles, s_axi_aresetn %0d cycles", core_reset_cycles, axi_reset_cycles);
    else
      $display("FAIL reset-routed: %0d checks failed", failures);
    $finish;
  endfunction

endmodule
