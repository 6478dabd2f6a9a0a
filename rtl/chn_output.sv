// ============================================================================
// chn_output.sv
// Output register, skid buffer and issue credit
// ============================================================================

module chn_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Pipeline
  input  logic        issue,
  input  logic        out_valid,
  input  logic        out_discard,
  input  logic [41:0] out_data,
  output logic        credit_ok,

  // Channel stream
  output logic        chan_valid,
  output logic [5:0]  chan_id,
  output logic [17:0] chan_i,
  output logic [17:0] chan_q,
  input  logic        chan_ready
);

  // Samples issued and not yet in the output register never exceed the skid depth
  localparam int DEPTH = 8;

  logic [DEPTH-1:0][41:0] skid;
  logic [DEPTH-1:0]       skid_clk;
  logic [2:0]             write_pointer;
  logic [2:0]             read_pointer;
  logic [3:0]             skid_count;
  logic [3:0]             outstanding;
  logic [3:0]             outstanding_next;
  logic                   skid_empty;
  logic                   accept;
  logic                   take_skid;
  logic                   take_direct;
  logic                   push;
  logic                   output_clk;

  // Output register hand-off
  assign skid_empty  = skid_count == '0;
  assign accept      = ~chan_valid | chan_ready;
  assign take_skid   = accept & ~skid_empty;
  assign take_direct = accept & skid_empty & out_valid;
  assign push        = out_valid & ~take_direct;

  // Credit
  always_comb begin
    outstanding_next = outstanding + {3'd0, issue};
    outstanding_next = outstanding_next - {3'd0, out_discard};
    outstanding_next = outstanding_next - {3'd0, take_skid | take_direct};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding   <= '0;
      credit_ok     <= 1'b0;
      skid_count    <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
      chan_valid    <= 1'b0;
    end else begin
      outstanding   <= outstanding_next;
      credit_ok     <= outstanding_next < 4'(DEPTH);
      skid_count    <= skid_count + {3'd0, push} - {3'd0, take_skid};
      write_pointer <= write_pointer + {2'd0, push};
      read_pointer  <= read_pointer + {2'd0, take_skid};
      if (accept) begin
        chan_valid <= ~skid_empty | out_valid;
      end
    end
  end

  // Skid entries
  for (genvar k = 0; k < DEPTH; k++) begin : gen_skid
    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 3'(k)),
      .test_enable (scan_en),
      .gated_clk   (skid_clk[k])
    );

    logic [41:0] entry;

    always_ff @(posedge skid_clk[k]) begin
      entry <= out_data;
    end

    assign skid[k] = entry;
  end

  // Output register
  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    {chan_id, chan_i, chan_q} <= skid_empty ? out_data : skid[read_pointer];
  end

endmodule
