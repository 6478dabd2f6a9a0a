// ============================================================================
// nzega_pkg.sv
// Shared sizes and constants of Nzega-CHN
// ============================================================================

package nzega_pkg;

  // Tree size. Six stages are the fewest that carry 64 channels at one
  // sample per cycle: a stage-5 bin takes 1/32 of the output, so five stages
  // would cap a legal plan at 32 channels.
  localparam int STAGES      = 6;
  localparam int NUM_ENTRIES = (1 << (STAGES + 1)) - 2;
  localparam int MERGE_DEPTH = 1 << (STAGES - 1);

  // Word widths
  localparam int DATA_BITS   = 16;
  localparam int LINK_BITS   = 20;
  localparam int SUM_BITS    = 27;
  localparam int CHAN_BITS   = 6;
  localparam int WORD_BITS   = CHAN_BITS + 2 * LINK_BITS;
  localparam int OUT_BITS    = 18;
  localparam int CFG_ADDR_BITS = 8;
  localparam int CFG_DATA_BITS = CHAN_BITS + 1;

  // Half-band prototype, units of 1/1024
  localparam int TAP_OUTER   = 18;
  localparam int TAP_MIDDLE  = -73;
  localparam int TAP_INNER   = 311;
  localparam int TAP_CENTRE  = 512;
  localparam int TAP_DIAGONAL = 362;

  // Channel tables
  localparam int CHANNELS    = 64;
  localparam int PHASE_BITS  = 24;
  localparam int FREQ_BITS   = 28;

endpackage
