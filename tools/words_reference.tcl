# ============================================================================
# words_reference.tcl
# Synthesis rerun that also writes the words reference
# ============================================================================

# The level's own synthesis script runs unchanged, so its netlist must come
# out the same as the build's, byte for byte, for the register names to fit
rename synthesize synthesize_netlist
proc synthesize {args} {
  synthesize_netlist {*}$args -words $::env(SYNTH_DIR)/words.v
}

source [file dirname [info script]]/synth.tcl
