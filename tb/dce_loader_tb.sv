module dce_loader_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dce_pkg::*;

  localparam int ACCESS_CYCLES = 15;
  localparam int START_BOUND = 4;
  localparam int CHAIN_BASE = 6;
  localparam int REPORT_LIMIT = 50;

  // ports
  logic clk = 0;
  logic rst_n = 0;
  logic write_request = 0;
  logic read_request = 0;
  logic [11:0] fm_address = '0;
  logic [63:0] fm_wdata = '0;
  logic stripe_active = 0;
  logic [63:0] chain_data = '0;
  logic chain_valid = 0;
  wire fm_busy;
  wire [SLICES-1:0] slice_active;
  wire [SLICES-1:0] write_strobe;
  wire [SLICES-1:0] read_strobe;
  wire word;
  wire [7:0] address;
  wire [63:0] data;
  wire [63:0] read_data;

  dce_loader dut (.*);

  // run control
  string test_name = "single";
  int seed = 1;
  int commands_wanted = 60;
  int watchdog_cycles = 40000;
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

  // commands as the loader takes them
  typedef struct {
    bit read;
    bit [2:0] slice;
    bit is_field;
    bit [7:0] row;
    bit [63:0] wdata;
  } command_t;

  command_t waiting [$];
  command_t current;
  bit current_valid = 0;
  int taken_count = 0;
  int done_count = 0;
  int abandoned_count = 0;

  // access observed on slice_active
  bit run_open = 0;
  int run_length = 0;
  int run_strobes = 0;
  bit [SLICES-1:0] run_select = '0;
  bit run_steady = 1;
  bit run_overlapped = 0;
  int last_strobe = -1000;
  int eligible_cycles = 0;

  // read chain
  bit [63:0] chain_word [int];
  bit [63:0] expected_read = '0;

  // inputs as the coming edge samples them
  bit sampled_rst_n = 0;
  bit sampled_write = 0;
  bit sampled_read = 0;
  bit [11:0] sampled_address = '0;
  bit [63:0] sampled_wdata = '0;
  bit sampled_chain_valid = 0;
  bit [63:0] sampled_chain_data = '0;

  function automatic bit [SLICES-1:0] selection(command_t command);
    if (command.read)
      return SLICES'((1 << (command.slice + 1)) - 1);
    return SLICES'(1) << command.slice;
  endfunction

  function automatic bit one_hot(bit [SLICES-1:0] value);
    return value != 0 && (value & (value - 1)) == 0;
  endfunction

  // edge: what the loader takes
  always @(posedge clk) begin
    cycle++;
    sampled_rst_n = rst_n;
    sampled_write = write_request;
    sampled_read = read_request;
    sampled_address = fm_address;
    sampled_wdata = fm_wdata;
    sampled_chain_valid = chain_valid;
    sampled_chain_data = chain_data;
    if (!sampled_rst_n) begin
      abandoned_count += waiting.size() + (current_valid && run_open ? 1 : 0);
      waiting.delete();
      current_valid = 0;
      run_open = 0;
      last_strobe = -1000;
      eligible_cycles = 0;
      expected_read = '0;
    end else begin
      if (sampled_chain_valid)
        expected_read = sampled_chain_data;
      if (sampled_write || sampled_read) begin
        command_t command;
        command.read = sampled_read;
        command.slice = sampled_address[11:9];
        command.is_field = sampled_address[8];
        command.row = sampled_address[7:0];
        command.wdata = sampled_wdata;
        waiting.push_back(command);
        taken_count++;
        if (run_open)
          run_overlapped = 1;
      end
    end
  end

  // after the edge: what the loader shows
  always @(negedge clk) begin
    bit [SLICES-1:0] strobes;
    strobes = write_strobe | read_strobe;
    if (!sampled_rst_n) begin
      if (fm_busy || slice_active != 0 || strobes != 0 || read_data != 0)
        fail($sformatf("reset leaves busy %0b, slice_active %b, strobes %b, read_data %h",
                       fm_busy, slice_active, strobes, read_data));
    end else begin

      // strobe
      if (strobes != 0) begin
        if ((write_strobe != 0 && read_strobe != 0) || !one_hot(strobes))
          fail($sformatf("strobes write %b read %b", write_strobe, read_strobe));
        if (cycle - last_strobe < ACCESS_CYCLES)
          fail($sformatf("access strobed %0d cycles after the last one, while it still runs", cycle - last_strobe));
        if (stripe_active)
          fail("access strobed while a stripe runs");
        if (waiting.size() == 0) begin
          fail("strobe without a waiting command");
        end else begin
          current = waiting.pop_front();
          current_valid = 1;
          if ((read_strobe != 0) != current.read || strobes != SLICES'(1) << current.slice)
            fail($sformatf("strobes write %b read %b for a %0s of slice %0d", write_strobe, read_strobe,
                           current.read ? "read" : "write", current.slice));
          if (word != current.is_field || address != current.row || (!current.read && data != current.wdata))
            fail($sformatf("strobe carries word %0b row %0d data %h, the command word %0b row %0d data %h",
                           word, address, data, current.is_field, current.row, current.wdata));
          if (!run_open || (slice_active & strobes) == 0)
            fail($sformatf("strobe to slice %0d outside its access, slice_active %b", current.slice, slice_active));
          if (current.read)
            chain_word[cycle + CHAIN_BASE + current.slice] = {$urandom, $urandom};
        end
        last_strobe = cycle;
        run_strobes++;
      end

      // access window
      if (slice_active != 0) begin
        if (stripe_active)
          fail($sformatf("slice_active %b while a stripe runs", slice_active));
        if (!run_open) begin
          run_open = 1;
          run_length = 0;
          run_strobes = strobes != 0 ? 1 : 0;
          run_select = slice_active;
          run_steady = 1;
          run_overlapped = 0;
        end
        run_length++;
        if (slice_active != run_select)
          run_steady = 0;
      end else if (run_open) begin
        run_open = 0;
        if (run_length != ACCESS_CYCLES)
          fail($sformatf("access took %0d cycles", run_length));
        if (run_strobes != 1)
          fail($sformatf("access held %0d strobes", run_strobes));
        if (!run_overlapped && current_valid && (!run_steady || run_select != selection(current)))
          fail($sformatf("slice_active %b (steady %0b) for a %0s of slice %0d", run_select, run_steady,
                         current.read ? "read" : "write", current.slice));
        if (current_valid)
          done_count++;
        current_valid = 0;
      end

      // busy from a taken command to the end of its access
      if (fm_busy != (waiting.size() != 0 || run_open))
        fail($sformatf("fm_busy %0b with %0d commands waiting and access %0s", fm_busy, waiting.size(),
                       run_open ? "open" : "closed"));

      // a waiting command starts soon once nothing holds it
      if (waiting.size() != 0 && !run_open && !stripe_active) begin
        eligible_cycles++;
        if (eligible_cycles > START_BOUND)
          fail($sformatf("command waits %0d cycles with no stripe and no access", eligible_cycles));
      end else begin
        eligible_cycles = 0;
      end

      if (read_data != expected_read)
        fail($sformatf("read_data %h, chain gave %h", read_data, expected_read));
    end

    // chain return for the next edge
    if (chain_word.exists(cycle + 1)) begin
      chain_valid <= 1;
      chain_data <= chain_word[cycle + 1];
      chain_word.delete(cycle + 1);
    end else begin
      chain_valid <= 0;
      chain_data <= {$urandom, $urandom};
    end
  end

  // stimulus
  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic command(bit read);
    @(negedge clk);
    write_request <= !read;
    read_request <= read;
    fm_address <= 12'($urandom);
    fm_wdata <= {$urandom, $urandom};
    @(negedge clk);
    write_request <= 0;
    read_request <= 0;
    fm_address <= 12'($urandom);
    fm_wdata <= {$urandom, $urandom};
  endtask

  task automatic wait_idle();
    int limit = 0;
    while (fm_busy && limit < 200) begin
      @(negedge clk);
      limit++;
    end
    if (fm_busy)
      fail("fm_busy does not fall");
  endtask

  task automatic reset(int cycles);
    @(negedge clk);
    rst_n <= 0;
    idle(cycles);
    rst_n <= 1;
  endtask

  task automatic stripe(int cycles, bit with_command);
    wait_idle();
    stripe_active <= 1;
    idle($urandom_range(3));
    if (with_command)
      command($urandom_range(1));
    idle(cycles);
    stripe_active <= 0;
  endtask

  task automatic second_while_running();
    int limit = 0;
    wait_idle();
    idle($urandom_range(2));
    command($urandom_range(1));
    while (last_strobe < cycle - 2 && limit < 40) begin
      @(negedge clk);
      limit++;
    end
    idle($urandom_range(ACCESS_CYCLES - 6));
    command($urandom_range(1));
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("commands=%d", commands_wanted));
    void'($urandom(seed));
    reset(4);
    idle(3);

    while (taken_count < commands_wanted && cycle < watchdog_cycles) begin
      int roll;
      roll = $urandom_range(99);
      case (test_name)
        "single": begin
          if (roll < 25)
            stripe($urandom_range(40, 3), $urandom_range(1));
          else begin
            wait_idle();
            idle($urandom_range(4));
            command($urandom_range(1));
          end
        end
        "overlap": begin
          if (roll < 60)
            second_while_running();
          else if (roll < 80)
            stripe($urandom_range(30, 3), 1);
          else begin
            wait_idle();
            command($urandom_range(1));
          end
        end
        "resets": begin
          if (roll < 40) begin
            wait_idle();
            command($urandom_range(1));
            idle($urandom_range(ACCESS_CYCLES + 2));
            reset($urandom_range(4, 1));
          end else if (roll < 60) begin
            stripe($urandom_range(20, 3), 1);
            reset($urandom_range(3, 1));
          end else begin
            wait_idle();
            command($urandom_range(1));
          end
        end
        default: begin
          fail($sformatf("unknown test %0s", test_name));
          break;
        end
      endcase
    end
    wait_idle();
    idle(CHAIN_BASE + SLICES + 2);

    if (cycle >= watchdog_cycles)
      fail("watchdog");
    if (waiting.size() != 0 || run_open)
      fail("commands left over");
    if (done_count + abandoned_count != taken_count)
      fail($sformatf("%0d commands taken, %0d carried out, %0d abandoned by reset",
                     taken_count, done_count, abandoned_count));
    $display("loader: %0d commands, %0d carried out, %0d abandoned, %0d cycles",
             taken_count, done_count, abandoned_count, cycle);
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
