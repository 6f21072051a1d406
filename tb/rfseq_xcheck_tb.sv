`timescale 1ns/1ps

module rfseq_xcheck_tb;

  localparam real PERIOD_NS = 12.5;
  localparam int HANDSHAKE_LIMIT = 40;
  localparam int REPORT_LIMIT = 10;
  localparam int LAST_EDGE = 600;

  logic clk = 1'b0;
  logic host_clk = 1'b0;
  logic rst_n = 1'b1;
  logic host_rst_n = 1'b1;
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

  int edge_now = 0;
  bit checking = 1'b0;
  int samples = 0;
  int unknown = 0;
  int errors = 0;
  int first_check_edge = 0;
  bit [7:0] seen_unblank = '0;
  bit seen_valid = 1'b0;
  bit seen_marker = 1'b0;
  wire [14:0] control = {m_axis_tvalid, unblank, acq_marker, s_axi_awready, s_axi_wready,
                         s_axi_arready, s_axi_bvalid, s_axi_rvalid};

  // host_clk rises with every other rising edge of clk
  always begin
    #(PERIOD_NS / 2.0);
    clk = 1'b1;
    edge_now++;
    host_clk = edge_now[0];
    #(PERIOD_NS / 2.0);
    clk = 1'b0;
  end

  // every control output is sampled in the middle of each core cycle
  always @(negedge clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(control)) begin
        unknown++;
        if (unknown <= REPORT_LIMIT) begin
          $display("ERROR edge %0d: tvalid %b unblank %b marker %b awready %b wready %b arready %b bvalid %b rvalid %b",
                   edge_now, m_axis_tvalid, unblank, acq_marker, s_axi_awready, s_axi_wready, s_axi_arready,
                   s_axi_bvalid, s_axi_rvalid);
        end
      end
      seen_valid |= (m_axis_tvalid === 1'b1);
      seen_marker |= (acq_marker === 1'b1);
      for (int c = 0; c < 8; c++) begin
        seen_unblank[c] |= (unblank[c] === 1'b1);
      end
    end
  end

  task automatic host_edges(int count);
    repeat (count) @(posedge host_clk);
    #1.0;
  endtask

  task automatic core_edges(int count);
    repeat (count) @(posedge clk);
    #1.0;
  endtask

  task automatic write(logic [15:0] address, logic [31:0] data);
    int waited;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge host_clk);
      waited++;
    end while (s_axi_awready !== 1'b1 && waited < HANDSHAKE_LIMIT);
    #1.0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    waited = 0;
    do begin
      @(posedge host_clk);
      waited++;
    end while (s_axi_bvalid !== 1'b1 && waited < HANDSHAKE_LIMIT);
    if (waited == HANDSHAKE_LIMIT || s_axi_bresp !== 2'd0) begin
      errors++;
      $display("ERROR write of %h to %h: response %b after %0d host cycles", data, address, s_axi_bresp, waited);
    end
    #1.0;
    s_axi_bready = 1'b0;
  endtask

  task automatic read(logic [15:0] address, output logic [31:0] data);
    int waited;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge host_clk);
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < HANDSHAKE_LIMIT);
    #1.0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    waited = 0;
    do begin
      @(posedge host_clk);
      waited++;
    end while (s_axi_rvalid !== 1'b1 && waited < HANDSHAKE_LIMIT);
    data = s_axi_rdata;
    if (waited == HANDSHAKE_LIMIT || s_axi_rresp !== 2'd0) begin
      errors++;
      $display("ERROR read of %h: response %b after %0d host cycles", address, s_axi_rresp, waited);
    end
    #1.0;
    s_axi_rready = 1'b0;
  endtask

  task automatic restart(bit load, bit start, logic [47:0] value);
    seq_load = load;
    seq_start = start;
    seq_time = value;
    core_edges(1);
    seq_load = 1'b0;
    seq_start = 1'b0;
  endtask

  initial begin
    logic [31:0] data;

    // both resets together, with every register unknown
    #1.0;
    if (!$isunknown(control)) begin
      errors++;
      $display("ERROR the control outputs are known before any clock edge, so the registers did not start unknown");
    end
    #2.0;
    rst_n = 1'b0;
    host_rst_n = 1'b0;
    core_edges(4);
    checking = 1'b1;
    first_check_edge = edge_now;
    core_edges(8);
    rst_n = 1'b1;
    host_rst_n = 1'b1;
    host_edges(3);

    // one record on every channel: one waveform word, weight 1.0, marker and last bit set
    read(16'h0000, data);
    write(16'h8000, 32'h1_10_20_30);
    write(16'h4000 + 16'(4 * 224), 32'h0000_0000);
    write(16'h4000, 32'd4);
    write(16'h4004, (32'hFF << 21) | (32'd1 << 29) | (32'd1 << 30));
    for (int c = 0; c < 8; c++) begin
      write(16'h5000 + 16'(4 * c), 32'h0000_7FFF);
    end
    write(16'h0100, 32'd2047);
    write(16'h0004, 32'd1);
    host_edges(8);
    read(16'h0008, data);
    if (data[0] !== 1'b1 || data[1] !== 1'b0) begin
      errors++;
      $display("ERROR STATUS %h after the swap, active half 1 and no pending swap expected", data);
    end

    // play, then restart in the middle of the pulse
    restart(1'b1, 1'b1, 48'd0);
    core_edges(120);
    restart(1'b0, 1'b1, 48'd0);
    core_edges(LAST_EDGE - edge_now);

    $display("four-state: %0d samples of 15 control outputs from edge %0d to %0d, %0d with an unknown bit",
             samples, first_check_edge, edge_now, unknown);
    $display("seen high: tvalid %b, unblank %b, acq_marker %b", seen_valid, seen_unblank, seen_marker);
    if (!seen_valid || seen_unblank != 8'hFF || !seen_marker) begin
      errors++;
      $display("ERROR the run did not drive every control output high");
    end
    if (unknown != 0 || errors != 0) begin
      $display("XCHECK FAIL");
      $fatal(1);
    end
    $display("XCHECK PASS");
    $finish;
  end

endmodule
