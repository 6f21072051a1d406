module rfseq_interpolator #(
  parameter int TAPS = 6
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic flush,
  input  logic [2:0] in_channel,
  input  logic in_push,
  input  logic [1:0] in_phase,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  input  logic [4*TAPS*12-1:0] coefficients,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q
);

  localparam int PAIRS = (TAPS + 1) / 2;
  localparam int SUM_WIDTH = 28 + $clog2(TAPS);
  localparam int KEPT_WIDTH = SUM_WIDTH - 10;

  logic [7:0][TAPS-1:0][31:0] history;
  logic [TAPS-1:0][31:0] current;
  logic [TAPS-1:0][31:0] window;
  logic [TAPS-1:0][31:0] operand_sample;
  logic [TAPS-1:0][11:0] operand_coefficient;
  logic [1:0][TAPS-1:0][21:0] partial_low;
  logic [1:0][TAPS-1:0][21:0] partial_high;
  logic [1:0][PAIRS-1:0][28:0] pair_sum;
  logic [1:0][KEPT_WIDTH-1:0] total;
  logic [1:0][15:0] saturated;

  // history per channel, newest sample in tap 0
  for (genvar c = 0; c < 8; c++) begin : channel
    logic enable;
    logic gated_clk;
    logic [TAPS-1:0][31:0] taps;

    assign enable = flush | (in_push & (in_channel == 3'(c)));

    rfseq_clock_gate u_gate (
      .clk(clk),
      .enable(enable),
      .test_enable(test_mode),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        taps <= '0;
      end else if (flush) begin
        taps <= '0;
      end else begin
        taps <= {taps[TAPS-2:0], in_q, in_i};
      end
    end

    assign history[c] = taps;
  end

  // stage 1: operand select
  assign current = history[in_channel];
  assign window = in_push ? {current[TAPS-2:0], in_q, in_i} : current;

  always_ff @(posedge clk) begin
    operand_sample <= window;
    operand_coefficient <= coefficients[in_phase*TAPS*12 +: TAPS*12];
  end

  for (genvar part = 0; part < 2; part++) begin : component
    logic signed [KEPT_WIDTH-2:0] rounded;

    // stage 2: partial products of the split coefficient
    for (genvar k = 0; k < TAPS; k++) begin : tap
      logic signed [21:0] sample;
      logic signed [21:0] coefficient_low;
      logic signed [21:0] coefficient_high;

      assign sample = 22'($signed(operand_sample[k][16*part +: 16]));
      assign coefficient_low = 22'($signed({1'b0, operand_coefficient[k][5:0]}));
      assign coefficient_high = 22'($signed(operand_coefficient[k][11:6]));

      always_ff @(posedge clk) begin
        partial_low[part][k] <= sample * coefficient_low;
        partial_high[part][k] <= sample * coefficient_high;
      end
    end

    // stage 3: products summed in pairs of taps
    for (genvar j = 0; j < PAIRS; j++) begin : pair
      logic signed [28:0] first;
      logic signed [28:0] second;

      assign first = (29'($signed(partial_high[part][2*j])) <<< 6) + 29'($signed(partial_low[part][2*j]));
      if (2 * j + 1 < TAPS) begin : full
        assign second = (29'($signed(partial_high[part][2*j+1])) <<< 6) + 29'($signed(partial_low[part][2*j+1]));
      end else begin : odd
        assign second = 29'd0;
      end

      always_ff @(posedge clk) begin
        pair_sum[part][j] <= first + second;
      end
    end

    // stage 4: sum of the pairs, bits below the rounding point dropped
    always_ff @(posedge clk) begin
      logic signed [SUM_WIDTH-1:0] sum;
      sum = '0;
      for (int j = 0; j < PAIRS; j++) begin
        sum = sum + SUM_WIDTH'($signed(pair_sum[part][j]));
      end
      total[part] <= KEPT_WIDTH'(sum >>> 10);
    end

    // stage 5: round half up and saturate
    assign rounded = (KEPT_WIDTH-1)'(($signed(total[part]) + KEPT_WIDTH'(1)) >>> 1);

    always_comb begin
      if (rounded[KEPT_WIDTH-2:15] == {(KEPT_WIDTH-16){rounded[15]}}) begin
        saturated[part] = rounded[15:0];
      end else begin
        saturated[part] = {rounded[KEPT_WIDTH-2], {15{~rounded[KEPT_WIDTH-2]}}};
      end
    end
  end

  always_ff @(posedge clk) begin
    out_i <= saturated[0];
    out_q <= saturated[1];
  end

endmodule
