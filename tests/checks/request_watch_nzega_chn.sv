// ============================================================================
// request_watch_nzega_chn.sv
// Two-sample request rule at the AHB end
// ============================================================================

// The top testbench carries no timescale of its own. This file is read just
// before it, so the timescale below is the bench's too.
`timescale 1ns/1ps

// The hclk end may raise a new request only after two consecutive hclk
// samples of the synchronized acknowledge have read low out of reset. A
// request raised after one low sample changes no port, because the
// acknowledge has already fallen, so the rule is watched where it acts.
module request_watch_nzega_chn (
  input logic hclk,
  input logic hresetn,
  input logic request,
  input logic ack_sync
);

  int   quiet_edges;
  int   raised;
  logic request_seen;

  initial begin
    quiet_edges  = 0;
    raised       = 0;
    request_seen = 1'b0;
  end

  // Low samples since the last high one or reset
  always @(posedge hclk) begin
    if (hresetn !== 1'b1 || ack_sync !== 1'b0) begin
      quiet_edges = 0;
    end else if (quiet_edges < 2) begin
      quiet_edges++;
    end
  end

  // Request as each edge leaves it
  always @(negedge hclk) begin
    if (request === 1'b1 && request_seen === 1'b0) begin
      raised++;
      if (quiet_edges < 2) begin
        $display("BENCH FAIL at %0.3f ns: request raised after %0d low acknowledge samples",
                 $realtime, quiet_edges);
        $error("request raised after %0d low acknowledge samples", quiet_edges);
      end
    end
    request_seen = request;
  end

  final begin
    $display("REQUEST WATCH %0d requests raised", raised);
  end

endmodule

bind chn_ahb request_watch_nzega_chn u_request_watch (
  .hclk     (hclk),
  .hresetn  (hresetn),
  .request  (request),
  .ack_sync (ack_sync)
);
