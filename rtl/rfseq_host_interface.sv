module rfseq_host_interface #(
  parameter int TAPS = 6
) (
  input  logic host_clk,
  input  logic host_rst_n,
  input  logic clk,
  // the host samples the core reset to refuse transfers while the core is in reset
  /* verilator lint_off SYNCASYNCNET */
  input  logic rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic rst_n_ahead,
  input  logic test_mode,
  input  logic s_axi_awvalid,
  output logic s_axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic s_axi_wvalid,
  output logic s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0] s_axi_wstrb,
  output logic s_axi_bvalid,
  input  logic s_axi_bready,
  output logic [1:0] s_axi_bresp,
  input  logic s_axi_arvalid,
  output logic s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic s_axi_rvalid,
  input  logic s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0] s_axi_rresp,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [22:0] core_status,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [47:0] timebase,
  input  logic late_skip,
  output logic swap_request,
  output logic [4*TAPS*12-1:0] coefficients,
  output logic memory_request_valid,
  output logic memory_request_write,
  output logic [3:0] memory_request_macro,
  output logic [7:0] memory_request_row,
  output logic [3:0] memory_request_strobe,
  output logic [31:0] memory_request_data,
  input  logic memory_response_valid,
  input  logic memory_response_error,
  input  logic [31:0] memory_response_data,
  output logic [7:0] mute,
  output logic clear_half
);

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;
  localparam logic [31:0] IDENTITY = 32'h5246_0100 + 32'(TAPS);

  logic write_ready;
  logic write_open;
  logic read_open;
  logic read_ready;
  logic write_handshake;
  logic read_handshake;
  logic idle;
  logic access_valid;
  logic access_write;
  logic [15:2] access_address;
  logic [31:0] access_data;
  logic [3:0] access_strobe;
  logic capture_clk;
  logic memory_wait;
  logic [1:0] response;
  logic finish_write;
  logic finish_read;
  logic [1:0] finish_response;
  logic [31:0] finish_data;
  logic read_data_clk;

  logic is_register;
  logic is_coefficient;
  logic is_memory;
  logic is_mute;
  logic [3:0] register_index;
  logic [1:0] coefficient_phase;
  logic [2:0] coefficient_tap;
  logic register_write;
  logic [31:0] register_data;

  logic swap_flag;
  logic swap_seen;
  logic late_stretch;
  logic late;
  logic time_read;
  logic time_high_clk;
  logic [15:0] time_high;

  // address and data handshakes
  // the readies leave from flops on the falling edge of host_clk, the core edge between two host edges,
  // one core edge after the ready flops. They fall there when the core domain enters reset at that edge,
  // so that no handshake is sampled while it is in reset, and the change has half a host cycle to the port
  // and none of the skew between the two clock ports.
  always_ff @(negedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      write_open <= 1'b0;
      read_open <= 1'b0;
    end else begin
      write_open <= write_ready & rst_n_ahead;
      read_open <= read_ready & rst_n_ahead;
    end
  end

  assign s_axi_awready = write_open;
  assign s_axi_wready = write_open;
  assign s_axi_arready = read_open;
  assign write_handshake = s_axi_awready & s_axi_awvalid & s_axi_wvalid;
  assign read_handshake = s_axi_arready & s_axi_arvalid;
  assign idle = ~(write_ready | read_ready | access_valid | memory_wait | s_axi_bvalid | s_axi_rvalid);

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      access_valid <= 1'b0;
      access_write <= 1'b0;
    end else begin
      write_ready <= idle & rst_n & s_axi_awvalid & s_axi_wvalid;
      read_ready <= idle & rst_n & s_axi_arvalid & ~(s_axi_awvalid & s_axi_wvalid);
      access_valid <= write_handshake | read_handshake;
      if (write_handshake | read_handshake) begin
        access_write <= write_handshake;
      end
    end
  end

  rfseq_clock_gate u_capture_gate (
    .clk(host_clk),
    .enable(write_handshake | read_handshake),
    .test_enable(test_mode),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_address <= write_handshake ? s_axi_awaddr[15:2] : s_axi_araddr[15:2];
    access_data <= s_axi_wdata;
    access_strobe <= s_axi_wstrb;
  end

  // address decode
  assign is_register = access_address[15:2] < 14'd6;
  assign is_mute = access_address[15:2] == 14'd7;
  assign register_index = access_address[5:2];
  assign is_coefficient = (access_address[15:7] == 9'd2) & (32'(access_address[4:2]) < TAPS);
  assign coefficient_phase = access_address[6:5];
  assign coefficient_tap = access_address[4:2];
  assign is_memory = (access_address[15:10] == 6'b010000) | (access_address[15:10] == 6'b010100) | (access_address[15:13] == 3'b100);
  assign register_write = access_valid & access_write & ~is_memory;
  assign time_read = ~access_write & is_register & (register_index == 4'd4);

  always_comb begin
    if (access_address[15]) begin
      memory_request_macro = {1'b0, access_address[4:2]};
      memory_request_row = access_address[12:5];
    end else begin
      memory_request_macro = access_address[12] ? 4'd9 : 4'd8;
      memory_request_row = access_address[9:2];
    end
  end

  assign memory_request_write = access_write;
  assign memory_request_strobe = access_strobe;
  assign memory_request_data = access_data;

  // register read data
  always_comb begin
    register_data = 32'd0;
    if (is_register) begin
      case (register_index)
        4'd0: register_data = IDENTITY;
        4'd2: register_data = {9'd0, core_status[22:6], late, core_status[4:0]};
        4'd3: register_data = {31'd0, late};
        4'd4: register_data = timebase[31:0];
        4'd5: register_data = {16'd0, time_high};
        default: register_data = 32'd0;
      endcase
    end else if (is_coefficient) begin
      for (int phase = 0; phase < 4; phase++) begin
        for (int tap = 0; tap < TAPS; tap++) begin
          if (coefficient_phase == 2'(phase) && coefficient_tap == 3'(tap)) begin
            register_data = 32'($signed(coefficients[(phase * TAPS + tap) * 12 +: 12]));
          end
        end
      end
    end else if (is_mute) begin
      register_data = {24'd0, mute};
    end
  end

  // access completion
  always_comb begin
    finish_write = 1'b0;
    finish_read = 1'b0;
    finish_response = OKAY;
    finish_data = 32'd0;
    if (access_valid & ~is_memory) begin
      finish_write = access_write;
      finish_read = ~access_write;
      if (~is_register & ~is_coefficient & ~is_mute) begin
        finish_response = DECERR;
      end else if (time_read & ~rst_n) begin
        // the core reset has cleared the timebase since the handshake
        finish_response = SLVERR;
      end else begin
        finish_data = register_data;
      end
    end else if (memory_wait & ~rst_n) begin
      finish_write = access_write;
      finish_read = ~access_write;
      finish_response = SLVERR;
    end else if (memory_request_valid & memory_response_valid) begin
      finish_write = access_write;
      finish_read = ~access_write;
      if (memory_response_error) begin
        finish_response = SLVERR;
      end else begin
        finish_data = memory_response_data;
      end
    end
  end

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      memory_wait <= 1'b0;
      memory_request_valid <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
      response <= OKAY;
    end else begin
      if (access_valid & is_memory) begin
        memory_wait <= 1'b1;
      end else if (finish_write | finish_read) begin
        memory_wait <= 1'b0;
      end
      if (finish_write | finish_read) begin
        memory_request_valid <= 1'b0;
      end else if (memory_wait) begin
        memory_request_valid <= 1'b1;
      end
      if (finish_write | finish_read) begin
        response <= finish_response;
      end
      s_axi_bvalid <= finish_write | (s_axi_bvalid & ~s_axi_bready);
      s_axi_rvalid <= finish_read | (s_axi_rvalid & ~s_axi_rready);
    end
  end

  assign s_axi_bresp = response;
  assign s_axi_rresp = response;

  rfseq_clock_gate u_read_data_gate (
    .clk(host_clk),
    .enable(finish_read),
    .test_enable(test_mode),
    .gated_clk(read_data_clk)
  );

  always_ff @(posedge read_data_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      s_axi_rdata <= 32'd0;
    end else begin
      s_axi_rdata <= finish_data;
    end
  end

  // coefficients, one gate per register and byte lane
  for (genvar p = 0; p < 4; p++) begin : phase
    for (genvar k = 0; k < TAPS; k++) begin : tap
      logic selected;
      logic low_clk;
      logic high_clk;
      logic [7:0] low;
      logic [3:0] high;

      assign selected = register_write & is_coefficient & (coefficient_phase == 2'(p)) & (coefficient_tap == 3'(k));

      rfseq_clock_gate u_low_gate (
        .clk(host_clk),
        .enable(selected & access_strobe[0]),
        .test_enable(test_mode),
        .gated_clk(low_clk)
      );

      rfseq_clock_gate u_high_gate (
        .clk(host_clk),
        .enable(selected & access_strobe[1]),
        .test_enable(test_mode),
        .gated_clk(high_clk)
      );

      always_ff @(posedge low_clk or negedge host_rst_n) begin
        if (!host_rst_n) begin
          low <= 8'd0;
        end else begin
          low <= access_data[7:0];
        end
      end

      always_ff @(posedge high_clk or negedge host_rst_n) begin
        if (!host_rst_n) begin
          high <= 4'd0;
        end else begin
          high <= access_data[11:8];
        end
      end

      assign coefficients[(p*TAPS + k)*12 +: 12] = {high, low};
    end
  end

  // swap request, a level that the core answers so that neither reset can create one
  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      swap_flag <= 1'b0;
    end else if (register_write & is_register & (register_index == 4'd1) & access_strobe[0] & access_data[0]) begin
      swap_flag <= 1'b1;
    end else if (swap_seen | ~rst_n) begin
      swap_flag <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_seen <= 1'b0;
    end else begin
      swap_seen <= swap_flag;
    end
  end

  assign swap_request = swap_flag & ~swap_seen;

  // late skips, stretched to two core cycles so that a host edge sees them; no core reset, so that a
  // skip just before one still sets LATE
  always_ff @(posedge clk) begin
    late_stretch <= late_skip;
  end

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      late <= 1'b0;
    end else begin
      late <= late_skip | late_stretch | (late & ~(register_write & is_register & (register_index == 4'd3) & access_strobe[0] & access_data[0]));
    end
  end

  // MUTE and the active half, a safety setting: a reset of either domain alone keeps them, so they are
  // cleared only at a host edge at which both domains are in reset
  always_ff @(posedge host_clk) begin
    clear_half <= !host_rst_n && !rst_n;
  end

  always_ff @(posedge host_clk) begin
    if (!host_rst_n && !rst_n) begin
      mute <= 8'd0;
    end else if (register_write & is_mute & access_strobe[0]) begin
      mute <= access_data[7:0];
    end
  end

  // TIME_HIGH, captured by every TIME_LOW read
  rfseq_clock_gate u_time_gate (
    .clk(host_clk),
    .enable(access_valid & time_read & rst_n),
    .test_enable(test_mode),
    .gated_clk(time_high_clk)
  );

  always_ff @(posedge time_high_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      time_high <= 16'd0;
    end else begin
      time_high <= timebase[47:32];
    end
  end

endmodule
