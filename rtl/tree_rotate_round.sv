// ============================================================================
// tree_rotate_round.sv
// Signed sum, rounding and saturation to link format
// ============================================================================

module tree_rotate_round
  import nzega_pkg::*;
(
  input  logic signed [SUM_BITS-1:0]  first,
  input  logic signed [SUM_BITS-1:0]  second,
  input  logic                        negate_first,
  input  logic                        negate_second,
  output logic signed [LINK_BITS-1:0] link
);

  localparam logic signed [LINK_BITS-1:0] LINK_MAX = (1 <<< (LINK_BITS - 1)) - 1;

  logic [SUM_BITS-1:0]         first_term;
  logic [SUM_BITS-1:0]         second_term;
  logic signed [SUM_BITS-1:0]  sum;
  logic signed [LINK_BITS:0]   shifted;

  // Negation as inversion plus a carry, with the rounding constant 32
  assign first_term  = first ^ {SUM_BITS{negate_first}};
  assign second_term = second ^ {SUM_BITS{negate_second}};
  assign sum         = first_term + second_term + SUM_BITS'(negate_first) + SUM_BITS'(negate_second) + SUM_BITS'(32);
  assign shifted     = (LINK_BITS + 1)'(sum >>> 6);

  // Symmetric saturation
  always_comb begin
    if (shifted > (LINK_BITS + 1)'(LINK_MAX)) begin
      link = LINK_MAX;
    end else if (shifted < -(LINK_BITS + 1)'(LINK_MAX)) begin
      link = -LINK_MAX;
    end else begin
      link = shifted[LINK_BITS-1:0];
    end
  end

endmodule
