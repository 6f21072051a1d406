module rfseq_bank_crossbar (
  input  logic            clk,
  input  logic            rst_n,

  // channel requests, bank = address bits 2:0
  input  logic [7:0]       request,
  input  logic [7:0]       request_half,
  input  logic [7:0][10:0] request_address,
  output logic [7:0]       grant,
  output logic [7:0][31:0] channel_data,

  // combined first fetch of a fired event
  input  logic            first_valid,
  input  logic            first_half,
  input  logic [10:0]     first_address,
  output logic [31:0]     first_data,

  // port 1 of the waveform banks
  output logic [7:0]       bank_select,
  output logic [7:0][8:0]  bank_address,
  input  logic [7:0][31:0] bank_data
);

  logic [7:0][7:0] winner;
  logic [7:0]      granted;
  logic [7:0][2:0] route;
  logic [2:0]      first_route;

  // bit i is set when any bit below i is set
  function automatic logic [7:0] below(input logic [7:0] bits);
    below[0] = 1'b0;
    for (int i = 1; i < 8; i++) begin
      below[i] = below[i-1] | bits[i-1];
    end
  endfunction

  function automatic logic [7:0] lowest(input logic [7:0] bits);
    lowest = bits & ~below(bits);
  endfunction

  // one arbiter per bank: first fetch, then round robin
  for (genvar b = 0; b < 8; b++) begin : bank
    logic [7:0] candidates;
    logic [7:0] above;
    logic [7:0] upper;
    logic       first_here;
    logic [8:0] chosen;

    for (genvar c = 0; c < 8; c++) begin : channel
      assign candidates[c] = request[c] & (request_address[c][2:0] == 3'(b));
    end

    assign first_here = first_valid & (first_address[2:0] == 3'(b));
    assign upper = candidates & above;
    assign winner[b] = first_here ? 8'd0 : lowest(|upper ? upper : candidates);

    always_comb begin
      chosen = 9'd0;
      for (int c = 0; c < 8; c++) begin
        chosen = chosen | ({9{winner[b][c]}} & {request_half[c], request_address[c][10:3]});
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_select[b] <= 1'b0;
        above <= 8'd0;
      end else begin
        bank_select[b] <= first_here | (|candidates);
        if (|winner[b]) begin
          above <= below(winner[b]);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (first_here) begin
        bank_address[b] <= {first_half, first_address[10:3]};
      end else if (|candidates) begin
        bank_address[b] <= chosen;
      end
    end
  end

  // grants back to the channels in the same cycle
  always_comb begin
    granted = 8'd0;
    for (int b = 0; b < 8; b++) begin
      granted = granted | winner[b];
    end
  end

  assign grant = granted;

  // read data routes
  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (granted[c]) begin
        route[c] <= request_address[c][2:0];
      end
    end
    if (first_valid) begin
      first_route <= first_address[2:0];
    end
  end

  for (genvar c = 0; c < 8; c++) begin : channel
    assign channel_data[c] = bank_data[route[c]];
  end

  assign first_data = bank_data[first_route];

endmodule
