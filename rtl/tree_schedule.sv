// ============================================================================
// tree_schedule.sv
// Antenna slot schedule and re-alignment
// ============================================================================

module tree_schedule (
  input  logic clk,
  input  logic rst_n,
  input  logic ant_valid,
  output logic slot,
  output logic restart,
  output logic stat_slip
);

  logic running;
  logic between;
  logic missed;
  logic slot_cycle;
  logic realign;
  logic slip;

  // A valid between slots starts a new sequence only after a missed slot
  assign slot_cycle = running && !between;
  assign realign    = running && between && missed && ant_valid;
  assign restart    = (!running && ant_valid) || realign;
  assign slot       = slot_cycle || restart;
  assign slip       = realign || (slot_cycle && !ant_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running   <= 1'b0;
      between   <= 1'b0;
      missed    <= 1'b0;
      stat_slip <= 1'b0;
    end else begin
      stat_slip <= slip;
      if (slot) begin
        running <= 1'b1;
        between <= 1'b1;
        missed  <= !ant_valid;
      end else begin
        between <= 1'b0;
      end
    end
  end

endmodule
