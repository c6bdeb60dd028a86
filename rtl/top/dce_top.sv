module dce_top
  import dce_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // stripe input
  input  logic                        stripe_valid,
  output logic                        stripe_ready,
  input  logic [ROW_BITS-1:0]         stripe_row,
  input  logic [SLICES*SLOT_BITS-1:0] stripe_pixels,

  // register port
  output logic                        s_axi_aclk,
  input  logic                        s_axi_aresetn,
  input  logic                        s_axi_awvalid,
  output logic                        s_axi_awready,
  input  logic [7:0]                  s_axi_awaddr,
  input  logic                        s_axi_wvalid,
  output logic                        s_axi_wready,
  input  logic [31:0]                 s_axi_wdata,
  input  logic [3:0]                  s_axi_wstrb,
  output logic                        s_axi_bvalid,
  input  logic                        s_axi_bready,
  output logic [1:0]                  s_axi_bresp,
  input  logic                        s_axi_arvalid,
  output logic                        s_axi_arready,
  input  logic [7:0]                  s_axi_araddr,
  output logic                        s_axi_rvalid,
  input  logic                        s_axi_rready,
  output logic [31:0]                 s_axi_rdata,
  output logic [1:0]                  s_axi_rresp,
  output logic                        irq,

  // test
  input  logic                        test_mode,
  input  logic                        scan_en,
  input  logic [SCAN_CHAINS-1:0]      scan_in,
  output logic [SCAN_CHAINS-1:0]      scan_out,

  // beamlet output
  output logic [SLICES-1:0]           beam_valid,
  output logic [SLICES*ROW_BITS-1:0]  beam_row,
  output logic [SLICES*SLOT_BITS-1:0] beam_pixels
);

  localparam int SLICE_CHAIN_BITS = SLICES * SLICE_SCAN_CHAINS;

  // clocks and resets
  logic sync_rst_n;
  logic core_rst_n;
  logic reset_active;
  logic core_reset;
  logic axi_clk;
  logic divider_clear;
  logic input_clk;
  logic capture_clk;
  logic [SLICES-1:0] slice_clk;
  logic [SLICES-1:0] slice_enable;
  logic input_enable;

  // stripe path
  logic stripe_accept;
  logic slot_valid;
  logic slot_start;
  logic [ROW_BITS-1:0] slot_row;
  logic [SLICES*SLOT_BITS-1:0] slot_pixels;

  // control
  logic stripe_start;
  logic stripe_active;
  logic count_enable;
  logic counter_clear;
  logic done_set;
  logic error_set;
  logic busy;
  logic [23:0] slot_count;
  logic repair_enable;
  logic start_request;
  logic write_request;
  logic read_request;
  logic toggle_seen;
  logic done;
  logic error;
  logic command_error;

  // fault-map loader
  logic fm_busy;
  logic [SLICES-1:0] loader_active;
  logic [SLICES-1:0] loader_write;
  logic [SLICES-1:0] loader_read;
  logic loader_word;
  logic [7:0] loader_address;
  logic [63:0] loader_data;
  logic [63:0] fm_read_data;
  logic [SLICES:0][63:0] chain_data;
  logic [SLICES:0] chain_valid;

  // register port
  logic command_toggle;
  logic [4:0] command_kind;
  logic repair_request;
  logic [23:0] slots;
  logic [11:0] fm_address;
  logic [63:0] fm_wdata;

  // counters
  logic [SLICES*COUNT_BITS-1:0] stat_dead;
  logic [SLICES*COUNT_BITS-1:0] stat_repaired;
  logic [SLICES-1:0] stat_error;
  logic [SLICES*ROW_BITS-1:0] stat_row;
  logic [31:0] dead_count;
  logic [31:0] repaired_count;
  logic [31:0] unrepaired_count;
  logic [31:0] error_count;
  logic [31:0] error_row;

  // held toward the register port
  logic held_toggle_seen;
  logic held_busy;
  logic held_fm_busy;
  logic held_done;
  logic held_error;
  logic held_command_error;
  logic held_core_reset;
  logic [63:0] held_fm_rdata;
  logic [31:0] held_dead_count;
  logic [31:0] held_repaired_count;
  logic [31:0] held_unrepaired_count;
  logic [31:0] held_error_count;
  logic [31:0] held_error_row;
  logic [23:0] held_slot_count;

  // slice spine edge
  logic [SLICES-1:0] slice_rst_n;
  logic [SLICES-1:0] slice_in_valid;
  logic [SLICES-1:0] slice_in_start;
  logic [SLICES-1:0][ROW_BITS-1:0] slice_in_row;
  logic [SLICES-1:0][SLOT_BITS-1:0] slice_in_pixels;
  logic [SLICES-1:0] slice_fm_write;
  logic [SLICES-1:0] slice_fm_read;
  logic [SLICES-1:0] slice_fm_word;
  logic [SLICES-1:0][7:0] slice_fm_addr;
  logic [SLICES-1:0][63:0] slice_fm_wdata;
  logic [SLICES-1:0][63:0] slice_fm_rdata;
  logic [SLICES-1:0] slice_fm_rvalid;
  logic [SLICES-1:0] slice_repair_enable;
  logic [SLICES-1:0][COUNT_BITS-1:0] slice_stat_dead;
  logic [SLICES-1:0][COUNT_BITS-1:0] slice_stat_repaired;
  logic [SLICES-1:0] slice_stat_error;
  logic [SLICES-1:0][ROW_BITS-1:0] slice_stat_row;
  logic [SLICE_CHAIN_BITS-1:0] slice_scan_out;

  dce_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .sync_rst_n(sync_rst_n)
  );

  dce_reset_stage u_reset_stage (
    .clk(clk),
    .sync_rst_n(sync_rst_n),
    .core_rst_n(core_rst_n),
    .reset_active(reset_active)
  );

  assign core_reset = ~core_rst_n;

  dce_clock_divider u_clock_divider (
    .clk(clk),
    .test_mode(test_mode),
    .core_rst_n(sync_rst_n),
    .axi_clk(axi_clk),
    .clear(divider_clear)
  );

  assign s_axi_aclk = axi_clk;

  // clock gates
  dce_gate_control u_gate_control (
    .clk(clk),
    .reset_active(reset_active),
    .stripe_active(stripe_active),
    .loader_active(loader_active),
    .slice_enable(slice_enable),
    .input_enable(input_enable)
  );

  dce_clock_gate u_input_gate (
    .clk(clk),
    .enable(input_enable),
    .test_enable(test_mode),
    .gated_clk(input_clk)
  );

  dce_clock_gate u_root_gate_0 (
    .clk(clk),
    .enable(slice_enable[0]),
    .test_enable(test_mode),
    .gated_clk(slice_clk[0])
  );

  dce_clock_gate u_root_gate_1 (
    .clk(clk),
    .enable(slice_enable[1]),
    .test_enable(test_mode),
    .gated_clk(slice_clk[1])
  );

  dce_clock_gate u_root_gate_2 (
    .clk(clk),
    .enable(slice_enable[2]),
    .test_enable(test_mode),
    .gated_clk(slice_clk[2])
  );

  dce_clock_gate u_root_gate_3 (
    .clk(clk),
    .enable(slice_enable[3]),
    .test_enable(test_mode),
    .gated_clk(slice_clk[3])
  );

  dce_clock_gate u_root_gate_4 (
    .clk(clk),
    .enable(slice_enable[4]),
    .test_enable(test_mode),
    .gated_clk(slice_clk[4])
  );

  dce_clock_gate u_root_gate_5 (
    .clk(clk),
    .enable(slice_enable[5]),
    .test_enable(test_mode),
    .gated_clk(slice_clk[5])
  );

  dce_clock_gate u_root_gate_6 (
    .clk(clk),
    .enable(slice_enable[6]),
    .test_enable(test_mode),
    .gated_clk(slice_clk[6])
  );

  dce_clock_gate u_root_gate_7 (
    .clk(clk),
    .enable(slice_enable[7]),
    .test_enable(test_mode),
    .gated_clk(slice_clk[7])
  );

  // stripe path
  assign stripe_accept = stripe_valid & stripe_ready;

  // The gate opens on the ready register alone, so that no port path reaches
  // its enable: its registers sit a whole gated tree below it, and an enable
  // from the stripe_valid pin missed setup there (46.6 ps at SS at the top's
  // global routing). The pixels load in every ready cycle and the slices mask
  // them with in_valid; the row loads on an accepted transfer only.
  dce_clock_gate u_capture_gate (
    .clk(clk),
    .enable(stripe_ready),
    .test_enable(test_mode),
    .gated_clk(capture_clk)
  );

  dce_stripe_input u_input_stage (
    .clk(input_clk),
    .capture_clk(capture_clk),
    .rst_n(core_rst_n),
    .stripe_accept(stripe_accept),
    .stripe_start(stripe_start),
    .stripe_row(stripe_row),
    .stripe_pixels(stripe_pixels),
    .slot_valid(slot_valid),
    .slot_start(slot_start),
    .slot_row(slot_row),
    .slot_pixels(slot_pixels)
  );

  dce_sequencer u_sequencer (
    .clk(clk),
    .rst_n(core_rst_n),
    .ready_rst_n(sync_rst_n),
    .start_request(start_request),
    .slots(slots),
    .repair_request(repair_request),
    .fm_busy(fm_busy),
    .stripe_valid(stripe_valid),
    .stripe_ready(stripe_ready),
    .stripe_start(stripe_start),
    .stripe_active(stripe_active),
    .count_enable(count_enable),
    .counter_clear(counter_clear),
    .done_set(done_set),
    .busy(busy),
    .slot_count(slot_count),
    .repair_enable(repair_enable)
  );

  dce_loader u_loader (
    .clk(clk),
    .rst_n(core_rst_n),
    .write_request(write_request),
    .read_request(read_request),
    .fm_address(fm_address),
    .fm_wdata(fm_wdata),
    .stripe_active(stripe_active),
    .chain_data(chain_data[0]),
    .chain_valid(chain_valid[0]),
    .fm_busy(fm_busy),
    .slice_active(loader_active),
    .write_strobe(loader_write),
    .read_strobe(loader_read),
    .word(loader_word),
    .address(loader_address),
    .data(loader_data),
    .read_data(fm_read_data)
  );

  dce_command_receiver u_command_receiver (
    .clk(clk),
    .rst_n(core_rst_n),
    .command_toggle(command_toggle),
    .command_kind(command_kind),
    .done_set(done_set),
    .error_set(error_set),
    .toggle_seen(toggle_seen),
    .start_request(start_request),
    .write_request(write_request),
    .read_request(read_request),
    .done(done),
    .error(error),
    .command_error(command_error)
  );

  dce_counters u_counters (
    .clk(clk),
    .rst_n(core_rst_n),
    .clear(counter_clear),
    .count_enable(count_enable),
    .stat_dead(stat_dead),
    .stat_repaired(stat_repaired),
    .stat_error(stat_error),
    .stat_row(stat_row),
    .error_set(error_set),
    .dead_count(dead_count),
    .repaired_count(repaired_count),
    .unrepaired_count(unrepaired_count),
    .error_count(error_count),
    .error_row(error_row)
  );

  // core values toward the register port, stable at every axi_clk rise
  dce_status_hold u_status_hold (
    .clk(clk),
    .divider_clear(divider_clear),
    .toggle_seen(toggle_seen),
    .busy(busy),
    .fm_busy(fm_busy),
    .done(done),
    .error(error),
    .command_error(command_error),
    .core_reset(core_reset),
    .fm_rdata(fm_read_data),
    .dead_count(dead_count),
    .repaired_count(repaired_count),
    .unrepaired_count(unrepaired_count),
    .error_count(error_count),
    .error_row(error_row),
    .slot_count(slot_count),
    .held_toggle_seen(held_toggle_seen),
    .held_busy(held_busy),
    .held_fm_busy(held_fm_busy),
    .held_done(held_done),
    .held_error(held_error),
    .held_command_error(held_command_error),
    .held_core_reset(held_core_reset),
    .held_fm_rdata(held_fm_rdata),
    .held_dead_count(held_dead_count),
    .held_repaired_count(held_repaired_count),
    .held_unrepaired_count(held_unrepaired_count),
    .held_error_count(held_error_count),
    .held_error_row(held_error_row),
    .held_slot_count(held_slot_count)
  );

  dce_register_port u_register_port (
    .clk(axi_clk),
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
    .command_toggle(command_toggle),
    .command_kind(command_kind),
    .repair_enable(repair_request),
    .slots(slots),
    .fm_address(fm_address),
    .fm_wdata(fm_wdata),
    .toggle_seen(held_toggle_seen),
    .core_busy(held_busy),
    .core_fm_busy(held_fm_busy),
    .core_done(held_done),
    .core_error(held_error),
    .core_command_error(held_command_error),
    .core_reset(held_core_reset),
    .fm_rdata(held_fm_rdata),
    .dead_count(held_dead_count),
    .repaired_count(held_repaired_count),
    .unrepaired_count(held_unrepaired_count),
    .error_count(held_error_count),
    .error_row(held_error_row),
    .slot_count(held_slot_count)
  );

  // top of the read data chain
  assign chain_data[SLICES] = '0;
  assign chain_valid[SLICES] = 1'b0;

  // slice 0, pair 0 west
  dce_station u_station_0 (
    .clk(slice_clk[0]),
    .core_rst_n(core_rst_n),
    .slot_valid(slot_valid),
    .slot_start(slot_start),
    .slot_row(slot_row),
    .slot_pixels(slot_pixels[SLOT_BITS*0 +: SLOT_BITS]),
    .loader_write(loader_write[0]),
    .loader_read(loader_read[0]),
    .loader_word(loader_word),
    .loader_address(loader_address),
    .loader_data(loader_data),
    .repair_enable(repair_enable),
    .read_data_above(chain_data[1]),
    .read_valid_above(chain_valid[1]),
    .read_data(chain_data[0]),
    .read_valid(chain_valid[0]),
    .stat_dead(stat_dead[COUNT_BITS*0 +: COUNT_BITS]),
    .stat_repaired(stat_repaired[COUNT_BITS*0 +: COUNT_BITS]),
    .stat_error(stat_error[0]),
    .stat_row(stat_row[ROW_BITS*0 +: ROW_BITS]),
    .slice_rst_n(slice_rst_n[0]),
    .slice_in_valid(slice_in_valid[0]),
    .slice_in_start(slice_in_start[0]),
    .slice_in_row(slice_in_row[0]),
    .slice_in_pixels(slice_in_pixels[0]),
    .slice_fm_write(slice_fm_write[0]),
    .slice_fm_read(slice_fm_read[0]),
    .slice_fm_word(slice_fm_word[0]),
    .slice_fm_addr(slice_fm_addr[0]),
    .slice_fm_wdata(slice_fm_wdata[0]),
    .slice_ctl_repair_enable(slice_repair_enable[0]),
    .slice_stat_dead(slice_stat_dead[0]),
    .slice_stat_repaired(slice_stat_repaired[0]),
    .slice_stat_error(slice_stat_error[0]),
    .slice_stat_row(slice_stat_row[0]),
    .slice_fm_rdata(slice_fm_rdata[0]),
    .slice_fm_rvalid(slice_fm_rvalid[0])
  );

  dce_slice u_slice_0 (
    .clk(slice_clk[0]),
    .rst_n(slice_rst_n[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[SLICE_SCAN_CHAINS*0 +: SLICE_SCAN_CHAINS]),
    .scan_out(slice_scan_out[SLICE_SCAN_CHAINS*0 +: SLICE_SCAN_CHAINS]),
    .in_valid(slice_in_valid[0]),
    .in_start(slice_in_start[0]),
    .in_row(slice_in_row[0]),
    .in_pixels(slice_in_pixels[0]),
    .fm_write(slice_fm_write[0]),
    .fm_read(slice_fm_read[0]),
    .fm_word(slice_fm_word[0]),
    .fm_addr(slice_fm_addr[0]),
    .fm_wdata(slice_fm_wdata[0]),
    .fm_rdata(slice_fm_rdata[0]),
    .fm_rvalid(slice_fm_rvalid[0]),
    .ctl_repair_enable(slice_repair_enable[0]),
    .stat_dead(slice_stat_dead[0]),
    .stat_repaired(slice_stat_repaired[0]),
    .stat_error(slice_stat_error[0]),
    .stat_row(slice_stat_row[0]),
    .out_valid(beam_valid[0]),
    .out_row(beam_row[ROW_BITS*0 +: ROW_BITS]),
    .out_pixels(beam_pixels[SLOT_BITS*0 +: SLOT_BITS])
  );

  // slice 1, pair 0 east
  dce_station u_station_1 (
    .clk(slice_clk[1]),
    .core_rst_n(core_rst_n),
    .slot_valid(slot_valid),
    .slot_start(slot_start),
    .slot_row(slot_row),
    .slot_pixels(slot_pixels[SLOT_BITS*1 +: SLOT_BITS]),
    .loader_write(loader_write[1]),
    .loader_read(loader_read[1]),
    .loader_word(loader_word),
    .loader_address(loader_address),
    .loader_data(loader_data),
    .repair_enable(repair_enable),
    .read_data_above(chain_data[2]),
    .read_valid_above(chain_valid[2]),
    .read_data(chain_data[1]),
    .read_valid(chain_valid[1]),
    .stat_dead(stat_dead[COUNT_BITS*1 +: COUNT_BITS]),
    .stat_repaired(stat_repaired[COUNT_BITS*1 +: COUNT_BITS]),
    .stat_error(stat_error[1]),
    .stat_row(stat_row[ROW_BITS*1 +: ROW_BITS]),
    .slice_rst_n(slice_rst_n[1]),
    .slice_in_valid(slice_in_valid[1]),
    .slice_in_start(slice_in_start[1]),
    .slice_in_row(slice_in_row[1]),
    .slice_in_pixels(slice_in_pixels[1]),
    .slice_fm_write(slice_fm_write[1]),
    .slice_fm_read(slice_fm_read[1]),
    .slice_fm_word(slice_fm_word[1]),
    .slice_fm_addr(slice_fm_addr[1]),
    .slice_fm_wdata(slice_fm_wdata[1]),
    .slice_ctl_repair_enable(slice_repair_enable[1]),
    .slice_stat_dead(slice_stat_dead[1]),
    .slice_stat_repaired(slice_stat_repaired[1]),
    .slice_stat_error(slice_stat_error[1]),
    .slice_stat_row(slice_stat_row[1]),
    .slice_fm_rdata(slice_fm_rdata[1]),
    .slice_fm_rvalid(slice_fm_rvalid[1])
  );

  dce_slice u_slice_1 (
    .clk(slice_clk[1]),
    .rst_n(slice_rst_n[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[SLICE_SCAN_CHAINS*1 +: SLICE_SCAN_CHAINS]),
    .scan_out(slice_scan_out[SLICE_SCAN_CHAINS*1 +: SLICE_SCAN_CHAINS]),
    .in_valid(slice_in_valid[1]),
    .in_start(slice_in_start[1]),
    .in_row(slice_in_row[1]),
    .in_pixels(slice_in_pixels[1]),
    .fm_write(slice_fm_write[1]),
    .fm_read(slice_fm_read[1]),
    .fm_word(slice_fm_word[1]),
    .fm_addr(slice_fm_addr[1]),
    .fm_wdata(slice_fm_wdata[1]),
    .fm_rdata(slice_fm_rdata[1]),
    .fm_rvalid(slice_fm_rvalid[1]),
    .ctl_repair_enable(slice_repair_enable[1]),
    .stat_dead(slice_stat_dead[1]),
    .stat_repaired(slice_stat_repaired[1]),
    .stat_error(slice_stat_error[1]),
    .stat_row(slice_stat_row[1]),
    .out_valid(beam_valid[1]),
    .out_row(beam_row[ROW_BITS*1 +: ROW_BITS]),
    .out_pixels(beam_pixels[SLOT_BITS*1 +: SLOT_BITS])
  );

  // slice 2, pair 1 west
  dce_station u_station_2 (
    .clk(slice_clk[2]),
    .core_rst_n(core_rst_n),
    .slot_valid(slot_valid),
    .slot_start(slot_start),
    .slot_row(slot_row),
    .slot_pixels(slot_pixels[SLOT_BITS*2 +: SLOT_BITS]),
    .loader_write(loader_write[2]),
    .loader_read(loader_read[2]),
    .loader_word(loader_word),
    .loader_address(loader_address),
    .loader_data(loader_data),
    .repair_enable(repair_enable),
    .read_data_above(chain_data[3]),
    .read_valid_above(chain_valid[3]),
    .read_data(chain_data[2]),
    .read_valid(chain_valid[2]),
    .stat_dead(stat_dead[COUNT_BITS*2 +: COUNT_BITS]),
    .stat_repaired(stat_repaired[COUNT_BITS*2 +: COUNT_BITS]),
    .stat_error(stat_error[2]),
    .stat_row(stat_row[ROW_BITS*2 +: ROW_BITS]),
    .slice_rst_n(slice_rst_n[2]),
    .slice_in_valid(slice_in_valid[2]),
    .slice_in_start(slice_in_start[2]),
    .slice_in_row(slice_in_row[2]),
    .slice_in_pixels(slice_in_pixels[2]),
    .slice_fm_write(slice_fm_write[2]),
    .slice_fm_read(slice_fm_read[2]),
    .slice_fm_word(slice_fm_word[2]),
    .slice_fm_addr(slice_fm_addr[2]),
    .slice_fm_wdata(slice_fm_wdata[2]),
    .slice_ctl_repair_enable(slice_repair_enable[2]),
    .slice_stat_dead(slice_stat_dead[2]),
    .slice_stat_repaired(slice_stat_repaired[2]),
    .slice_stat_error(slice_stat_error[2]),
    .slice_stat_row(slice_stat_row[2]),
    .slice_fm_rdata(slice_fm_rdata[2]),
    .slice_fm_rvalid(slice_fm_rvalid[2])
  );

  dce_slice u_slice_2 (
    .clk(slice_clk[2]),
    .rst_n(slice_rst_n[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[SLICE_SCAN_CHAINS*2 +: SLICE_SCAN_CHAINS]),
    .scan_out(slice_scan_out[SLICE_SCAN_CHAINS*2 +: SLICE_SCAN_CHAINS]),
    .in_valid(slice_in_valid[2]),
    .in_start(slice_in_start[2]),
    .in_row(slice_in_row[2]),
    .in_pixels(slice_in_pixels[2]),
    .fm_write(slice_fm_write[2]),
    .fm_read(slice_fm_read[2]),
    .fm_word(slice_fm_word[2]),
    .fm_addr(slice_fm_addr[2]),
    .fm_wdata(slice_fm_wdata[2]),
    .fm_rdata(slice_fm_rdata[2]),
    .fm_rvalid(slice_fm_rvalid[2]),
    .ctl_repair_enable(slice_repair_enable[2]),
    .stat_dead(slice_stat_dead[2]),
    .stat_repaired(slice_stat_repaired[2]),
    .stat_error(slice_stat_error[2]),
    .stat_row(slice_stat_row[2]),
    .out_valid(beam_valid[2]),
    .out_row(beam_row[ROW_BITS*2 +: ROW_BITS]),
    .out_pixels(beam_pixels[SLOT_BITS*2 +: SLOT_BITS])
  );

  // slice 3, pair 1 east
  dce_station u_station_3 (
    .clk(slice_clk[3]),
    .core_rst_n(core_rst_n),
    .slot_valid(slot_valid),
    .slot_start(slot_start),
    .slot_row(slot_row),
    .slot_pixels(slot_pixels[SLOT_BITS*3 +: SLOT_BITS]),
    .loader_write(loader_write[3]),
    .loader_read(loader_read[3]),
    .loader_word(loader_word),
    .loader_address(loader_address),
    .loader_data(loader_data),
    .repair_enable(repair_enable),
    .read_data_above(chain_data[4]),
    .read_valid_above(chain_valid[4]),
    .read_data(chain_data[3]),
    .read_valid(chain_valid[3]),
    .stat_dead(stat_dead[COUNT_BITS*3 +: COUNT_BITS]),
    .stat_repaired(stat_repaired[COUNT_BITS*3 +: COUNT_BITS]),
    .stat_error(stat_error[3]),
    .stat_row(stat_row[ROW_BITS*3 +: ROW_BITS]),
    .slice_rst_n(slice_rst_n[3]),
    .slice_in_valid(slice_in_valid[3]),
    .slice_in_start(slice_in_start[3]),
    .slice_in_row(slice_in_row[3]),
    .slice_in_pixels(slice_in_pixels[3]),
    .slice_fm_write(slice_fm_write[3]),
    .slice_fm_read(slice_fm_read[3]),
    .slice_fm_word(slice_fm_word[3]),
    .slice_fm_addr(slice_fm_addr[3]),
    .slice_fm_wdata(slice_fm_wdata[3]),
    .slice_ctl_repair_enable(slice_repair_enable[3]),
    .slice_stat_dead(slice_stat_dead[3]),
    .slice_stat_repaired(slice_stat_repaired[3]),
    .slice_stat_error(slice_stat_error[3]),
    .slice_stat_row(slice_stat_row[3]),
    .slice_fm_rdata(slice_fm_rdata[3]),
    .slice_fm_rvalid(slice_fm_rvalid[3])
  );

  dce_slice u_slice_3 (
    .clk(slice_clk[3]),
    .rst_n(slice_rst_n[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[SLICE_SCAN_CHAINS*3 +: SLICE_SCAN_CHAINS]),
    .scan_out(slice_scan_out[SLICE_SCAN_CHAINS*3 +: SLICE_SCAN_CHAINS]),
    .in_valid(slice_in_valid[3]),
    .in_start(slice_in_start[3]),
    .in_row(slice_in_row[3]),
    .in_pixels(slice_in_pixels[3]),
    .fm_write(slice_fm_write[3]),
    .fm_read(slice_fm_read[3]),
    .fm_word(slice_fm_word[3]),
    .fm_addr(slice_fm_addr[3]),
    .fm_wdata(slice_fm_wdata[3]),
    .fm_rdata(slice_fm_rdata[3]),
    .fm_rvalid(slice_fm_rvalid[3]),
    .ctl_repair_enable(slice_repair_enable[3]),
    .stat_dead(slice_stat_dead[3]),
    .stat_repaired(slice_stat_repaired[3]),
    .stat_error(slice_stat_error[3]),
    .stat_row(slice_stat_row[3]),
    .out_valid(beam_valid[3]),
    .out_row(beam_row[ROW_BITS*3 +: ROW_BITS]),
    .out_pixels(beam_pixels[SLOT_BITS*3 +: SLOT_BITS])
  );

  // slice 4, pair 2 west
  dce_station u_station_4 (
    .clk(slice_clk[4]),
    .core_rst_n(core_rst_n),
    .slot_valid(slot_valid),
    .slot_start(slot_start),
    .slot_row(slot_row),
    .slot_pixels(slot_pixels[SLOT_BITS*4 +: SLOT_BITS]),
    .loader_write(loader_write[4]),
    .loader_read(loader_read[4]),
    .loader_word(loader_word),
    .loader_address(loader_address),
    .loader_data(loader_data),
    .repair_enable(repair_enable),
    .read_data_above(chain_data[5]),
    .read_valid_above(chain_valid[5]),
    .read_data(chain_data[4]),
    .read_valid(chain_valid[4]),
    .stat_dead(stat_dead[COUNT_BITS*4 +: COUNT_BITS]),
    .stat_repaired(stat_repaired[COUNT_BITS*4 +: COUNT_BITS]),
    .stat_error(stat_error[4]),
    .stat_row(stat_row[ROW_BITS*4 +: ROW_BITS]),
    .slice_rst_n(slice_rst_n[4]),
    .slice_in_valid(slice_in_valid[4]),
    .slice_in_start(slice_in_start[4]),
    .slice_in_row(slice_in_row[4]),
    .slice_in_pixels(slice_in_pixels[4]),
    .slice_fm_write(slice_fm_write[4]),
    .slice_fm_read(slice_fm_read[4]),
    .slice_fm_word(slice_fm_word[4]),
    .slice_fm_addr(slice_fm_addr[4]),
    .slice_fm_wdata(slice_fm_wdata[4]),
    .slice_ctl_repair_enable(slice_repair_enable[4]),
    .slice_stat_dead(slice_stat_dead[4]),
    .slice_stat_repaired(slice_stat_repaired[4]),
    .slice_stat_error(slice_stat_error[4]),
    .slice_stat_row(slice_stat_row[4]),
    .slice_fm_rdata(slice_fm_rdata[4]),
    .slice_fm_rvalid(slice_fm_rvalid[4])
  );

  dce_slice u_slice_4 (
    .clk(slice_clk[4]),
    .rst_n(slice_rst_n[4]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[SLICE_SCAN_CHAINS*4 +: SLICE_SCAN_CHAINS]),
    .scan_out(slice_scan_out[SLICE_SCAN_CHAINS*4 +: SLICE_SCAN_CHAINS]),
    .in_valid(slice_in_valid[4]),
    .in_start(slice_in_start[4]),
    .in_row(slice_in_row[4]),
    .in_pixels(slice_in_pixels[4]),
    .fm_write(slice_fm_write[4]),
    .fm_read(slice_fm_read[4]),
    .fm_word(slice_fm_word[4]),
    .fm_addr(slice_fm_addr[4]),
    .fm_wdata(slice_fm_wdata[4]),
    .fm_rdata(slice_fm_rdata[4]),
    .fm_rvalid(slice_fm_rvalid[4]),
    .ctl_repair_enable(slice_repair_enable[4]),
    .stat_dead(slice_stat_dead[4]),
    .stat_repaired(slice_stat_repaired[4]),
    .stat_error(slice_stat_error[4]),
    .stat_row(slice_stat_row[4]),
    .out_valid(beam_valid[4]),
    .out_row(beam_row[ROW_BITS*4 +: ROW_BITS]),
    .out_pixels(beam_pixels[SLOT_BITS*4 +: SLOT_BITS])
  );

  // slice 5, pair 2 east
  dce_station u_station_5 (
    .clk(slice_clk[5]),
    .core_rst_n(core_rst_n),
    .slot_valid(slot_valid),
    .slot_start(slot_start),
    .slot_row(slot_row),
    .slot_pixels(slot_pixels[SLOT_BITS*5 +: SLOT_BITS]),
    .loader_write(loader_write[5]),
    .loader_read(loader_read[5]),
    .loader_word(loader_word),
    .loader_address(loader_address),
    .loader_data(loader_data),
    .repair_enable(repair_enable),
    .read_data_above(chain_data[6]),
    .read_valid_above(chain_valid[6]),
    .read_data(chain_data[5]),
    .read_valid(chain_valid[5]),
    .stat_dead(stat_dead[COUNT_BITS*5 +: COUNT_BITS]),
    .stat_repaired(stat_repaired[COUNT_BITS*5 +: COUNT_BITS]),
    .stat_error(stat_error[5]),
    .stat_row(stat_row[ROW_BITS*5 +: ROW_BITS]),
    .slice_rst_n(slice_rst_n[5]),
    .slice_in_valid(slice_in_valid[5]),
    .slice_in_start(slice_in_start[5]),
    .slice_in_row(slice_in_row[5]),
    .slice_in_pixels(slice_in_pixels[5]),
    .slice_fm_write(slice_fm_write[5]),
    .slice_fm_read(slice_fm_read[5]),
    .slice_fm_word(slice_fm_word[5]),
    .slice_fm_addr(slice_fm_addr[5]),
    .slice_fm_wdata(slice_fm_wdata[5]),
    .slice_ctl_repair_enable(slice_repair_enable[5]),
    .slice_stat_dead(slice_stat_dead[5]),
    .slice_stat_repaired(slice_stat_repaired[5]),
    .slice_stat_error(slice_stat_error[5]),
    .slice_stat_row(slice_stat_row[5]),
    .slice_fm_rdata(slice_fm_rdata[5]),
    .slice_fm_rvalid(slice_fm_rvalid[5])
  );

  dce_slice u_slice_5 (
    .clk(slice_clk[5]),
    .rst_n(slice_rst_n[5]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[SLICE_SCAN_CHAINS*5 +: SLICE_SCAN_CHAINS]),
    .scan_out(slice_scan_out[SLICE_SCAN_CHAINS*5 +: SLICE_SCAN_CHAINS]),
    .in_valid(slice_in_valid[5]),
    .in_start(slice_in_start[5]),
    .in_row(slice_in_row[5]),
    .in_pixels(slice_in_pixels[5]),
    .fm_write(slice_fm_write[5]),
    .fm_read(slice_fm_read[5]),
    .fm_word(slice_fm_word[5]),
    .fm_addr(slice_fm_addr[5]),
    .fm_wdata(slice_fm_wdata[5]),
    .fm_rdata(slice_fm_rdata[5]),
    .fm_rvalid(slice_fm_rvalid[5]),
    .ctl_repair_enable(slice_repair_enable[5]),
    .stat_dead(slice_stat_dead[5]),
    .stat_repaired(slice_stat_repaired[5]),
    .stat_error(slice_stat_error[5]),
    .stat_row(slice_stat_row[5]),
    .out_valid(beam_valid[5]),
    .out_row(beam_row[ROW_BITS*5 +: ROW_BITS]),
    .out_pixels(beam_pixels[SLOT_BITS*5 +: SLOT_BITS])
  );

  // slice 6, pair 3 west
  dce_station u_station_6 (
    .clk(slice_clk[6]),
    .core_rst_n(core_rst_n),
    .slot_valid(slot_valid),
    .slot_start(slot_start),
    .slot_row(slot_row),
    .slot_pixels(slot_pixels[SLOT_BITS*6 +: SLOT_BITS]),
    .loader_write(loader_write[6]),
    .loader_read(loader_read[6]),
    .loader_word(loader_word),
    .loader_address(loader_address),
    .loader_data(loader_data),
    .repair_enable(repair_enable),
    .read_data_above(chain_data[7]),
    .read_valid_above(chain_valid[7]),
    .read_data(chain_data[6]),
    .read_valid(chain_valid[6]),
    .stat_dead(stat_dead[COUNT_BITS*6 +: COUNT_BITS]),
    .stat_repaired(stat_repaired[COUNT_BITS*6 +: COUNT_BITS]),
    .stat_error(stat_error[6]),
    .stat_row(stat_row[ROW_BITS*6 +: ROW_BITS]),
    .slice_rst_n(slice_rst_n[6]),
    .slice_in_valid(slice_in_valid[6]),
    .slice_in_start(slice_in_start[6]),
    .slice_in_row(slice_in_row[6]),
    .slice_in_pixels(slice_in_pixels[6]),
    .slice_fm_write(slice_fm_write[6]),
    .slice_fm_read(slice_fm_read[6]),
    .slice_fm_word(slice_fm_word[6]),
    .slice_fm_addr(slice_fm_addr[6]),
    .slice_fm_wdata(slice_fm_wdata[6]),
    .slice_ctl_repair_enable(slice_repair_enable[6]),
    .slice_stat_dead(slice_stat_dead[6]),
    .slice_stat_repaired(slice_stat_repaired[6]),
    .slice_stat_error(slice_stat_error[6]),
    .slice_stat_row(slice_stat_row[6]),
    .slice_fm_rdata(slice_fm_rdata[6]),
    .slice_fm_rvalid(slice_fm_rvalid[6])
  );

  dce_slice u_slice_6 (
    .clk(slice_clk[6]),
    .rst_n(slice_rst_n[6]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[SLICE_SCAN_CHAINS*6 +: SLICE_SCAN_CHAINS]),
    .scan_out(slice_scan_out[SLICE_SCAN_CHAINS*6 +: SLICE_SCAN_CHAINS]),
    .in_valid(slice_in_valid[6]),
    .in_start(slice_in_start[6]),
    .in_row(slice_in_row[6]),
    .in_pixels(slice_in_pixels[6]),
    .fm_write(slice_fm_write[6]),
    .fm_read(slice_fm_read[6]),
    .fm_word(slice_fm_word[6]),
    .fm_addr(slice_fm_addr[6]),
    .fm_wdata(slice_fm_wdata[6]),
    .fm_rdata(slice_fm_rdata[6]),
    .fm_rvalid(slice_fm_rvalid[6]),
    .ctl_repair_enable(slice_repair_enable[6]),
    .stat_dead(slice_stat_dead[6]),
    .stat_repaired(slice_stat_repaired[6]),
    .stat_error(slice_stat_error[6]),
    .stat_row(slice_stat_row[6]),
    .out_valid(beam_valid[6]),
    .out_row(beam_row[ROW_BITS*6 +: ROW_BITS]),
    .out_pixels(beam_pixels[SLOT_BITS*6 +: SLOT_BITS])
  );

  // slice 7, pair 3 east
  dce_station u_station_7 (
    .clk(slice_clk[7]),
    .core_rst_n(core_rst_n),
    .slot_valid(slot_valid),
    .slot_start(slot_start),
    .slot_row(slot_row),
    .slot_pixels(slot_pixels[SLOT_BITS*7 +: SLOT_BITS]),
    .loader_write(loader_write[7]),
    .loader_read(loader_read[7]),
    .loader_word(loader_word),
    .loader_address(loader_address),
    .loader_data(loader_data),
    .repair_enable(repair_enable),
    .read_data_above(chain_data[8]),
    .read_valid_above(chain_valid[8]),
    .read_data(chain_data[7]),
    .read_valid(chain_valid[7]),
    .stat_dead(stat_dead[COUNT_BITS*7 +: COUNT_BITS]),
    .stat_repaired(stat_repaired[COUNT_BITS*7 +: COUNT_BITS]),
    .stat_error(stat_error[7]),
    .stat_row(stat_row[ROW_BITS*7 +: ROW_BITS]),
    .slice_rst_n(slice_rst_n[7]),
    .slice_in_valid(slice_in_valid[7]),
    .slice_in_start(slice_in_start[7]),
    .slice_in_row(slice_in_row[7]),
    .slice_in_pixels(slice_in_pixels[7]),
    .slice_fm_write(slice_fm_write[7]),
    .slice_fm_read(slice_fm_read[7]),
    .slice_fm_word(slice_fm_word[7]),
    .slice_fm_addr(slice_fm_addr[7]),
    .slice_fm_wdata(slice_fm_wdata[7]),
    .slice_ctl_repair_enable(slice_repair_enable[7]),
    .slice_stat_dead(slice_stat_dead[7]),
    .slice_stat_repaired(slice_stat_repaired[7]),
    .slice_stat_error(slice_stat_error[7]),
    .slice_stat_row(slice_stat_row[7]),
    .slice_fm_rdata(slice_fm_rdata[7]),
    .slice_fm_rvalid(slice_fm_rvalid[7])
  );

  dce_slice u_slice_7 (
    .clk(slice_clk[7]),
    .rst_n(slice_rst_n[7]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[SLICE_SCAN_CHAINS*7 +: SLICE_SCAN_CHAINS]),
    .scan_out(slice_scan_out[SLICE_SCAN_CHAINS*7 +: SLICE_SCAN_CHAINS]),
    .in_valid(slice_in_valid[7]),
    .in_start(slice_in_start[7]),
    .in_row(slice_in_row[7]),
    .in_pixels(slice_in_pixels[7]),
    .fm_write(slice_fm_write[7]),
    .fm_read(slice_fm_read[7]),
    .fm_word(slice_fm_word[7]),
    .fm_addr(slice_fm_addr[7]),
    .fm_wdata(slice_fm_wdata[7]),
    .fm_rdata(slice_fm_rdata[7]),
    .fm_rvalid(slice_fm_rvalid[7]),
    .ctl_repair_enable(slice_repair_enable[7]),
    .stat_dead(slice_stat_dead[7]),
    .stat_repaired(slice_stat_repaired[7]),
    .stat_error(slice_stat_error[7]),
    .stat_row(slice_stat_row[7]),
    .out_valid(beam_valid[7]),
    .out_row(beam_row[ROW_BITS*7 +: ROW_BITS]),
    .out_pixels(beam_pixels[SLOT_BITS*7 +: SLOT_BITS])
  );

  // The top's own chains are stitched by the flow.
  assign scan_out = {{TOP_SCAN_CHAINS{1'b0}}, slice_scan_out};

endmodule
