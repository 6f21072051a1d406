module rfseq_channel_fetcher #(
  parameter int TAPS = 6,
  parameter int CHANNEL = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        restart,
  input  logic [2:0]  slot,

  // event that starts in this frame
  input  logic        start_valid,
  input  logic        start_selected,
  input  logic        start_half,
  input  logic [10:0] start_address,
  input  logic [10:0] start_length,
  input  logic [31:0] start_word,

  // bank crossbar
  output logic        request,
  output logic        request_half,
  output logic [10:0] request_address,
  input  logic        grant,
  input  logic [31:0] read_data,
  output logic        fetching,

  // shim weight
  input  logic        weight_load,
  input  logic [31:0] weight_data,
  output logic [31:0] weight,

  // sample of this channel, valid in its slot
  output logic        sample_push,
  output logic        sample_start,
  output logic        sample_zero,
  output logic        sample_second,
  output logic [1:0]  sample_phase,
  output logic [31:0] sample_word,
  output logic        sample_gate
);

  // the gate stays open for 2L + TAPS - 1 input samples of an event of L words
  localparam logic [12:0] GATE_TAIL = 13'(TAPS + 1);

  logic        at_slot;
  logic        start;
  logic        slot_clk;
  logic        buffer_clk;
  logic        weight_clk;

  logic [2:0]  step;
  logic [12:0] gate_count;

  logic [31:0] head_word;
  logic [31:0] next_word;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        pop;
  logic        arrival;

  logic [10:0] remaining;
  logic [2:0]  flight;

  assign at_slot = slot == 3'(CHANNEL);
  assign start = at_slot & start_valid & start_selected;

  // sample for the decompressor
  assign sample_start = start;
  assign sample_push = start | (step[1:0] == 2'd0);
  assign sample_zero = ~start & (count == 2'd0);
  assign sample_second = ~start & step[2];
  assign sample_phase = start ? 2'd0 : step[1:0];
  assign sample_word = start ? start_word : head_word;
  assign sample_gate = start | (gate_count != 13'd0);

  // sample phase and gate, clocked in the slot
  rfseq_clock_gate u_slot_gate (
    .clk(clk),
    .enable(at_slot | restart),
    .test_enable(test_mode),
    .gated_clk(slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 3'd0;
      gate_count <= 13'd0;
    end else if (restart) begin
      step <= 3'd0;
      gate_count <= 13'd0;
    end else if (start) begin
      step <= 3'd1;
      gate_count <= {1'b0, start_length, 1'b0} + GATE_TAIL;
    end else begin
      step <= step + 3'd1;
      if (step[1:0] == 2'd3 && gate_count != 13'd0) begin
        gate_count <= gate_count - 13'd1;
      end
    end
  end

  // prefetch buffer: the word in play and the next one
  assign arrival = flight[2];
  assign pop = at_slot & ~start & (step == 3'd4) & (count != 2'd0);
  assign count_next = count + 2'(arrival) - 2'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
    end else if (restart) begin
      count <= 2'd0;
    end else if (start) begin
      count <= 2'd1;
    end else begin
      count <= count_next;
    end
  end

  rfseq_clock_gate u_buffer_gate (
    .clk(clk),
    .enable(start | arrival | pop),
    .test_enable(test_mode),
    .gated_clk(buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    if (start) begin
      head_word <= start_word;
    end else if (pop && count == 2'd2) begin
      head_word <= next_word;
    end else if (count == 2'd0 || pop) begin
      head_word <= read_data;
    end
    if (!start && !pop && count == 2'd1) begin
      next_word <= read_data;
    end
  end

  // word requests
  // a read granted in this cycle returns three cycles later. One granted in a
  // start cycle belongs to the dropped event and is not tracked.
  assign fetching = remaining != 11'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= 11'd0;
      request <= 1'b0;
      flight <= 3'd0;
    end else if (restart) begin
      remaining <= 11'd0;
      request <= 1'b0;
      flight <= 3'd0;
    end else if (start) begin
      remaining <= start_length;
      request <= 1'b0;
      flight <= 3'd0;
    end else begin
      if (grant) begin
        remaining <= remaining - 11'd1;
      end
      request <= request ? ~grant : fetching & ~flight[0] & ~flight[1] & (count_next != 2'd2);
      flight <= {flight[1:0], grant};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      request_address <= start_address;
      request_half <= start_half;
    end else if (grant) begin
      request_address <= request_address + 11'd1;
    end
  end

  // shim weight of the event in play
  rfseq_clock_gate u_weight_gate (
    .clk(clk),
    .enable(weight_load),
    .test_enable(test_mode),
    .gated_clk(weight_clk)
  );

  always_ff @(posedge weight_clk or negedge rst_n) begin
    if (!rst_n) begin
      weight <= 32'd0;
    end else begin
      weight <= weight_data;
    end
  end

endmodule
