# ============================================================================
# clock_pin.tcl
# Clock pin transition of the published latency
# ============================================================================

# The latency is published at the late rising transition that the built top
# delivers at the four partition dsp_clk pins in flat timing, the worst of
# the four rounded up to the next whole picosecond, plus 1 ps because the
# top is rebuilt against the views that these figures make. The clock report
# fails where the top delivers more than this. Times are in ps.
set pin_transition {
  SS 20.0
  TT 15.0
  FF 12.0
}
