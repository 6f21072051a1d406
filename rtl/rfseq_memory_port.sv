module rfseq_memory_port (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic active_half,
  input  logic refuse,
  output logic write_pipeline_empty,
  input  logic memory_request_valid,
  input  logic memory_request_write,
  input  logic [3:0] memory_request_macro,
  input  logic [7:0] memory_request_row,
  input  logic [3:0] memory_request_strobe,
  input  logic [31:0] memory_request_data,
  output logic memory_response_valid,
  output logic memory_response_error,
  output logic [31:0] memory_response_data,
  output logic [9:0] select0,
  output logic [9:0] write0,
  output logic [9:0][3:0] mask0,
  output logic [9:0][8:0] address0,
  output logic [9:0][31:0] write_data0,
  input  logic [9:0][31:0] read_data0
);

  logic busy;
  logic take;
  logic refused;
  logic [3:0] access_macro;
  logic [31:0] selected_data;
  logic sampled;
  logic captured;
  logic response_clk;

  // new request, taken once per level of memory_request_valid
  assign take = memory_request_valid & ~busy;
  assign refused = memory_request_write & refuse;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      memory_response_valid <= 1'b0;
      memory_response_error <= 1'b0;
      sampled <= 1'b0;
      captured <= 1'b0;
    end else begin
      busy <= take | (busy & ~(memory_response_valid & ~memory_request_valid));
      memory_response_valid <= (take & refused) | captured | (memory_response_valid & memory_request_valid);
      if (take) begin
        memory_response_error <= refused;
      end
      sampled <= |select0;
      captured <= sampled;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      access_macro <= memory_request_macro;
    end
  end

  // port 0 registers, one set per macro
  for (genvar m = 0; m < 10; m++) begin : macro
    logic enable;
    logic gated_clk;
    logic write;
    logic [3:0] mask;
    logic [8:0] address;
    logic [31:0] data;

    assign enable = take & (memory_request_macro == 4'(m));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        select0[m] <= 1'b0;
      end else begin
        select0[m] <= enable & ~refused;
      end
    end

    rfseq_clock_gate u_gate (
      .clk(clk),
      .enable(enable),
      .test_enable(test_mode),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      write <= memory_request_write;
      mask <= memory_request_strobe;
      address <= {~active_half, memory_request_row};
      data <= memory_request_data;
    end

    assign write0[m] = write;
    assign mask0[m] = mask;
    assign address0[m] = address;
    assign write_data0[m] = data;
  end

  // a write is in flight until the macro has sampled it
  assign write_pipeline_empty = ~|(select0 & write0);

  // readback
  rfseq_clock_gate u_response_gate (
    .clk(clk),
    .enable(captured),
    .test_enable(test_mode),
    .gated_clk(response_clk)
  );

  always_comb begin
    selected_data = 32'd0;
    for (int index = 0; index < 10; index++) begin
      if (access_macro == 4'(index)) begin
        selected_data = read_data0[index];
      end
    end
  end

  always_ff @(posedge response_clk) begin
    memory_response_data <= selected_data;
  end

endmodule
