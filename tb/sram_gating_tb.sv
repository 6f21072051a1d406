`timescale 1ns/1ps

module sram_gating_tb;

  localparam real PERIOD_NS = 12.5;
  localparam real DRIVE_NS = 2.0;
  localparam int ROWS = 6;
  localparam int TAIL = 4;
  localparam int REPORT_LIMIT = 20;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic select0 = 1'b0;
  logic write0 = 1'b0;
  logic [3:0] mask0 = '0;
  logic [8:0] address0 = '0;
  logic [31:0] write_data0 = '0;
  wire [31:0] read_data0;
  logic select1 = 1'b0;
  logic [8:0] address1 = '0;
  wire [31:0] read_data1;

  rfseq_sram dut (.*);

  always #(PERIOD_NS / 2.0) clk = ~clk;

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("ERROR %s", message);
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  // macro pins
  logic pending [2] = '{1'b0, 1'b0};
  realtime selected_at [2];
  int selected_edges [2] = '{0, 0};
  int closed_runs [2] = '{0, 0};
  int port_edges [2] = '{0, 0};
  int cycle_edges [2] = '{0, 0};

  function automatic void macro_edge(int port, logic chip_select_n);
    cycle_edges[port]++;
    port_edges[port]++;
    if (chip_select_n !== 1'b0 && chip_select_n !== 1'b1) begin
      fail($sformatf("port %0d registered select %b at %0t", port, chip_select_n, $realtime));
    end else if (chip_select_n == 1'b0) begin
      selected_edges[port]++;
      selected_at[port] = $realtime;
      pending[port] = 1'b1;
      if (test_mode !== 1'b0)
        fail($sformatf("port %0d registered an active select under test_mode at %0t", port, $realtime));
    end else if (pending[port]) begin
      pending[port] = 1'b0;
      closed_runs[port]++;
    end
  endfunction

  always @(posedge dut.u_macro.clk0) macro_edge(0, dut.u_macro.csb0);
  always @(posedge dut.u_macro.clk1) macro_edge(1, dut.u_macro.csb1);

  // each clk cycle, judged at its falling edge once every macro edge of the cycle is in
  realtime edge_time;
  logic test_at_edge = 1'b0;
  int clock_edges = 0;
  int shift_edges = 0;

  always @(negedge clk) begin
    for (int port = 0; port < 2; port++) begin
      if (cycle_edges[port] > 1)
        fail($sformatf("port %0d clock rose %0d times in the cycle from %0t", port, cycle_edges[port], edge_time));
      if (cycle_edges[port] == 0 && pending[port]) begin
        fail($sformatf("port %0d clock stopped at %0t after the selected edge at %0t, before an inactive select was registered",
                       port, edge_time, selected_at[port]));
        pending[port] = 1'b0;
      end
      if (cycle_edges[port] == 0 && test_at_edge === 1'b1)
        fail($sformatf("port %0d clock did not run at %0t under test_mode", port, edge_time));
      cycle_edges[port] = 0;
    end
    if (test_at_edge === 1'b1)
      shift_edges++;
  end

  // reference memory and reads in flight
  typedef struct {
    bit valid;
    logic [8:0] address;
    logic [31:0] data;
    logic [3:0] known;
  } read_t;

  logic [31:0] reference [512];
  logic [3:0] known [512];
  logic [8:0] rows [ROWS];
  read_t issued [2];
  read_t captured [2];
  bit reset_since_edge = 1'b0;
  int reads_checked [2] = '{0, 0};
  int collisions = 0;
  int writes = 0;

  initial begin
    for (int row = 0; row < 512; row++)
      known[row] = '0;
    for (int port = 0; port < 2; port++) begin
      issued[port].valid = 1'b0;
      captured[port].valid = 1'b0;
    end
  end

  always @(negedge rst_n) reset_since_edge = 1'b1;

  always @(posedge clk) begin
    bit functional;

    edge_time = $realtime;
    test_at_edge = test_mode;
    clock_edges++;

    // a read is captured at the edge after it, unless a reset came between
    for (int port = 0; port < 2; port++) begin
      captured[port] = issued[port];
      if (reset_since_edge)
        captured[port].valid = 1'b0;
    end
    reset_since_edge = 1'b0;

    functional = test_mode === 1'b0;
    issued[0].valid = functional && rst_n === 1'b1 && select0 === 1'b1 && write0 === 1'b0;
    issued[0].address = address0;
    issued[0].data = reference[address0];
    issued[0].known = known[address0];
    issued[1].valid = functional && rst_n === 1'b1 && select1 === 1'b1;
    issued[1].address = address1;
    issued[1].data = reference[address1];
    issued[1].known = known[address1];

    // the model leaves a read of the row being written on the other port undefined
    if (functional && select0 === 1'b1 && write0 === 1'b1) begin
      if (issued[1].valid && address1 == address0) begin
        issued[1].valid = 1'b0;
        collisions++;
      end
      for (int b = 0; b < 4; b++) begin
        if (mask0[b]) begin
          reference[address0][8 * b +: 8] = write_data0[8 * b +: 8];
          known[address0][b] = 1'b1;
        end
      end
      writes++;
    end
  end

  always @(negedge clk) begin
    for (int port = 0; port < 2; port++) begin
      logic [31:0] data;

      data = (port == 0) ? read_data0 : read_data1;
      if (captured[port].valid) begin
        reads_checked[port]++;
        for (int b = 0; b < 4; b++) begin
          if (captured[port].known[b] && data[8 * b +: 8] !== captured[port].data[8 * b +: 8]) begin
            fail($sformatf("port %0d read of row %0d at %0t gave %h, %h expected", port, captured[port].address,
                           edge_time - PERIOD_NS, data, captured[port].data));
            break;
          end
        end
        captured[port].valid = 1'b0;
      end
    end
  end

  // stimulus
  bit select_in_reset = 1'b0;
  int run = 0;
  int resets = 0;
  int resets_after_select = 0;
  int resets_in_run = 0;
  int raw_reset_changes = 0;
  int test_mode_changes = 0;

  task automatic next_edge();
    run = (test_mode === 1'b0 && (select0 || select1)) ? run + 1 : 0;
    @(posedge clk);
    #(DRIVE_NS);
  endtask

  task automatic drive_port0(int percent);
    select0 = chance(percent);
    write0 = chance(50);
    mask0 = 4'($urandom);
    address0 = rows[$urandom_range(ROWS - 1)];
    write_data0 = $urandom;
  endtask

  task automatic drive_port1(int percent);
    select1 = chance(percent);
    address1 = rows[$urandom_range(ROWS - 1)];
  endtask

  task automatic set_test_mode(logic value);
    if (value !== test_mode)
      test_mode_changes++;
    test_mode = value;
  endtask

  task automatic traffic(int cycles, int percent0, int percent1);
    repeat (cycles) begin
      drive_port0(percent0);
      drive_port1(percent1);
      next_edge();
    end
  endtask

  task automatic idle(int cycles);
    select0 = 1'b0;
    select1 = 1'b0;
    repeat (cycles)
      next_edge();
  endtask

  task automatic selected_cycle();
    case ($urandom_range(2))
      0: begin drive_port0(100); drive_port1(0); end
      1: begin drive_port0(0); drive_port1(100); end
      default: begin drive_port0(100); drive_port1(100); end
    endcase
    next_edge();
  endtask

  // the memory port's select registers are cleared by the same reset, so the selects drop with rst_n
  task automatic hold_reset(int cycles);
    repeat (cycles) begin
      if (select_in_reset) begin
        drive_port0(50);
        drive_port1(50);
      end else begin
        select0 = 1'b0;
        select1 = 1'b0;
      end
      next_edge();
    end
  endtask

  task automatic release_reset();
    rst_n = 1'b1;
    selected_cycle();
  endtask

  task automatic reset_pulse(int cycles);
    resets++;
    if (run > 0)
      resets_after_select++;
    if (run > 1)
      resets_in_run++;
    rst_n = 1'b0;
    hold_reset(cycles);
    release_reset();
  endtask

  // rst_n comes from its raw pin under test_mode, so it may change anywhere in the cycle
  task automatic shift(int cycles);
    set_test_mode(1'b1);
    repeat (cycles) begin
      drive_port0(60);
      drive_port1(60);
      if (chance(15)) begin
        #($urandom_range(900, 50) / 100.0);
        rst_n = ~rst_n;
        raw_reset_changes++;
      end
      next_edge();
    end
    set_test_mode(1'b0);
    if (!rst_n) begin
      hold_reset($urandom_range(4, 1));
      release_reset();
    end
  endtask

  task automatic switching(int cycles);
    repeat (cycles) begin
      set_test_mode(chance(50));
      drive_port0(70);
      drive_port1(70);
      next_edge();
    end
    set_test_mode(1'b0);
  endtask

  int seed = 1;
  int cycles = 4000;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    select_in_reset = $test$plusargs("select_in_reset");
    void'($urandom(seed));
    $display("seed %0d, %0d cycles%s", seed, cycles, select_in_reset ? ", selects random in reset" : "");

    // rows in both halves
    for (int k = 0; k < ROWS; k++) begin
      bit fresh;
      do begin
        rows[k] = 9'($urandom);
        fresh = 1'b1;
        for (int j = 0; j < k; j++)
          if (rows[j] == rows[k])
            fresh = 1'b0;
      end while (!fresh);
    end

    // reset from the start, then a full write of each row
    #(DRIVE_NS);
    hold_reset(4);
    rst_n = 1'b1;
    for (int k = 0; k < ROWS; k++) begin
      select0 = 1'b1;
      write0 = 1'b1;
      mask0 = 4'hf;
      address0 = rows[k];
      write_data0 = $urandom;
      next_edge();
    end

    while (clock_edges < cycles) begin
      case ($urandom_range(9))
        0, 1, 2: traffic($urandom_range(60, 5), $urandom_range(100), $urandom_range(100));
        3: begin
          traffic($urandom_range(10, 1), 30, 30);
          selected_cycle();
          reset_pulse($urandom_range(8, 1));
        end
        4: begin
          traffic($urandom_range(10, 2), 100, 100);
          reset_pulse($urandom_range(8, 1));
        end
        5: begin
          traffic($urandom_range(30, 1), $urandom_range(100), $urandom_range(100));
          reset_pulse($urandom_range(8, 1));
        end
        6: shift($urandom_range(40, 5));
        7: switching($urandom_range(30, 4));
        8: begin
          selected_cycle();
          idle($urandom_range(12, 1));
        end
        default: traffic($urandom_range(60, 20), 10, 10);
      endcase
    end

    // stop on a selected cycle of both ports and wait for the inactive edges
    drive_port0(100);
    drive_port1(100);
    next_edge();
    idle(TAIL);
    @(negedge clk);
    #(DRIVE_NS);
    for (int port = 0; port < 2; port++)
      if (pending[port])
        fail($sformatf("port %0d selected edge at %0t has no inactive select after it when the run ends", port,
                       selected_at[port]));

    // every case must have been reached
    for (int port = 0; port < 2; port++) begin
      if (selected_edges[port] == 0)
        fail($sformatf("port %0d had no selected edge", port));
      if (reads_checked[port] == 0)
        fail($sformatf("port %0d had no read checked", port));
    end
    if (resets_after_select == 0 || resets_in_run == 0)
      fail("no reset right after a selected cycle or in a run of selects");
    if (shift_edges == 0 || raw_reset_changes == 0 || test_mode_changes == 0)
      fail("no shift edges, raw reset changes or test_mode changes");

    // report
    for (int port = 0; port < 2; port++)
      $display("port %0d: %0d selected edges checked at the macro pin in %0d runs, clock on %0d of %0d edges, %0d reads checked",
               port, selected_edges[port], closed_runs[port], port_edges[port], clock_edges, reads_checked[port]);
    $display("resets: %0d, %0d right after a selected cycle, %0d in a run of selects, %0d raw rst_n changes in shift",
             resets, resets_after_select, resets_in_run, raw_reset_changes);
    $display("shift: %0d edges with test_mode high, %0d test_mode changes", shift_edges, test_mode_changes);
    $display("writes: %0d on port 0, %0d port 1 reads of the row being written not checked", writes, collisions);
    if (errors != 0) begin
      $display("SRAM GATING FAIL (%0d errors)", errors);
      $fatal(1);
    end
    $display("SRAM GATING PASS");
    $finish;
  end

endmodule
