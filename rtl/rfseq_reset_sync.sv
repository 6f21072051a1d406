module rfseq_reset_sync #(
  parameter bit ASYNC_ASSERT = 0
) (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset_n_sync
);

  logic first;
  logic second;

  if (ASYNC_ASSERT) begin : async_assert
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        first <= 1'b0;
        second <= 1'b0;
      end else begin
        first <= 1'b1;
        second <= first;
      end
    end
  end else begin : sync_assert
    always_ff @(posedge clk) begin
      first <= reset_n;
      second <= first;
    end
  end

  // scan takes the reset straight from the pin
  assign reset_n_sync = test_mode ? reset_n : second;

endmodule
