module rfseq_sram (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic select0,
  input  logic write0,
  input  logic [3:0] mask0,
  input  logic [8:0] address0,
  input  logic [31:0] write_data0,
  output logic [31:0] read_data0,
  input  logic select1,
  input  logic [8:0] address1,
  output logic [31:0] read_data1
);

  logic enable0;
  logic enable1;
  logic [31:0] macro_data0;
  logic [31:0] macro_data1;
  logic read0;
  logic read1;
  logic selected0;
  logic clock_enable0;
  logic clock_enable1;
  logic macro_clk0;
  logic macro_clk1;
  logic capture_clk0;
  logic capture_clk1;

  assign enable0 = select0 & ~test_mode;
  assign enable1 = select1 & ~test_mode;

  // each port's clock runs in a selected cycle, in the cycle after it and throughout core reset, so that
  // the macro registers an inactive select before its clock stops and no word line stays on;
  // test_mode runs both clocks through the gates' test enable, with both selects held inactive
  assign clock_enable0 = enable0 | selected0 | ~rst_n;
  assign clock_enable1 = enable1 | read1 | ~rst_n;

  rfseq_clock_gate u_macro_gate0 (
    .clk(clk),
    .enable(clock_enable0),
    .test_enable(test_mode),
    .gated_clk(macro_clk0)
  );

  rfseq_clock_gate u_macro_gate1 (
    .clk(clk),
    .enable(clock_enable1),
    .test_enable(test_mode),
    .gated_clk(macro_clk1)
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0(macro_clk0),
    .csb0(~enable0),
    .web0(~write0),
    .wmask0(mask0),
    .addr0(address0),
    .din0(write_data0),
    .dout0(macro_data0),
    .clk1(macro_clk1),
    .csb1(~enable1),
    .addr1(address1),
    .dout1(macro_data1)
  );

  // read in flight, and port 0 selected in the last cycle for a read or a write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read0 <= 1'b0;
      read1 <= 1'b0;
      selected0 <= 1'b0;
    end else begin
      read0 <= select0 & ~write0;
      read1 <= select1;
      selected0 <= enable0;
    end
  end

  // bank output registers
  rfseq_clock_gate u_capture_gate0 (
    .clk(clk),
    .enable(read0),
    .test_enable(test_mode),
    .gated_clk(capture_clk0)
  );

  rfseq_clock_gate u_capture_gate1 (
    .clk(clk),
    .enable(read1),
    .test_enable(test_mode),
    .gated_clk(capture_clk1)
  );

  // dout is valid half a cycle after the read edge, so capture at the next rising edge
  always_ff @(posedge capture_clk0) begin
    read_data0 <= macro_data0;
  end

  always_ff @(posedge capture_clk1) begin
    read_data1 <= macro_data1;
  end

endmodule
