module rfseq_event_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear_half,
  input  logic        test_mode,
  input  logic        restart,
  input  logic [2:0]  slot,
  input  logic        frame_begins,
  input  logic [47:0] frame_value,
  input  logic        swap_request,
  input  logic        write_pipeline_empty,

  // event table and weight memory, port 1
  output logic        event_select,
  output logic [8:0]  event_address,
  input  logic [31:0] event_data,
  output logic        weight_select,
  output logic [8:0]  weight_address,
  output logic [7:0]  weight_load,

  // combined first fetch
  output logic        first_valid,
  output logic        first_half,
  output logic [10:0] first_address,
  input  logic [31:0] first_data,

  // event that starts in this frame
  output logic        start_valid,
  output logic [7:0]  start_mask,
  output logic        start_half,
  output logic [10:0] start_address,
  output logic [10:0] start_length,
  output logic [31:0] start_word,
  output logic        start_marker,

  // channels still fetching
  input  logic [7:0]  channel_fetching,
  input  logic [7:0]  channel_half,

  // status
  output logic        active_half,
  output logic        swap_pending,
  output logic        shadow_busy,
  output logic        engine_running,
  output logic [6:0]  record,
  output logic        late_skip
);

  typedef struct packed {
    logic [47:0] start_time;
    logic [4:0]  pulse;
    logic [7:0]  mask;
    logic        marker;
    logic        last;
    logic        half;
    logic [10:0] first;
    logic [10:0] length;
    logic [6:0]  index;
  } record_t;

  localparam logic [6:0] LAST_RECORD = 7'd111;

  record_t     armed;
  logic        armed_valid;
  record_t     prefetched;
  logic        prefetched_valid;

  logic        reading;
  logic [2:0]  read_step;
  logic [6:0]  read_index;
  logic        read_half;
  logic        table_read;
  logic        next_read;
  logic        table_start;
  logic [6:0]  begin_index;

  logic        boundary;
  logic        boundary_armed;
  logic [47:0] boundary_value;
  logic        boundary_clk;
  logic        evaluate;
  logic        evaluate_armed;
  logic [47:0] compare_value;
  logic        compare_clk;
  logic        compare_valid;
  logic [2:0]  chunk_equal;
  logic [2:0]  chunk_less;
  logic        decide;
  logic        fire;
  logic        skip;
  logic        consume;
  logic        move;

  logic        swap_ready;
  logic        table_end;
  logic        take;

  logic        fired_valid;
  logic [7:0]  fired_mask;
  logic        fired_half;
  logic [10:0] fired_first;
  logic [10:0] fired_length;
  logic [4:0]  fired_pulse;
  logic        fired_marker;
  logic [31:0] fired_word;
  logic        starting_valid;
  logic [4:0]  start_pulse;
  logic        starting_marker;
  logic        fired_clk;
  logic        word_clk;
  logic        starting_clk;
  logic        armed_clk;

  logic [1:0]  weight_stage;
  logic        busy;

  // swap control
  assign swap_ready = swap_pending & write_pipeline_empty;
  assign table_end = consume & armed.last;
  assign take = (~engine_running & swap_ready) | (table_end & swap_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_pending <= 1'b0;
      engine_running <= 1'b0;
    end else begin
      if (take) begin
        swap_pending <= 1'b0;
      end else if (swap_request) begin
        swap_pending <= 1'b1;
      end
      if (take) begin
        engine_running <= 1'b1;
      end else if (table_end) begin
        engine_running <= 1'b0;
      end
    end
  end

  // cleared after a host edge at which both domains are in reset, as MUTE is,
  // so a reset of one domain alone never changes the half that the host writes
  always_ff @(posedge clk) begin
    if (clear_half) begin
      active_half <= 1'b0;
    end else if (take) begin
      active_half <= ~active_half;
    end
  end

  // record reader
  // a new table is read from the half that becomes active with the swap, either
  // at once while idle or ahead of the swap once the old table has been read.
  assign table_start = ~reading & ~prefetched_valid & swap_ready & (~engine_running | table_read);
  assign next_read = ~reading & ~prefetched_valid & engine_running & ~table_read;
  assign begin_index = table_start ? 7'd0 : read_index + 7'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_step <= 3'd0;
      read_index <= 7'd0;
      read_half <= 1'b0;
      table_read <= 1'b0;
    end else if (table_start || next_read) begin
      reading <= 1'b1;
      read_step <= 3'd1;
      read_index <= begin_index;
      if (table_start) begin
        read_half <= ~active_half;
        table_read <= 1'b0;
      end
    end else if (reading) begin
      read_step <= read_step + 3'd1;
      if (read_step == 3'd3) begin
        table_read <= event_data[30] | (read_index == LAST_RECORD);
      end
      if (read_step == 3'd6) begin
        reading <= 1'b0;
      end
    end
  end

  // event table reads: word 2r+1 first, because it holds the descriptor index
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_select <= 1'b0;
    end else begin
      event_select <= table_start | next_read | (reading & (read_step == 3'd1 || read_step == 3'd3));
    end
  end

  always_ff @(posedge clk) begin
    if (table_start) begin
      event_address <= {~active_half, 7'd0, 1'b1};
    end else if (next_read) begin
      event_address <= {read_half, begin_index, 1'b1};
    end else if (reading && read_step == 3'd1) begin
      event_address <= {read_half, read_index, 1'b0};
    end else if (reading && read_step == 3'd3) begin
      event_address <= {read_half, 3'b111, event_data[20:16]};
    end
  end

  // prefetched record
  always_ff @(posedge clk) begin
    if (reading && read_step == 3'd3) begin
      prefetched.start_time[47:32] <= event_data[15:0];
      prefetched.pulse <= event_data[20:16];
      prefetched.mask <= event_data[28:21];
      prefetched.marker <= event_data[29];
      prefetched.last <= event_data[30] | (read_index == LAST_RECORD);
    end
    if (reading && read_step == 3'd4) begin
      prefetched.start_time[31:0] <= event_data;
    end
    if (reading && read_step == 3'd6) begin
      prefetched.first <= event_data[10:0];
      prefetched.length <= event_data[21:11];
      prefetched.half <= read_half;
      prefetched.index <= read_index;
    end
  end

  assign move = prefetched_valid & ~armed_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetched_valid <= 1'b0;
      armed_valid <= 1'b0;
    end else begin
      if (reading && read_step == 3'd6) begin
        prefetched_valid <= 1'b1;
      end else if (move) begin
        prefetched_valid <= 1'b0;
      end
      if (move) begin
        armed_valid <= 1'b1;
      end else if (consume) begin
        armed_valid <= 1'b0;
      end
    end
  end

  // armed record
  rfseq_clock_gate u_armed_gate (
    .clk(clk),
    .enable(move),
    .test_enable(test_mode),
    .gated_clk(armed_clk)
  );

  always_ff @(posedge armed_clk) begin
    armed <= prefetched;
  end

  // frame boundary
  // the boundary's inputs are registered at the boundary edge and the compare
  // that follows has no reset and ignores restarts, so a restart or a core
  // reset after the boundary cannot undo its fire or skip. a record armed by
  // the next edge still counts.
  always_ff @(posedge clk) begin
    boundary <= frame_begins;
    boundary_armed <= (armed_valid & ~consume) | move;
    evaluate <= boundary & ~consume;
    evaluate_armed <= boundary_armed;
    compare_valid <= evaluate & ~consume & (armed_valid | evaluate_armed);
  end

  rfseq_clock_gate u_boundary_gate (
    .clk(clk),
    .enable(frame_begins),
    .test_enable(test_mode),
    .gated_clk(boundary_clk)
  );

  always_ff @(posedge boundary_clk) begin
    boundary_value <= frame_value;
  end

  rfseq_clock_gate u_compare_gate (
    .clk(clk),
    .enable(boundary),
    .test_enable(test_mode),
    .gated_clk(compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_value <= boundary_value;
  end

  // compare in two stages: 16-bit chunks, then the whole time
  for (genvar i = 0; i < 3; i++) begin : chunk
    always_ff @(posedge clk) begin
      chunk_equal[i] <= armed.start_time[16*i +: 16] == compare_value[16*i +: 16];
      chunk_less[i] <= armed.start_time[16*i +: 16] < compare_value[16*i +: 16];
    end
  end

  assign decide = compare_valid;
  assign fire = decide & (&chunk_equal);
  assign skip = decide & (chunk_less[2] | (chunk_equal[2] & (chunk_less[1] | (chunk_equal[1] & chunk_less[0]))));
  assign consume = fire | skip;

  // the late flag reaches the host domain even when the core enters reset
  always_ff @(posedge clk) begin
    late_skip <= skip;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= fire;
    end
  end

  // event queue, one stage a frame: fired, then starting
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fired_valid <= 1'b0;
      starting_valid <= 1'b0;
    end else if (restart) begin
      fired_valid <= 1'b0;
      starting_valid <= 1'b0;
    end else if (slot == 3'd7) begin
      fired_valid <= fire;
      starting_valid <= fired_valid;
    end
  end

  rfseq_clock_gate u_fired_gate (
    .clk(clk),
    .enable(fire),
    .test_enable(test_mode),
    .gated_clk(fired_clk)
  );

  always_ff @(posedge fired_clk) begin
    fired_mask <= armed.mask;
    fired_half <= armed.half;
    fired_first <= armed.first;
    fired_length <= armed.length;
    fired_pulse <= armed.pulse;
    fired_marker <= armed.marker;
  end

  // the combined first fetch is issued in slot 0 and returns in slot 3
  assign first_half = fired_half;
  assign first_address = fired_first;

  rfseq_clock_gate u_word_gate (
    .clk(clk),
    .enable(fired_valid & (slot == 3'd3)),
    .test_enable(test_mode),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    fired_word <= first_data;
  end

  rfseq_clock_gate u_starting_gate (
    .clk(clk),
    .enable(fired_valid & (slot == 3'd7)),
    .test_enable(test_mode),
    .gated_clk(starting_clk)
  );

  always_ff @(posedge starting_clk) begin
    start_mask <= fired_mask;
    start_half <= fired_half;
    start_address <= fired_first + 11'd1;
    start_length <= fired_length;
    start_pulse <= fired_pulse;
    starting_marker <= fired_marker;
    start_word <= fired_word;
  end

  assign start_valid = starting_valid;
  assign start_marker = starting_valid & starting_marker;

  // weight reads, one per channel in its start slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_select <= 1'b0;
      weight_stage <= 2'd0;
    end else if (restart) begin
      weight_select <= 1'b0;
      weight_stage <= 2'd0;
    end else begin
      weight_select <= starting_valid & start_mask[slot];
      weight_stage <= {weight_stage[0], weight_select};
    end
  end

  always_ff @(posedge clk) begin
    if (starting_valid) begin
      weight_address <= {start_half, start_pulse, slot};
    end
  end

  assign weight_load = weight_stage[1] ? 8'd1 << (slot - 3'd3) : 8'd0;

  // shadow half still read; set at the take as well, because busy is
  // computed against the old active half in that cycle
  assign busy = (fired_valid & (fired_half != active_half))
              | (starting_valid & (start_half != active_half))
              | (|(channel_fetching & (channel_half ^ {8{active_half}})));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_busy <= 1'b0;
    end else begin
      shadow_busy <= busy | take;
    end
  end

  assign record = armed_valid ? armed.index : read_index;

endmodule
