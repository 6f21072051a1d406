module rfseq_channel_mux (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              restart,
  input  logic [2:0]        slot,

  // fetcher samples and weights
  input  logic [7:0]        sample_push,
  input  logic [7:0]        sample_start,
  input  logic [7:0]        sample_zero,
  input  logic [7:0]        sample_second,
  input  logic [7:0][1:0]   sample_phase,
  input  logic [7:0][31:0]  sample_word,
  input  logic [7:0]        sample_gate,
  input  logic [7:0][31:0]  weight,
  input  logic              start_marker,

  // decompressor input
  output logic [2:0]        channel,
  output logic              push,
  output logic              first,
  output logic              zero,
  output logic              second,
  output logic [31:0]       word,

  // interpolator phase and multiplier weight
  output logic [1:0]        phase,
  output logic signed [15:0] weight_i,
  output logic signed [15:0] weight_q,

  // gate and marker, in step with the multiplier output
  output logic              gate,
  output logic              marker
);

  // decompressor 1, interpolator 5, multiplier 4 cycles
  localparam int DATAPATH_DEPTH = 11;

  logic [1:0]                  decompressor_phase;
  logic [2:0]                  weight_channel;
  logic [DATAPATH_DEPTH-1:0][1:0]  gate_marker;

  // selected channel
  // a push of the restart cycle still comes from the dropped state, so it is
  // suppressed while the datapath is flushed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push <= 1'b0;
    end else begin
      push <= sample_push[slot] & ~restart;
    end
  end

  always_ff @(posedge clk) begin
    channel <= slot;
    first <= sample_start[slot];
    zero <= sample_zero[slot];
    second <= sample_second[slot];
    word <= sample_word[slot];
    decompressor_phase <= sample_phase[slot];
    phase <= decompressor_phase;
  end

  // weight of the channel that enters the multiplier next cycle
  assign weight_channel = slot + 3'd2;

  always_ff @(posedge clk) begin
    {weight_q, weight_i} <= weight[weight_channel];
  end

  // gate and marker delay
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_marker <= '0;
    end else begin
      gate_marker <= {gate_marker[DATAPATH_DEPTH-2:0], sample_gate[slot], start_marker & (slot == 3'd0)};
    end
  end

  assign gate = gate_marker[DATAPATH_DEPTH-1][1];
  assign marker = gate_marker[DATAPATH_DEPTH-1][0];

endmodule
