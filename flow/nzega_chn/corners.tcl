# ============================================================================
# corners.tcl
# nzega_chn views at the slow and fast corners
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
read_lef $::env(TREE_LEF)

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------
# Setup is repaired at SS and hold at SS and FF. The SRAMs have one view,
# which serves both corners. The partition has a view of each corner beside
# the SS view that make names.
set timing_corners {SS FF}
define_corners {*}$timing_corners
foreach corner {SS FF} {
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro $macros {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
  read_liberty -corner $corner [regsub {_SS\.lib$} $::env(TREE_LIB) _${corner}.lib]
}

proc restrict_cells {} {
  # Weak fractional drives and the Q-output flops, which have no scan twin
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}
  # The top's cells are a small share of the die, so repair may pay more
  # area for each picosecond than its default
  set_opt_config -area_per_period $::area_per_period
}

# The hold buffers give the most delay for their area, so hold repair alone
# may use them despite their fractional drive
proc repair_hold {margin percent} {
  set delay_cells {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin -max_buffer_percent $percent -warn_on_max_buffer_count
  set_dont_use $delay_cells
}

proc read_wire_parasitics {} {
  global platform
  source $platform/setRC.tcl
  # Clock wires run on M5, which has a third of the platform's clock value
  set_wire_rc -clock -layer M5
}

# ----------------------------------------------------------------------------
# Partition latency
# ----------------------------------------------------------------------------
# The routed partition publishes its SS latency, minimum, maximum and mean,
# in its SS timing view, which the top is built against.
source flow/common/latency.tcl

# Late rising transition at the partition clock pins, and the one that the
# partition's SS view publishes its latency at
proc partition_pin_transition {} {
  tcl::mathfunc::max {*}[lmap pin [get_pins u_tree*/dsp_clk] { get_property $pin slew_max_rise }]
}

proc published_pin_transition {} {
  published_transition $::env(TREE_LIB) SS
}

proc partition_latency {} {
  set latency [published_latency $::env(TREE_LIB) SS]
  puts [format "latency: partition publishes %.1f to %.1f ps, mean %.1f ps, at SS (%s)" {*}$latency $::env(TREE_LIB)]
  return $latency
}
