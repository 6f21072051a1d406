module rfseq_output_stage (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              restart,
  input  logic signed [15:0] sample_i,
  input  logic signed [15:0] sample_q,
  input  logic              gate,
  input  logic              marker,
  input  logic [7:0]        mute,
  output logic              m_axis_tvalid,
  output logic [31:0]       m_axis_tdata,
  output logic [2:0]        m_axis_tid,
  output logic [7:0]        unblank,
  output logic              acq_marker
);

  // the stream register sees the restart at the pin, one cycle before the
  // rest of the block, because tvalid must fall at the first edge after the
  // restart edge. the first refilled sample is loaded 23 cycles later.
  localparam logic [4:0] REFILL = 5'd23;

  logic [4:0] refill;
  logic       valid;
  logic [2:0] channel;
  logic       muted;

  assign valid = ~restart & (m_axis_tvalid | (refill == 5'd1));
  assign channel = m_axis_tvalid ? m_axis_tid + 3'd1 : 3'd0;
  assign muted = mute[channel];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refill <= 5'd0;
    end else if (restart) begin
      refill <= REFILL;
    end else if (refill != 5'd0) begin
      refill <= refill - 5'd1;
    end
  end

  // stream, gates and marker
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata <= 32'd0;
      m_axis_tid <= 3'd0;
      unblank <= 8'd0;
      acq_marker <= 1'b0;
    end else if (!valid) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata <= 32'd0;
      m_axis_tid <= 3'd0;
      unblank <= 8'd0;
      acq_marker <= 1'b0;
    end else begin
      m_axis_tvalid <= 1'b1;
      m_axis_tdata <= muted ? 32'd0 : {sample_q, sample_i};
      m_axis_tid <= channel;
      unblank[channel] <= gate & ~muted;
      if (channel == 3'd0) begin
        acq_marker <= marker;
      end
    end
  end

endmodule
