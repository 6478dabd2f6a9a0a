// ============================================================================
// chn_arbiter.sv
// Round-robin choice among the link FIFOs
// ============================================================================

module chn_arbiter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] not_empty,
  input  logic       credit_ok,
  output logic [3:0] grant,
  output logic       issue
);

  logic [1:0] last;
  logic [1:0] candidate;
  logic [1:0] chosen;
  logic [3:0] request;

  // Search starts after the partition served last
  always_comb begin
    request = not_empty & {4{credit_ok}};
    grant   = '0;
    chosen  = last;
    for (int offset = 3; offset >= 0; offset--) begin
      candidate = last + 2'(offset) + 2'd1;
      if (request[candidate]) begin
        chosen = candidate;
      end
    end
    if (request != '0) begin
      grant[chosen] = 1'b1;
    end
  end

  assign issue = request != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= 2'd3;
    end else if (issue) begin
      last <= chosen;
    end
  end

endmodule
