module dce_register_port (
  input  logic        clk,

  // AXI4-Lite slave
  input  logic        s_axi_aresetn,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [7:0]  s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [7:0]  s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq,

  // toward the core
  output logic        command_toggle,
  output logic [4:0]  command_kind,
  output logic        repair_enable,
  output logic [23:0] slots,
  output logic [11:0] fm_address,
  output logic [63:0] fm_wdata,

  // from the core
  input  logic        toggle_seen,
  input  logic        core_busy,
  input  logic        core_fm_busy,
  input  logic        core_done,
  input  logic        core_error,
  input  logic        core_command_error,
  input  logic        core_reset,
  input  logic [63:0] fm_rdata,
  input  logic [31:0] dead_count,
  input  logic [31:0] repaired_count,
  input  logic [31:0] unrepaired_count,
  input  logic [31:0] error_count,
  input  logic [31:0] error_row,
  input  logic [23:0] slot_count
);

  // register word index
  localparam logic [3:0] CTRL = 4'h0;
  localparam logic [3:0] COMMAND = 4'h1;
  localparam logic [3:0] STATUS = 4'h2;
  localparam logic [3:0] SLOTS = 4'h3;
  localparam logic [3:0] FM_ADDR = 4'h4;
  localparam logic [3:0] FM_WDATA_LO = 4'h5;
  localparam logic [3:0] FM_WDATA_HI = 4'h6;
  localparam logic [3:0] FM_RDATA_LO = 4'h7;
  localparam logic [3:0] FM_RDATA_HI = 4'h8;
  localparam logic [3:0] DEAD_COUNT = 4'h9;
  localparam logic [3:0] REPAIRED_COUNT = 4'hA;
  localparam logic [3:0] UNREPAIRED_COUNT = 4'hB;
  localparam logic [3:0] ERROR_COUNT = 4'hC;
  localparam logic [3:0] ERROR_ROW = 4'hD;
  localparam logic [3:0] SLOT_COUNT = 4'hE;
  localparam logic [3:0] ID = 4'hF;

  localparam logic [31:0] ID_VALUE = 32'h0DCE0001;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [4:0] KIND_REFUSED = 5'b10000;

  // status sample bits
  localparam int BUSY = 0;
  localparam int FM_BUSY = 1;
  localparam int DONE = 2;
  localparam int ERROR = 3;
  localparam int COMMAND_ERROR = 4;
  localparam int CORE_RESET = 5;

  typedef enum logic [2:0] {
    W_IDLE,
    W_ACCEPT,
    W_DECIDE,
    W_WAIT,
    W_RESPONSE
  } write_state_t;

  typedef enum logic [1:0] {
    R_IDLE,
    R_ACCEPT,
    R_DATA,
    R_RESPONSE
  } read_state_t;

  logic reset_n_q;
  logic axi_reset_n;
  logic awvalid_q;
  logic [7:0] awaddr_q;
  logic wvalid_q;
  logic [31:0] wdata_q;
  logic [3:0] wstrb_q;
  logic arvalid_q;
  logic [7:0] araddr_q;

  logic seen_q;
  logic [5:0] status_q;

  write_state_t write_state_q;
  read_state_t read_state_q;
  logic awready_q;
  logic wready_q;
  logic bvalid_q;
  logic [1:0] bresp_q;
  logic [1:0] response_q;
  logic reset_seen_q;
  logic arready_q;
  logic rvalid_q;
  logic [31:0] rdata_q;
  logic [1:0] rresp_q;
  logic irq_q;

  logic toggle_q;
  logic [4:0] kind_q;
  logic [2:0] ctrl_q;
  logic [23:0] slots_q;
  logic [11:0] fm_address_q;
  logic [63:0] fm_wdata_q;

  logic in_flight;
  logic command_waits;
  logic [3:0] write_index;
  logic write_mapped;
  logic write_writable;
  logic write_allowed;
  logic [3:0] command;
  logic command_none;
  logic command_several;
  logic command_refused;
  logic command_send;
  logic [3:0] read_index;
  logic read_mapped;
  logic [31:0] read_value;
  logic write_holds_read;

  // the pin clears the port at the first edge that samples it low, and the
  // registered copy holds the port one edge longer after release
  assign axi_reset_n = s_axi_aresetn & reset_n_q;

  // port inputs
  always_ff @(posedge clk) begin
    reset_n_q <= s_axi_aresetn;
    awvalid_q <= s_axi_awvalid;
    awaddr_q <= s_axi_awaddr;
    wvalid_q <= s_axi_wvalid;
    wdata_q <= s_axi_wdata;
    wstrb_q <= s_axi_wstrb;
    arvalid_q <= s_axi_arvalid;
    araddr_q <= s_axi_araddr;
  end

  // core status, sampled together with the toggle echo
  always_ff @(posedge clk) begin
    seen_q <= toggle_seen;
    status_q[BUSY] <= core_busy;
    status_q[FM_BUSY] <= core_fm_busy;
    status_q[DONE] <= core_done;
    status_q[ERROR] <= core_error;
    status_q[COMMAND_ERROR] <= core_command_error;
    status_q[CORE_RESET] <= core_reset;
  end

  assign in_flight = toggle_q ^ seen_q;

  // A write waits for the echo of an earlier command. While the port sees the core in
  // reset, the toggle is held cleared and no command is on its way, so the echo of a
  // toggle that the reset cleared is not waited for.
  assign command_waits = in_flight && !status_q[CORE_RESET];

  // write decode
  assign write_index = awaddr_q[5:2];
  assign write_mapped = (awaddr_q[7:6] == 2'b00) && (awaddr_q[1:0] == 2'b00);
  assign write_writable = (write_index == CTRL) || (write_index == COMMAND) || (write_index == SLOTS)
                        || (write_index == FM_ADDR) || (write_index == FM_WDATA_LO) || (write_index == FM_WDATA_HI);
  assign write_allowed = write_mapped && write_writable && (wstrb_q == 4'hF);
  assign command = wdata_q[3:0];
  assign command_none = command == 4'b0000;
  assign command_several = (command & (command - 4'd1)) != 4'b0000;
  assign command_refused = command_several
                         || (command[0] && (status_q[BUSY] || slots_q == 24'd0))
                         || ((command[1] || command[2]) && status_q[FM_BUSY]);
  assign command_send = (write_state_q == W_DECIDE) && write_allowed && (write_index == COMMAND)
                      && !status_q[CORE_RESET] && !command_none;

  // write channel
  always_ff @(posedge clk) begin
    if (!axi_reset_n) begin
      write_state_q <= W_IDLE;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      bvalid_q <= 1'b0;
      bresp_q <= OKAY;
      response_q <= OKAY;
      reset_seen_q <= 1'b0;
    end else begin
      case (write_state_q)
        W_IDLE: begin
          if (awvalid_q && wvalid_q && !command_waits) begin
            awready_q <= 1'b1;
            wready_q <= 1'b1;
            write_state_q <= W_ACCEPT;
          end
        end
        W_ACCEPT: begin
          awready_q <= 1'b0;
          wready_q <= 1'b0;
          write_state_q <= W_DECIDE;
        end
        W_DECIDE: begin
          if (command_send) begin
            response_q <= command_refused ? SLVERR : OKAY;
            reset_seen_q <= 1'b0;
            write_state_q <= W_WAIT;
          end else begin
            bvalid_q <= 1'b1;
            bresp_q <= (write_allowed && !(write_index == COMMAND && status_q[CORE_RESET])) ? OKAY : SLVERR;
            write_state_q <= W_RESPONSE;
          end
        end
        W_WAIT: begin
          if (status_q[CORE_RESET]) begin
            reset_seen_q <= 1'b1;
          end
          if (!in_flight) begin
            bvalid_q <= 1'b1;
            bresp_q <= (reset_seen_q || status_q[CORE_RESET]) ? SLVERR : response_q;
            write_state_q <= W_RESPONSE;
          end
        end
        default: begin
          // bready is used unregistered so that bvalid drops on the handshake edge
          if (s_axi_bready) begin
            bvalid_q <= 1'b0;
            write_state_q <= W_IDLE;
          end
        end
      endcase
    end
  end

  // Not reset by the AXI reset, which must neither send nor cancel a command: a
  // COMMAND write whose handshake was complete is sent at its decide edge even when
  // that edge samples the AXI reset. A core reset clears it while the core follows
  // it, so both sides agree again.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      toggle_q <= 1'b0;
    end else if (command_send) begin
      toggle_q <= ~toggle_q;
    end
  end

  always_ff @(posedge clk) begin
    if (command_send) begin
      kind_q <= command_refused ? KIND_REFUSED : {1'b0, command};
    end
  end

  // registers
  // The AXI reset returns them to their reset values one edge after it clears the
  // rest of the port, from the registered copy of the pin. A command sent at the
  // first edge that samples the pin low reaches the core at the next edge, and so
  // takes the values of its write. No access is accepted in between.
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      ctrl_q <= 3'b001;
      slots_q <= '0;
      fm_address_q <= '0;
      fm_wdata_q <= '0;
    end else if (write_state_q == W_DECIDE && write_allowed) begin
      case (write_index)
        CTRL: ctrl_q <= wdata_q[2:0];
        SLOTS: slots_q <= wdata_q[23:0];
        FM_ADDR: fm_address_q <= wdata_q[11:0];
        FM_WDATA_LO: fm_wdata_q[31:0] <= wdata_q;
        FM_WDATA_HI: fm_wdata_q[63:32] <= wdata_q;
        default: ;
      endcase
    end
  end

  // read decode
  assign read_index = araddr_q[5:2];
  assign read_mapped = (araddr_q[7:6] == 2'b00) && (araddr_q[1:0] == 2'b00);

  always_comb begin
    case (read_index)
      CTRL: read_value = {29'b0, ctrl_q};
      STATUS: read_value = {26'b0, status_q};
      SLOTS: read_value = {8'b0, slots_q};
      FM_ADDR: read_value = {20'b0, fm_address_q};
      FM_WDATA_LO: read_value = fm_wdata_q[31:0];
      FM_WDATA_HI: read_value = fm_wdata_q[63:32];
      FM_RDATA_LO: read_value = fm_rdata[31:0];
      FM_RDATA_HI: read_value = fm_rdata[63:32];
      DEAD_COUNT: read_value = dead_count;
      REPAIRED_COUNT: read_value = repaired_count;
      UNREPAIRED_COUNT: read_value = unrepaired_count;
      ERROR_COUNT: read_value = error_count;
      ERROR_ROW: read_value = error_row;
      SLOT_COUNT: read_value = {8'b0, slot_count};
      ID: read_value = ID_VALUE;
      default: read_value = '0;
    endcase
  end

  // A read is not accepted after a write has been accepted and before its
  // response, so that it returns the values after that write.
  assign write_holds_read = (write_state_q == W_ACCEPT) || (write_state_q == W_DECIDE) || (write_state_q == W_WAIT);

  // read channel
  always_ff @(posedge clk) begin
    if (!axi_reset_n) begin
      read_state_q <= R_IDLE;
      arready_q <= 1'b0;
      rvalid_q <= 1'b0;
      rresp_q <= OKAY;
    end else begin
      case (read_state_q)
        R_IDLE: begin
          if (arvalid_q && !write_holds_read) begin
            arready_q <= 1'b1;
            read_state_q <= R_ACCEPT;
          end
        end
        R_ACCEPT: begin
          arready_q <= 1'b0;
          read_state_q <= R_DATA;
        end
        R_DATA: begin
          rvalid_q <= 1'b1;
          rresp_q <= read_mapped ? OKAY : SLVERR;
          read_state_q <= R_RESPONSE;
        end
        default: begin
          // rready is used unregistered so that rvalid drops on the handshake edge
          if (s_axi_rready) begin
            rvalid_q <= 1'b0;
            read_state_q <= R_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (read_state_q == R_DATA) begin
      rdata_q <= read_mapped ? read_value : '0;
    end
  end

  // interrupt
  always_ff @(posedge clk) begin
    if (!axi_reset_n) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= (status_q[DONE] && ctrl_q[1]) || (status_q[ERROR] && ctrl_q[2]);
    end
  end

  assign s_axi_awready = awready_q;
  assign s_axi_wready = wready_q;
  assign s_axi_bvalid = bvalid_q;
  assign s_axi_bresp = bresp_q;
  assign s_axi_arready = arready_q;
  assign s_axi_rvalid = rvalid_q;
  assign s_axi_rdata = rdata_q;
  assign s_axi_rresp = rresp_q;
  assign irq = irq_q;

  assign command_toggle = toggle_q;
  assign command_kind = kind_q;
  assign repair_enable = ctrl_q[0];
  assign slots = slots_q;
  assign fm_address = fm_address_q;
  assign fm_wdata = fm_wdata_q;

endmodule
