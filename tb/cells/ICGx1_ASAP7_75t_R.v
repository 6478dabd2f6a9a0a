// ============================================================================
// ICGx1_ASAP7_75t_R.v
// Simulation model of the kit clock gate
// ============================================================================

// Used by the project's own simulation runs only; sign-off takes the kit's.
module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latched;

  always @(*) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
