// ============================================================================
// TIEHIx1_ASAP7_75t_R.v
// Simulation model of the kit tie-high cell
// ============================================================================

// Used by the project's own simulation runs only; sign-off takes the kit's.
module TIEHIx1_ASAP7_75t_R (
  output wire H
);

  assign H = 1'b1;

endmodule
