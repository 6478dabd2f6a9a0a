// ============================================================================
// TIELOx1_ASAP7_75t_R.v
// Simulation model of the kit tie-low cell
// ============================================================================

// Used by the project's own simulation runs only; sign-off takes the kit's.
module TIELOx1_ASAP7_75t_R (
  output wire L
);

  assign L = 1'b0;

endmodule
