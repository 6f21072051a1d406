module rfseq_core_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic output_reset_n,
  output logic core_reset_n,
  output logic reset_ahead_n
);

  logic first;
  logic second;
  logic hold;
  logic hold_delayed;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= 1'b1;
      second <= first;
    end
  end

  // the rest of the core follows the output stage's release at the same edge, but enters reset two
  // edges after the pin falls, so that every core register is cleared at a clock edge
  always_ff @(posedge clk) begin
    hold <= second;
    hold_delayed <= hold;
  end

  // scan takes the reset straight from the pin
  assign output_reset_n = test_mode ? reset_n : second;
  assign core_reset_n = test_mode ? reset_n : second | hold | hold_delayed;

  // low one edge before the core enters reset
  assign reset_ahead_n = hold;

endmodule
