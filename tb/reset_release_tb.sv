`timescale 1ns/1ps

module reset_release_tb #(
  parameter bit OUTPUT_LATE = 1'b0
);

  localparam real PERIOD_NS = 12.5;
  localparam real DRIVE_NS = 1.0;
  localparam real RELEASE_NS = 2.0;
  localparam int RESET_EDGES = 10;
  localparam int FIRST_OBEYED = 13;
  localparam int LATENCY = 24;
  localparam int WATCH_EDGES = 300;
  localparam int HANDSHAKE_LIMIT = 40;
  localparam logic [15:0] STATUS = 16'h0008;
  localparam logic [15:0] TIME_LOW = 16'h0010;
  localparam logic [47:0] LOAD_VALUE = 48'h0a51_3c70_9e24;

  logic clk = 1'b0;
  logic host_clk = 1'b0;
  logic rst_n = 1'b0;
  logic host_rst_n = 1'b0;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [15:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  logic [15:0] s_axi_araddr = '0;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  logic seq_load = 1'b0;
  logic [47:0] seq_time = '0;
  logic seq_start = 1'b0;
  wire m_axis_tvalid;
  wire [31:0] m_axis_tdata;
  wire [2:0] m_axis_tid;
  wire [7:0] unblank;
  wire acq_marker;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  rfseq dut (.*);

  // clocks
  // outputs are sampled 0.1 ns before each core edge and inputs change after it, and host_clk rises at
  // odd core edges
  int edge_count = 0;
  event sampled;

  initial begin
    forever begin
      #(PERIOD_NS / 2.0 - 0.1);
      ->sampled;
      #0.1;
      edge_count++;
      host_clk = edge_count[0];
      clk = 1'b1;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
    end
  end

  // trial state, edges counted from the start of the trial's reset
  string late = "";
  int base = 0;
  int pulse_edge = 0;
  int rise_edge = 0;
  bit watching = 1'b0;
  bit unknown_valid = 1'b0;
  int errors = 0;

  function automatic int relative_edge();
    return edge_count + 1 - base;
  endfunction

  function automatic string run_name();
    return late == "" ? "no first stage late" : {late, ".first one edge late"};
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR pulse at edge %0d, %s: %s", pulse_edge, run_name(), message);
  endfunction

  task automatic at_edge(int edge_number, real offset);
    wait (edge_count >= base + edge_number);
    #(offset);
  endtask

  // stream
  always @(sampled) begin
    if (watching && relative_edge() > pulse_edge && rise_edge == 0) begin
      if (m_axis_tvalid === 1'b1)
        rise_edge = relative_edge();
      else if (m_axis_tvalid !== 1'b0)
        unknown_valid = 1'b1;
    end
  end

  // late first stage
  // the flop keeps the forced 0 after the release until its next clock edge, as a first stage that
  // resolves late would
  event hold_begin;
  event hold_end;

  always @(hold_begin)
    if (late == "u_core_reset_sync")
      force dut.u_core_reset_sync.first = 1'b0;

  always @(hold_end) begin
    if (late == "u_core_reset_sync") begin
      release dut.u_core_reset_sync.first;
      #0.1;
      if (dut.u_core_reset_sync.first !== 1'b0)
        fail("u_core_reset_sync.first did not stay low after the release of the force");
    end
  end

  // the released design only, which has a second synchronizer for the output stage
  if (OUTPUT_LATE) begin : output_late
    always @(hold_begin)
      force dut.u_output_reset_sync.first = 1'b0;

    always @(hold_end) begin
      release dut.u_output_reset_sync.first;
      #0.1;
      if (dut.u_output_reset_sync.first !== 1'b0)
        fail("u_output_reset_sync.first did not stay low after the release of the force");
    end
  end

  // host reads
  task automatic read_register(input logic [15:0] address, output logic [31:0] data, output int handshake);
    bit accepted = 1'b0;
    bit answered = 1'b0;

    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    data = 'x;
    handshake = 0;
    for (int n = 0; n < 2 * HANDSHAKE_LIMIT && !answered; n++) begin
      int upcoming;

      @(sampled);
      upcoming = edge_count + 1;
      if (upcoming % 2 == 1) begin
        if (!accepted && s_axi_arready === 1'b1) begin
          accepted = 1'b1;
          handshake = relative_edge();
        end else if (accepted && s_axi_rvalid === 1'b1) begin
          answered = 1'b1;
          data = s_axi_rdata;
        end
      end
      wait (edge_count >= upcoming);
      #(DRIVE_NS);
      if (accepted)
        s_axi_arvalid = 1'b0;
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    if (!answered)
      fail($sformatf("no response to the read of 0x%04h within %0d host cycles", address, HANDSHAKE_LIMIT));
  endtask

  // one reset, a late first stage and a sequencer pulse at edge pulse_at
  task automatic trial(int pulse_at, bit must_obey);
    logic [31:0] status;
    logic [31:0] time_low;
    logic [31:0] status_end;
    logic [31:0] expected;
    int handshake;
    int unused;
    bit running;
    string stream;

    // both resets low for ten edges, on an even edge so that host edges stay odd
    if (edge_count != 0) begin
      base = edge_count + 2 - edge_count[0];
      at_edge(0, DRIVE_NS);
      rst_n = 1'b0;
      host_rst_n = 1'b0;
    end
    pulse_edge = pulse_at;
    rise_edge = 0;
    unknown_valid = 1'b0;

    at_edge(RESET_EDGES, DRIVE_NS);
    ->hold_begin;
    at_edge(RESET_EDGES, RELEASE_NS);
    rst_n = 1'b1;
    host_rst_n = 1'b1;
    at_edge(RESET_EDGES + 1, DRIVE_NS);
    ->hold_end;

    // load and start together
    at_edge(pulse_at - 1, DRIVE_NS);
    seq_load = 1'b1;
    seq_start = 1'b1;
    seq_time = LOAD_VALUE;
    watching = 1'b1;
    at_edge(pulse_at, DRIVE_NS);
    seq_load = 1'b0;
    seq_start = 1'b0;
    seq_time = '0;

    // the core's view once the stream should have resumed
    at_edge(pulse_at + LATENCY + 4, DRIVE_NS);
    read_register(STATUS, status, unused);
    read_register(TIME_LOW, time_low, handshake);
    at_edge(pulse_at + WATCH_EDGES, DRIVE_NS);
    watching = 1'b0;
    read_register(STATUS, status_end, unused);

    // the core and the output stage must agree on the pulse
    running = status[4] === 1'b1;
    expected = running ? LOAD_VALUE[31:0] + (handshake - pulse_at) / 8 : 32'd0;
    stream = rise_edge != 0 ? $sformatf("rose at edge %0d", rise_edge) : $sformatf("low up to edge %0d", pulse_at + WATCH_EDGES);
    $display("pulse at edge %0d: timebase %s, TIME_LOW 0x%08h, m_axis_tvalid %s", pulse_at,
             running ? "running" : "stopped", time_low, stream);
    if ($isunknown({status[4], status_end[4]}))
      fail($sformatf("STATUS.TIME_RUN is unknown (0x%08h, 0x%08h)", status, status_end));
    if (status_end[4] !== status[4])
      fail($sformatf("STATUS.TIME_RUN changed from %b to %b with no restart", status[4], status_end[4]));
    if (time_low !== expected)
      fail($sformatf("TIME_LOW 0x%08h with the timebase %s, 0x%08h expected", time_low,
                     running ? "running" : "stopped", expected));
    if (unknown_valid)
      fail("m_axis_tvalid was unknown");
    if (running && rise_edge == 0)
      fail($sformatf("the timebase runs but m_axis_tvalid stayed low up to edge %0d", pulse_at + WATCH_EDGES));
    else if (running && rise_edge != pulse_at + LATENCY)
      fail($sformatf("m_axis_tvalid rose at edge %0d, edge %0d expected", rise_edge, pulse_at + LATENCY));
    else if (!running && rise_edge != 0)
      fail($sformatf("m_axis_tvalid rose at edge %0d while the timebase is stopped", rise_edge));
    if (must_obey && !running)
      fail("the pulse was ignored");
  endtask

  // edge 13 is the first edge obeyed after the release. a first stage late by one edge may let the block
  // ignore a pulse there, as long as the core and the stream agree, but not one at edge 14.
  initial begin
    string which;

    if (OUTPUT_LATE) begin
      late = "u_output_reset_sync";
    end else if ($value$plusargs("late=%s", which)) begin
      if (which != "core")
        $fatal(1, "RESET RELEASE FAIL unknown +late=%s, only +late=core is known", which);
      late = "u_core_reset_sync";
    end

    trial(FIRST_OBEYED, late == "");
    trial(FIRST_OBEYED + 1, 1'b1);

    if (errors != 0) begin
      $display("RESET RELEASE FAIL (%s, %0d errors)", run_name(), errors);
      $fatal(1);
    end
    $display("RESET RELEASE PASS (%s, pulses at edges %0d and %0d)", run_name(), FIRST_OBEYED, FIRST_OBEYED + 1);
    $finish;
  end

endmodule

// the released design's output synchronizer held late instead
module reset_release_output_tb;

  reset_release_tb #(.OUTPUT_LATE(1'b1)) bench ();

endmodule
