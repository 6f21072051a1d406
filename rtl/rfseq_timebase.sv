module rfseq_timebase (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        seq_load,
  input  logic [47:0] seq_time,
  input  logic        seq_start,
  output logic        restart,
  output logic [2:0]  slot,
  output logic [47:0] timebase,
  output logic        time_running,
  output logic        frame_begins,
  output logic [47:0] frame_value
);

  logic        load;
  logic        start;
  logic [47:0] load_value;
  logic        frame_end;
  logic [47:0] next_timebase;
  logic        next_running;
  logic        frame_step;

  // sequencer port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load <= 1'b0;
      start <= 1'b0;
    end else begin
      load <= seq_load;
      start <= seq_start;
    end
  end

  always_ff @(posedge clk) begin
    if (seq_load) begin
      load_value <= seq_time;
    end
  end

  assign restart = load | start;

  // slot counter
  // the fetchers see slot 6 in the first cycle after a restart, so channel 0
  // is fetched 11 cycles later and reaches the stream register 24 edges after
  // the restart was sampled at the pin.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 3'd0;
    end else if (restart) begin
      slot <= 3'd6;
    end else begin
      slot <= slot + 3'd1;
    end
  end

  // frame count
  assign frame_end = slot == 3'd5;

  always_comb begin
    next_timebase = timebase;
    next_running = time_running;
    if (load) begin
      next_timebase = load_value;
      next_running = start;
    end else begin
      if (time_running && (start || frame_end)) begin
        next_timebase = timebase + 48'd1;
      end
      if (start) begin
        next_running = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timebase <= 48'd0;
      time_running <= 1'b0;
    end else begin
      timebase <= next_timebase;
      time_running <= next_running;
    end
  end

  // the frame that begins at the coming edge, while the timebase runs: the
  // timebase register takes its value one edge later, so the value is formed
  // here from the pins and the next state
  assign frame_begins = rst_n & ((seq_load | seq_start) ? seq_start : (slot == 3'd4) & ~restart & time_running);
  assign frame_step = seq_load ? 1'b0 : seq_start ? next_running : 1'b1;
  assign frame_value = seq_load ? seq_time : next_timebase + 48'(frame_step);

endmodule
