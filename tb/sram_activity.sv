// Counts, in a bench run, the core cycles in which each SRAM port's clock must run under the gating rule
// of the specification (section SRAM clock gating): a selected cycle, the cycle after it, and every cycle
// of core reset. Bound into each SRAM wrapper; the counts are printed when the run ends.
// Used for the power estimate only; the bench itself is not changed.
module sram_activity (
  input logic clk,
  input logic rst_n,
  input logic test_mode,
  input logic select0,
  input logic select1
);

  longint cycles;
  longint reset_cycles;
  longint selected0;
  longint selected1;
  longint needed0;
  longint needed1;
  logic last0;
  logic last1;

  initial begin
    cycles = 0;
    reset_cycles = 0;
    selected0 = 0;
    selected1 = 0;
    needed0 = 0;
    needed1 = 0;
    last0 = 1'b0;
    last1 = 1'b0;
  end

  // the enable seen by the edge at the end of the cycle
  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (rst_n !== 1'b1)
      reset_cycles <= reset_cycles + 1;
    if (select0 === 1'b1 && test_mode !== 1'b1)
      selected0 <= selected0 + 1;
    if (select1 === 1'b1 && test_mode !== 1'b1)
      selected1 <= selected1 + 1;
    if ((select0 === 1'b1 && test_mode !== 1'b1) || last0 || rst_n !== 1'b1)
      needed0 <= needed0 + 1;
    if ((select1 === 1'b1 && test_mode !== 1'b1) || last1 || rst_n !== 1'b1)
      needed1 <= needed1 + 1;
    last0 <= select0 === 1'b1 && test_mode !== 1'b1;
    last1 <= select1 === 1'b1 && test_mode !== 1'b1;
  end

  final begin
    $display("ACTIVITY %m cycles %0d reset %0d selected0 %0d needed0 %0d selected1 %0d needed1 %0d",
      cycles, reset_cycles, selected0, needed0, selected1, needed1);
  end

endmodule

bind rfseq_sram sram_activity u_activity (
  .clk(clk),
  .rst_n(rst_n),
  .test_mode(test_mode),
  .select0(select0),
  .select1(select1)
);
