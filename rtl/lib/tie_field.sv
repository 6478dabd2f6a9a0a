// ============================================================================
// tie_field.sv
// Constant field driven by kept tie cells
// ============================================================================

module tie_field #(
  parameter int               WIDTH = 8,
  parameter logic [WIDTH-1:0] VALUE = '0
) (
  output logic [WIDTH-1:0] value
);

  // One kit tie cell per bit, so that a metal-only change can move any bit
  // to a tie cell of the other polarity
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    if (VALUE[bit_index]) begin : g_high
      (* keep *) TIEHIx1_ASAP7_75t_R u_tie (
        .H (value[bit_index])
      );
    end else begin : g_low
      (* keep *) TIELOx1_ASAP7_75t_R u_tie (
        .L (value[bit_index])
      );
    end
  end

endmodule
