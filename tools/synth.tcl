# ============================================================================
# synth.tcl
# gatesyn synthesis of a level at SS
# ============================================================================

set top      $::env(DESIGN)
set out      $::env(SYNTH_DIR)
set lib_dir  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# RVT comes first because its INVBUF file sets the time unit (ps) and holds the
# port driver that the constraints name.
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $::env(MACROS) {
  read_liberty $lib_dir/$macro.lib
}

# Hardened partitions by their timing views; their RTL is not read, so each
# instance stays a box of that cell
if {[info exists ::env(BLOCK_LIBS)]} {
  foreach view $::env(BLOCK_LIBS) {
    read_liberty $view
  }
}

# DFFHQx4 has no scan twin, and the scan swap replaces every DFFHQN by an SDFH
# of the same drive, so neither the Q flop nor the scan flops are mapped here.
set_dont_use {DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_rtl -top $top {*}$::env(SYNTH_FILES)
set_reset_inputs $::env(RESET_INPUTS)

# Registers keep their names and are neither joined nor inverted, so that the
# RTL check pairs them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The level's flow settings go first, as in layout, where the constraints
# read figures from them (the latency held in a partition view)
if {[info exists ::env(FLOW_SETTINGS)]} {
  source $::env(FLOW_SETTINGS)
}
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize -stages $out/stages
report_results > $out/synth_results.rpt
report_cell_usage > $out/synth_cells.rpt
report_checks -path_count 20 > $out/synth_timing.rpt
write_netlist $out/synth.v
