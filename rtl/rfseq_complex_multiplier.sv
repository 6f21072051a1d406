module rfseq_complex_multiplier (
  input  logic clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic rst_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  input  logic signed [15:0] weight_i,
  input  logic signed [15:0] weight_q,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q
);

  // products in the order ii, qq, iq, qi
  logic [3:0][15:0] multiplicand;
  logic [3:0][15:0] multiplier;
  logic [3:0][23:0] partial_low;
  logic [3:0][23:0] partial_high;
  logic [3:0][31:0] product;
  logic [1:0][18:0] sum;
  logic [1:0][15:0] saturated;

  assign multiplicand = {in_q, in_i, in_q, in_i};
  assign multiplier = {weight_i, weight_q, weight_q, weight_i};

  for (genvar n = 0; n < 4; n++) begin : term
    logic signed [23:0] sample_low;
    logic signed [23:0] sample_high;
    logic signed [23:0] weight;

    // stage 1: partial products of the split sample
    assign sample_low = 24'($signed({1'b0, multiplicand[n][7:0]}));
    assign sample_high = 24'($signed(multiplicand[n][15:8]));
    assign weight = 24'($signed(multiplier[n]));

    always_ff @(posedge clk) begin
      partial_low[n] <= sample_low * weight;
      partial_high[n] <= sample_high * weight;
    end

    // stage 2: product
    always_ff @(posedge clk) begin
      product[n] <= (32'($signed(partial_high[n])) <<< 8) + 32'($signed(partial_low[n]));
    end
  end

  // stage 3: sum and difference, bits below the rounding point dropped
  always_ff @(posedge clk) begin
    sum[0] <= 19'((33'($signed(product[0])) - 33'($signed(product[1]))) >>> 14);
    sum[1] <= 19'((33'($signed(product[2])) + 33'($signed(product[3]))) >>> 14);
  end

  // stage 4: round half up and saturate
  for (genvar part = 0; part < 2; part++) begin : component
    logic signed [17:0] rounded;

    assign rounded = 18'(($signed(sum[part]) + 19'sd1) >>> 1);

    always_comb begin
      if (rounded[17:15] == {3{rounded[15]}}) begin
        saturated[part] = rounded[15:0];
      end else begin
        saturated[part] = {rounded[17], {15{~rounded[17]}}};
      end
    end
  end

  always_ff @(posedge clk) begin
    out_i <= saturated[0];
    out_q <= saturated[1];
  end

endmodule
