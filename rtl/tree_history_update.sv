// ============================================================================
// tree_history_update.sv
// Next history word of one branch
// ============================================================================

// Word slots of 32 bits, {i, q}: 0 to 4 hold x[2m-2] to x[2m-10] (even
// phase, newest first), 5 to 7 hold x[2m-1], x[2m-3] and x[2m-5].
module tree_history_update
  import nzega_pkg::*;
(
  input  logic [255:0]            history,
  input  logic [2*DATA_BITS-1:0]  sample,
  input  logic                    odd,
  output logic [255:0]            updated
);

  // Even phase shifts in slot 0, odd phase in slot 5
  always_comb begin
    updated = history;
    if (odd) begin
      updated[255:192] = history[223:160];
      updated[191:160] = sample;
    end else begin
      updated[159:32]  = history[127:0];
      updated[31:0]    = sample;
    end
  end

endmodule
