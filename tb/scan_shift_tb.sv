`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 50.0;
  localparam int WINDOW = 128;
  localparam int MAX_LENGTH = 4096;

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
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  rfseq dut (.*);

  int length [CHAINS];
  int matched [CHAINS];
  int mismatched [CHAINS];
  logic [15:0] state [CHAINS];
  logic [CHAINS-1:0] sent [MAX_LENGTH + WINDOW];
  int longest = 0;
  int failed = 0;

  // both clocks shift at the same edge
  always begin
    #(PERIOD_NS / 2.0);
    clk = ~clk;
    host_clk = clk;
  end

  // each chain gets its own LFSR sequence, so that swapped or joined chains fail too
  function automatic logic [15:0] step(logic [15:0] value);
    return {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
  endfunction

  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", k), length[k]) || length[k] < 1 || length[k] > MAX_LENGTH) begin
        $display("SCAN FAIL no length for chain %0d (+chain%0d=N)", k, k);
        $fatal(1);
      end
      longest = (length[k] > longest) ? length[k] : longest;
      state[k] = 16'hACE1 ^ (16'(k) * 16'h1F35);
      matched[k] = 0;
      mismatched[k] = 0;
    end

    // bit e is taken at rising edge e and must be at scan_out before edge e + length
    for (int e = 1; e <= longest + WINDOW; e++) begin
      if (e > 1) begin
        @(negedge clk);
        for (int k = 0; k < CHAINS; k++) begin
          int origin;
          origin = e - length[k];
          if (origin >= 1 && matched[k] + mismatched[k] < WINDOW) begin
            if (scan_out[k] === sent[origin][k]) begin
              matched[k]++;
            end else begin
              mismatched[k]++;
              if (mismatched[k] == 1) begin
                $display("ERROR chain %0d: bit %0d came out as %b, %b expected, before edge %0d",
                         k, origin, scan_out[k], sent[origin][k], e);
              end
            end
          end
        end
      end
      for (int k = 0; k < CHAINS; k++) begin
        state[k] = step(state[k]);
        sent[e][k] = state[k][0];
      end
      scan_in = sent[e];
    end

    // report
    for (int k = 0; k < CHAINS; k++) begin
      $display("scan chain %0d: %0d flops, %0d of %0d bits out in order", k, length[k], matched[k], WINDOW);
    end
    for (int k = 0; k < CHAINS; k++) begin
      if (matched[k] != WINDOW) begin
        $display("SCAN FAIL chain %0d", k);
        failed++;
      end
    end
    if (failed != 0) begin
      $fatal(1);
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
