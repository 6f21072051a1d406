module rfseq #(
  parameter int TAPS = 6
) (
  input  logic        clk,
  input  logic        host_clk,
  input  logic        rst_n,
  input  logic        host_rst_n,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic        seq_load,
  input  logic [47:0] seq_time,
  input  logic        seq_start,

  output logic        m_axis_tvalid,
  output logic [31:0] m_axis_tdata,
  output logic [2:0]  m_axis_tid,
  output logic [7:0]  unblank,
  output logic        acq_marker,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // resets
  logic rst_n_sync;
  logic output_rst_n;
  logic rst_n_ahead;
  logic host_rst_n_sync;
  logic [7:0] mute;
  logic       clear_half;

  // timebase
  logic        restart;
  logic [2:0]  slot;
  logic [47:0] timebase;
  logic        time_running;
  logic        frame_begins;
  logic [47:0] frame_value;

  // event engine
  logic        event_select;
  logic [8:0]  event_address;
  logic [31:0] event_data;
  logic        weight_select;
  logic [8:0]  weight_address;
  logic [31:0] weight_data;
  logic [7:0]  weight_load;
  logic        first_valid;
  logic        first_half;
  logic [10:0] first_address;
  logic [31:0] first_data;
  logic        start_valid;
  logic [7:0]  start_mask;
  logic        start_half;
  logic [10:0] start_address;
  logic [10:0] start_length;
  logic [31:0] start_word;
  logic        start_marker;
  logic        active_half;
  logic        swap_pending;
  logic        shadow_busy;
  logic        engine_running;
  logic [6:0]  record;
  logic        late_skip;

  // fetchers and crossbar
  logic [7:0]       request;
  logic [7:0]       request_half;
  logic [7:0][10:0] request_address;
  logic [7:0]       grant;
  logic [7:0][31:0] channel_data;
  logic [7:0]       fetching;
  logic [7:0][31:0] channel_weight;
  logic [7:0]       sample_push;
  logic [7:0]       sample_start;
  logic [7:0]       sample_zero;
  logic [7:0]       sample_second;
  logic [7:0][1:0]  sample_phase;
  logic [7:0][31:0] sample_word;
  logic [7:0]       sample_gate;
  logic [7:0]       bank_select;
  logic [7:0][8:0]  bank_address;
  logic [7:0][31:0] bank_data;

  // datapath
  logic [2:0]         decompressor_channel;
  logic               decompressor_push;
  logic               decompressor_first;
  logic               decompressor_zero;
  logic               decompressor_second;
  logic [31:0]        decompressor_word;
  logic [2:0]         interpolator_channel;
  logic               interpolator_push;
  logic [1:0]         interpolator_phase;
  logic signed [15:0] expanded_i;
  logic signed [15:0] expanded_q;
  logic signed [15:0] filtered_i;
  logic signed [15:0] filtered_q;
  logic signed [15:0] weight_i;
  logic signed [15:0] weight_q;
  logic signed [15:0] weighted_i;
  logic signed [15:0] weighted_q;
  logic               output_gate;
  logic               output_marker;
  logic [4*TAPS*12-1:0] coefficients;

  // host side
  logic        swap_request;
  logic        write_pipeline_empty;
  logic [22:0] core_status;
  logic        memory_request_valid;
  logic        memory_request_write;
  logic [3:0]  memory_request_macro;
  logic [7:0]  memory_request_row;
  logic [3:0]  memory_request_strobe;
  logic [31:0] memory_request_data;
  logic        memory_response_valid;
  logic        memory_response_error;
  logic [31:0] memory_response_data;

  // port 0 of every macro: banks 0 to 7, event table, weight memory
  logic [9:0]       select0;
  logic [9:0]       write0;
  logic [9:0][3:0]  mask0;
  logic [9:0][8:0]  address0;
  logic [9:0][31:0] write_data0;
  logic [9:0][31:0] read_data0;

  // scan chains are stitched after layout
  assign scan_out = 8'd0;

  // reset synchronizers
  // one synchronizer releases the output stage and the rest of the core at the same edge
  rfseq_core_reset_sync u_core_reset_sync (
    .clk(clk),
    .reset_n(rst_n),
    .test_mode(test_mode),
    .output_reset_n(output_rst_n),
    .core_reset_n(rst_n_sync),
    .reset_ahead_n(rst_n_ahead)
  );

  rfseq_reset_sync u_host_reset_sync (
    .clk(host_clk),
    .reset_n(host_rst_n),
    .test_mode(test_mode),
    .reset_n_sync(host_rst_n_sync)
  );

  // host interface and memory port
  rfseq_host_interface #(.TAPS(TAPS)) u_host (
    .host_clk(host_clk),
    .host_rst_n(host_rst_n_sync),
    .clk(clk),
    .rst_n(rst_n_sync),
    .rst_n_ahead(rst_n_ahead),
    .test_mode(test_mode),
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
    .core_status(core_status),
    .timebase(timebase),
    .late_skip(late_skip),
    .swap_request(swap_request),
    .coefficients(coefficients),
    .memory_request_valid(memory_request_valid),
    .memory_request_write(memory_request_write),
    .memory_request_macro(memory_request_macro),
    .memory_request_row(memory_request_row),
    .memory_request_strobe(memory_request_strobe),
    .memory_request_data(memory_request_data),
    .memory_response_valid(memory_response_valid),
    .memory_response_error(memory_response_error),
    .memory_response_data(memory_response_data),
    .mute(mute),
    .clear_half(clear_half)
  );

  // LATE (bit 5) is inserted by the host interface
  assign core_status = {record, unblank, 3'b000, time_running, engine_running, shadow_busy, swap_pending, active_half};

  rfseq_memory_port u_memory_port (
    .clk(clk),
    .rst_n(rst_n_sync),
    .test_mode(test_mode),
    .active_half(active_half),
    .refuse(swap_pending | shadow_busy),
    .write_pipeline_empty(write_pipeline_empty),
    .memory_request_valid(memory_request_valid),
    .memory_request_write(memory_request_write),
    .memory_request_macro(memory_request_macro),
    .memory_request_row(memory_request_row),
    .memory_request_strobe(memory_request_strobe),
    .memory_request_data(memory_request_data),
    .memory_response_valid(memory_response_valid),
    .memory_response_error(memory_response_error),
    .memory_response_data(memory_response_data),
    .select0(select0),
    .write0(write0),
    .mask0(mask0),
    .address0(address0),
    .write_data0(write_data0),
    .read_data0(read_data0)
  );

  // memories
  rfseq_sram u_bank0 (
    .clk(clk),
    .rst_n(rst_n_sync),
    .test_mode(test_mode),
    .select0(select0[0]),
    .write0(write0[0]),
    .mask0(mask0[0]),
    .address0(address0[0]),
    .write_data0(write_data0[0]),
    .read_data0(read_data0[0]),
    .select1(bank_select[0]),
    .address1(bank_address[0]),
    .read_data1(bank_data[0])
  );

  rfseq_sram u_bank1 (
    .clk(clk),
    .rst_n(rst_n_sync),
    .test_mode(test_mode),
    .select0(select0[1]),
    .write0(write0[1]),
    .mask0(mask0[1]),
    .address0(address0[1]),
    .write_data0(write_data0[1]),
    .read_data0(read_data0[1]),
    .select1(bank_select[1]),
    .address1(bank_address[1]),
    .read_data1(bank_data[1])
  );

  rfseq_sram u_bank2 (
    .clk(clk),
    .rst_n(rst_n_sync),
    .test_mode(test_mode),
    .select0(select0[2]),
    .write0(write0[2]),
    .mask0(mask0[2]),
    .address0(address0[2]),
    .write_data0(write_data0[2]),
    .read_data0(read_data0[2]),
    .select1(bank_select[2]),
    .address1(bank_address[2]),
    .read_data1(bank_data[2])
  );

  rfseq_sram u_bank3 (
    .clk(clk),
    .rst_n(rst_n_sync),
    .test_mode(test_mode),
    .select0(select0[3]),
    .write0(write0[3]),
    .mask0(mask0[3]),
    .address0(address0[3]),
    .write_data0(write_data0[3]),
    .read_data0(read_data0[3]),
    .select1(bank_select[3]),
    .address1(bank_address[3]),
    .read_data1(bank_data[3])
  );

  rfseq_sram u_bank4 (
    .clk(clk),
    .rst_n(rst_n_sync),
    .test_mode(test_mode),
    .select0(select0[4]),
    .write0(write0[4]),
    .mask0(mask0[4]),
    .address0(address0[4]),
    .write_data0(write_data0[4]),
    .read_data0(read_data0[4]),
    .select1(bank_select[4]),
    .address1(bank_address[4]),
    .read_data1(bank_data[4])
  );

  rfseq_sram u_bank5 (
    .clk(clk),
    .rst_n(rst_n_sync),
    .test_mode(test_mode),
    .select0(select0[5]),
    .write0(write0[5]),
    .mask0(mask0[5]),
    .address0(address0[5]),
    .write_data0(write_data0[5]),
    .read_data0(read_data0[5]),
    .select1(bank_select[5]),
    .address1(bank_address[5]),
    .read_data1(bank_data[5])
  );

  rfseq_sram u_bank6 (
    .clk(clk),
    .rst_n(rst_n_sync),
    .test_mode(test_mode),
    .select0(select0[6]),
    .write0(write0[6]),
    .mask0(mask0[6]),
    .address0(address0[6]),
    .write_data0(write_data0[6]),
    .read_data0(read_data0[6]),
    .select1(bank_select[6]),
    .address1(bank_address[6]),
    .read_data1(bank_data[6])
  );

  rfseq_sram u_bank7 (
    .clk(clk),
    .rst_n(rst_n_sync),
    .test_mode(test_mode),
    .select0(select0[7]),
    .write0(write0[7]),
    .mask0(mask0[7]),
    .address0(address0[7]),
    .write_data0(write_data0[7]),
    .read_data0(read_data0[7]),
    .select1(bank_select[7]),
    .address1(bank_address[7]),
    .read_data1(bank_data[7])
  );

  rfseq_sram u_event (
    .clk(clk),
    .rst_n(rst_n_sync),
    .test_mode(test_mode),
    .select0(select0[8]),
    .write0(write0[8]),
    .mask0(mask0[8]),
    .address0(address0[8]),
    .write_data0(write_data0[8]),
    .read_data0(read_data0[8]),
    .select1(event_select),
    .address1(event_address),
    .read_data1(event_data)
  );

  rfseq_sram u_weight (
    .clk(clk),
    .rst_n(rst_n_sync),
    .test_mode(test_mode),
    .select0(select0[9]),
    .write0(write0[9]),
    .mask0(mask0[9]),
    .address0(address0[9]),
    .write_data0(write_data0[9]),
    .read_data0(read_data0[9]),
    .select1(weight_select),
    .address1(weight_address),
    .read_data1(weight_data)
  );

  // control
  rfseq_timebase u_timebase (
    .clk(clk),
    .rst_n(rst_n_sync),
    .seq_load(seq_load),
    .seq_time(seq_time),
    .seq_start(seq_start),
    .restart(restart),
    .slot(slot),
    .timebase(timebase),
    .time_running(time_running),
    .frame_begins(frame_begins),
    .frame_value(frame_value)
  );

  rfseq_event_engine u_engine (
    .clk(clk),
    .rst_n(rst_n_sync),
    .clear_half(clear_half),
    .test_mode(test_mode),
    .restart(restart),
    .slot(slot),
    .frame_begins(frame_begins),
    .frame_value(frame_value),
    .swap_request(swap_request),
    .write_pipeline_empty(write_pipeline_empty),
    .event_select(event_select),
    .event_address(event_address),
    .event_data(event_data),
    .weight_select(weight_select),
    .weight_address(weight_address),
    .weight_load(weight_load),
    .first_valid(first_valid),
    .first_half(first_half),
    .first_address(first_address),
    .first_data(first_data),
    .start_valid(start_valid),
    .start_mask(start_mask),
    .start_half(start_half),
    .start_address(start_address),
    .start_length(start_length),
    .start_word(start_word),
    .start_marker(start_marker),
    .channel_fetching(fetching),
    .channel_half(request_half),
    .active_half(active_half),
    .swap_pending(swap_pending),
    .shadow_busy(shadow_busy),
    .engine_running(engine_running),
    .record(record),
    .late_skip(late_skip)
  );

  for (genvar c = 0; c < 8; c++) begin : g_fetcher
    rfseq_channel_fetcher #(.TAPS(TAPS), .CHANNEL(c)) u_fetcher (
      .clk(clk),
      .rst_n(rst_n_sync),
      .test_mode(test_mode),
      .restart(restart),
      .slot(slot),
      .start_valid(start_valid),
      .start_selected(start_mask[c]),
      .start_half(start_half),
      .start_address(start_address),
      .start_length(start_length),
      .start_word(start_word),
      .request(request[c]),
      .request_half(request_half[c]),
      .request_address(request_address[c]),
      .grant(grant[c]),
      .read_data(channel_data[c]),
      .fetching(fetching[c]),
      .weight_load(weight_load[c]),
      .weight_data(weight_data),
      .weight(channel_weight[c]),
      .sample_push(sample_push[c]),
      .sample_start(sample_start[c]),
      .sample_zero(sample_zero[c]),
      .sample_second(sample_second[c]),
      .sample_phase(sample_phase[c]),
      .sample_word(sample_word[c]),
      .sample_gate(sample_gate[c])
    );
  end

  rfseq_bank_crossbar u_crossbar (
    .clk(clk),
    .rst_n(rst_n_sync),
    .request(request),
    .request_half(request_half),
    .request_address(request_address),
    .grant(grant),
    .channel_data(channel_data),
    .first_valid(first_valid),
    .first_half(first_half),
    .first_address(first_address),
    .first_data(first_data),
    .bank_select(bank_select),
    .bank_address(bank_address),
    .bank_data(bank_data)
  );

  rfseq_channel_mux u_channel_mux (
    .clk(clk),
    .rst_n(rst_n_sync),
    .restart(restart),
    .slot(slot),
    .sample_push(sample_push),
    .sample_start(sample_start),
    .sample_zero(sample_zero),
    .sample_second(sample_second),
    .sample_phase(sample_phase),
    .sample_word(sample_word),
    .sample_gate(sample_gate),
    .weight(channel_weight),
    .start_marker(start_marker),
    .channel(decompressor_channel),
    .push(decompressor_push),
    .first(decompressor_first),
    .zero(decompressor_zero),
    .second(decompressor_second),
    .word(decompressor_word),
    .phase(interpolator_phase),
    .weight_i(weight_i),
    .weight_q(weight_q),
    .gate(output_gate),
    .marker(output_marker)
  );

  // datapath
  rfseq_decompressor u_decompressor (
    .clk(clk),
    .rst_n(rst_n_sync),
    .test_mode(test_mode),
    .flush(restart),
    .in_channel(decompressor_channel),
    .in_push(decompressor_push),
    .in_start(decompressor_first),
    .in_zero(decompressor_zero),
    .in_word(decompressor_word),
    .in_second(decompressor_second),
    .out_channel(interpolator_channel),
    .out_push(interpolator_push),
    .out_i(expanded_i),
    .out_q(expanded_q)
  );

  rfseq_interpolator #(.TAPS(TAPS)) u_interpolator (
    .clk(clk),
    .rst_n(rst_n_sync),
    .test_mode(test_mode),
    .flush(restart),
    .in_channel(interpolator_channel),
    .in_push(interpolator_push),
    .in_phase(interpolator_phase),
    .in_i(expanded_i),
    .in_q(expanded_q),
    .coefficients(coefficients),
    .out_i(filtered_i),
    .out_q(filtered_q)
  );

  rfseq_complex_multiplier u_multiplier (
    .clk(clk),
    .rst_n(rst_n_sync),
    .in_i(filtered_i),
    .in_q(filtered_q),
    .weight_i(weight_i),
    .weight_q(weight_q),
    .out_i(weighted_i),
    .out_q(weighted_q)
  );

  rfseq_output_stage u_output (
    .clk(clk),
    .rst_n(output_rst_n),
    .restart(seq_load | seq_start),
    .sample_i(weighted_i),
    .sample_q(weighted_q),
    .gate(output_gate),
    .marker(output_marker),
    .mute(mute),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tid(m_axis_tid),
    .unblank(unblank),
    .acq_marker(acq_marker)
  );

endmodule
