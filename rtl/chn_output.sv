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
  logic [3:0]             outstanding_base;
  logic                   skid_empty;
  logic                   accept;
  logic                   have_sample;
  logic                   push_taken;
  logic                   push_held;
  logic                   output_clk;

  // Transfer decision
  // chan_ready arrives late in the cycle, so each state that it decides is
  // computed for a transfer (taken) and for a held sample, and chan_ready
  // selects last. Without a valid sample in the output register every cycle
  // counts as a transfer.
  assign skid_empty  = skid_count == '0;
  assign accept      = ~chan_valid | chan_ready;
  assign have_sample = ~skid_empty | out_valid;
  assign push_taken  = out_valid & ~skid_empty;
  assign push_held   = out_valid;

  logic [3:0] count_taken, count_held, count_next;
  logic [2:0] write_taken, write_held, write_next;
  logic [2:0] read_taken, read_next;
  logic [3:0] outstanding_taken, outstanding_next;
  logic       credit_taken, credit_held, credit_next;
  logic       valid_next;

  assign count_taken       = skid_count + {3'd0, push_taken} - {3'd0, ~skid_empty};
  assign count_held        = skid_count + {3'd0, push_held};
  assign write_taken       = write_pointer + {2'd0, push_taken};
  assign write_held        = write_pointer + {2'd0, push_held};
  assign read_taken        = read_pointer + {2'd0, ~skid_empty};
  assign outstanding_base  = outstanding + {3'd0, issue} - {3'd0, out_discard};
  assign outstanding_taken = outstanding_base - {3'd0, have_sample};
  assign credit_taken      = outstanding_taken < 4'(DEPTH);
  assign credit_held       = outstanding_base < 4'(DEPTH);

  always_comb begin
    if (accept) begin
      count_next       = count_taken;
      write_next       = write_taken;
      read_next        = read_taken;
      outstanding_next = outstanding_taken;
      credit_next      = credit_taken;
      valid_next       = have_sample;
    end else begin
      count_next       = count_held;
      write_next       = write_held;
      read_next        = read_pointer;
      outstanding_next = outstanding_base;
      credit_next      = credit_held;
      valid_next       = chan_valid;
    end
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
      credit_ok     <= credit_next;
      skid_count    <= count_next;
      write_pointer <= write_next;
      read_pointer  <= read_next;
      chan_valid    <= valid_next;
    end
  end

  // Skid entries
  for (genvar k = 0; k < DEPTH; k++) begin : gen_skid
    logic write_here;

    assign write_here = write_pointer == 3'(k);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (accept ? push_taken && write_here : push_held && write_here),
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
