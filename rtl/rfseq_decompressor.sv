module rfseq_decompressor (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic flush,
  input  logic [2:0] in_channel,
  input  logic in_push,
  input  logic in_start,
  input  logic in_zero,
  input  logic [31:0] in_word,
  input  logic in_second,
  output logic [2:0] out_channel,
  output logic out_push,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q
);

  logic [7:0][31:0] previous;
  logic [31:0] selected;
  logic [3:0] shift;
  logic [6:0] difference_i;
  logic [6:0] difference_q;
  logic [15:0] sample_i;
  logic [15:0] sample_q;
  logic sample_clk;

  function automatic logic [15:0] accumulate(
    input logic [15:0] base,
    input logic [6:0] difference,
    input logic [3:0] shift_count
  );
    logic signed [22:0] step;
    logic signed [22:0] sum;
    step = 23'($signed(difference)) <<< shift_count;
    sum = 23'($signed(base)) + step;
    if (sum[22:15] == {8{sum[15]}}) begin
      accumulate = sum[15:0];
    end else begin
      accumulate = {sum[22], {15{~sum[22]}}};
    end
  endfunction

  // word fields
  assign shift = in_word[31:28];
  assign difference_i = in_second ? in_word[13:7] : in_word[27:21];
  assign difference_q = in_second ? in_word[6:0] : in_word[20:14];

  // next sample
  assign selected = in_start ? 32'd0 : previous[in_channel];
  assign sample_i = in_zero ? 16'd0 : accumulate(selected[15:0], difference_i, shift);
  assign sample_q = in_zero ? 16'd0 : accumulate(selected[31:16], difference_q, shift);

  // previous sample per channel
  for (genvar c = 0; c < 8; c++) begin : channel
    logic enable;
    logic gated_clk;
    logic [31:0] state;

    assign enable = flush | (in_push & (in_channel == 3'(c)));

    rfseq_clock_gate u_gate (
      .clk(clk),
      .enable(enable),
      .test_enable(test_mode),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        state <= 32'd0;
      end else if (flush) begin
        state <= 32'd0;
      end else begin
        state <= {sample_q, sample_i};
      end
    end

    assign previous[c] = state;
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_push <= 1'b0;
    end else begin
      out_push <= in_push & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    out_channel <= in_channel;
  end

  rfseq_clock_gate u_sample_gate (
    .clk(clk),
    .enable(in_push),
    .test_enable(test_mode),
    .gated_clk(sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    out_i <= sample_i;
    out_q <= sample_q;
  end

endmodule
