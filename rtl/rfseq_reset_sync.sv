module rfseq_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset_n_sync
);

  logic first;
  logic second;

  always_ff @(posedge clk) begin
    first <= reset_n;
    second <= first;
  end

  // scan takes the reset straight from the pin
  assign reset_n_sync = test_mode ? reset_n : second;

endmodule
