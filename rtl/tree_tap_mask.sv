// ============================================================================
// tree_tap_mask.sv
// Zero history taps older than the sequence
// ============================================================================

// In even period 2m the taps x[2m-2k] are set for m >= k and x[2m-5] for
// m >= 3. Older words still hold samples of a past sequence.
module tree_tap_mask
  import nzega_pkg::*;
(
  input  logic [2:0]              age,
  input  logic [2*DATA_BITS-1:0]  x2,
  input  logic [2*DATA_BITS-1:0]  x4,
  input  logic [2*DATA_BITS-1:0]  x5,
  input  logic [2*DATA_BITS-1:0]  x6,
  input  logic [2*DATA_BITS-1:0]  x8,
  input  logic [2*DATA_BITS-1:0]  x10,
  output logic [2*DATA_BITS-1:0]  tap2,
  output logic [2*DATA_BITS-1:0]  tap4,
  output logic [2*DATA_BITS-1:0]  tap5,
  output logic [2*DATA_BITS-1:0]  tap6,
  output logic [2*DATA_BITS-1:0]  tap8,
  output logic [2*DATA_BITS-1:0]  tap10
);

  assign tap2  = (age >= 3'd1) ? x2 : '0;
  assign tap4  = (age >= 3'd2) ? x4 : '0;
  assign tap5  = (age >= 3'd3) ? x5 : '0;
  assign tap6  = (age >= 3'd3) ? x6 : '0;
  assign tap8  = (age >= 3'd4) ? x8 : '0;
  assign tap10 = (age >= 3'd5) ? x10 : '0;

endmodule
