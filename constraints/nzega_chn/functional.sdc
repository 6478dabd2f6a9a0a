# ============================================================================
# functional.sdc
# Constraints of nzega_chn shared by the functional modes func and fast
# ============================================================================
# Times in ps, capacitance in fF. The mode's own file sets the dsp_clk period
# (dsp_period) and then reads this file; the two modes differ in nothing else.

if {![info exists dsp_period]} {
  error "functional.sdc: dsp_period is not set; read func.sdc or fast.sdc"
}

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set hclk_period 2500.0

# Planned mean insertion of this block's tree at SS, late derate included
set tree_insertion 555.0

# The chip's tree reaches the ADC interface and the demodulators at one
# absolute time per corner. TT and FF scale the SS figure by the delay of
# one stage of a repeated clock trunk at each corner.
set chip_edge {SS 595.0 TT 439.4 FF 338.3}

create_clock -name dsp_clk -period $dsp_period  [get_ports dsp_clk]
create_clock -name hclk    -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup 27.0 [get_clocks dsp_clk]
set_clock_uncertainty -setup 75.0 [get_clocks hclk]
set_clock_uncertainty -hold  8.0  [get_clocks {dsp_clk hclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
} else {
  # Until the tree is built, the planned insertion stands in for it, at
  # every register of the top and of the partitions. The timer takes the
  # tree that a partition's timing view holds off the ideal latency at its
  # clock pin, so the pins need no figure of their own.
  set_clock_latency $tree_insertion [get_clocks dsp_clk]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds the scan muxes and clock gate test pins off
set_case_analysis 0 [get_ports scan_en]
# Functional mode keeps the dsp_clk reset synchronizer in the path
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The top SRAMs have a typical view only, so their arcs carry 10% each way
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_32x46 */fakeregfile_64x64 */fakeram7_64x28 */fakeram7_256x32}]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells {*/fakeregfile_32x46 */fakeregfile_64x64 */fakeram7_64x28 */fakeram7_256x32}]

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# ----------------------------------------------------------------------------
# dsp_clk interfaces
# ----------------------------------------------------------------------------

# Chip offset
# Port delays count from this block's mean register arrival, so the chip
# ports add the offset from that mean to the chip's edge, measured in this
# session. Setup binds at the slowest corner and hold at the fastest, so a
# session that holds several corners takes the setup offset (input maxima)
# from the corner with the latest chip edge and the hold offset (output
# minima) from the one with the earliest. A session of one corner, as in
# sign-off, takes that corner's offset for both. Before the tree the ideal
# latency stands for the mean.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  if {[info exists ::env(SIGNOFF_CORNER)]} {
    set offset_corners [list $::env(SIGNOFF_CORNER)]
  } elseif {[info exists ::env(CORNER)]} {
    set offset_corners [list $::env(CORNER)]
  } elseif {[info exists ::timing_corners]} {
    set offset_corners $::timing_corners
  } else {
    error "functional.sdc: no corner for the chip offset, set SIGNOFF_CORNER, CORNER or timing_corners"
  }
  foreach corner $offset_corners {
    if {![dict exists $chip_edge $corner]} {
      error "functional.sdc: no chip edge for corner $corner"
    }
  }
  set by_edge [lsort -real -index 1 [lmap corner $offset_corners { list $corner [dict get $chip_edge $corner] }]]
  set setup_corner [lindex $by_edge end 0]
  set hold_corner  [lindex $by_edge 0 0]
  set setup_offset [expr {[dict get $chip_edge $setup_corner] - [mean_clock_arrival dsp_clk $setup_corner]}]
  set hold_offset  [expr {[dict get $chip_edge $hold_corner] - [mean_clock_arrival dsp_clk $hold_corner]}]
} else {
  set setup_offset [expr {[dict get $chip_edge SS] - $tree_insertion}]
  set hold_offset  $setup_offset
}
puts [format "functional.sdc: chip offset %.1f ps for setup, %.1f ps for hold" $setup_offset $hold_offset]

set dsp_outside [at_mean_arrival dsp_clk]

# Antenna inputs
set antenna_inputs [get_ports {ant0_* ant1_* ant2_* ant3_*}]
set_input_delay {*}$dsp_outside -max [expr {445.0 + $setup_offset}] $antenna_inputs
set_input_delay {*}$dsp_outside -min 0.0                           $antenna_inputs

# Channel stream
set channel_outputs [get_ports {chan_valid chan_id[*] chan_i[*] chan_q[*]}]
set_input_delay  {*}$dsp_outside -max [expr {355.0 + $setup_offset}] [get_ports chan_ready]
set_input_delay  {*}$dsp_outside -min 0.0                           [get_ports chan_ready]
set_output_delay {*}$dsp_outside -max 355.0                         $channel_outputs
set_output_delay {*}$dsp_outside -min [expr {-$hold_offset}]        $channel_outputs

# Scan inputs, idle in this mode, enter the chains at u_tree0's dsp_clk
# flops. The budget leaves the wire to u_tree0 inside the partition's own
# 400 ps.
set_input_delay {*}$dsp_outside -max 250.0 [get_ports scan_in[*]]
set_input_delay {*}$dsp_outside -min 0.0   [get_ports scan_in[*]]

# ----------------------------------------------------------------------------
# hclk interface
# ----------------------------------------------------------------------------

set ahb_budget   1100.0
set hclk_outside [at_mean_arrival hclk]

set ahb_inputs  [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp}]
set_input_delay  {*}$hclk_outside -max $ahb_budget $ahb_inputs
set_input_delay  {*}$hclk_outside -min 0.0         $ahb_inputs
set_output_delay {*}$hclk_outside -max $ahb_budget $ahb_outputs
set_output_delay {*}$hclk_outside -min 0.0         $ahb_outputs

# Scan outputs, idle in this mode, leave the chains from the top's hclk
# flops
set_output_delay {*}$hclk_outside -max $ahb_budget [get_ports scan_out[*]]
set_output_delay {*}$hclk_outside -min 0.0         [get_ports scan_out[*]]

# ----------------------------------------------------------------------------
# Asynchronous reset
# ----------------------------------------------------------------------------

set_input_delay {*}$dsp_outside 0.0 [get_ports dsp_rst_n]

# dsp_rst_n asserts asynchronously and is released through the two-flop
# synchronizer, so its path keeps a bound of one cycle and no removal check
set_max_delay $dsp_period -ignore_clock_latency -from [get_ports dsp_rst_n]
set_false_path -hold -from [get_ports dsp_rst_n]

# ----------------------------------------------------------------------------
# hclk and dsp_clk crossings
# ----------------------------------------------------------------------------

# The request level and the command it carries are held in hclk flops until
# the acknowledge returns, and the dsp_clk end takes them only behind the
# request synchronizer. Their paths into dsp_clk are bounded by one dsp_clk
# period and have no hold check.
set ahb_held [get_cells {u_ahb.request* u_ahb.command_*}]
set_max_delay $dsp_period -ignore_clock_latency -from $ahb_held -to [get_clocks dsp_clk]
set_false_path -hold -from $ahb_held -to [get_clocks dsp_clk]

# The acknowledge level, its error bit and the read data are held in dsp_clk
# flops until the request falls, and the hclk end takes them only behind the
# acknowledge synchronizer. Same bound and reason as above.
set dsp_held [get_cells {u_crossing.acknowledge* u_crossing.ack_error* u_crossing.ack_data*}]
set_max_delay $dsp_period -ignore_clock_latency -from $dsp_held -to [get_clocks hclk]
set_false_path -hold -from $dsp_held -to [get_clocks hclk]

# The hclk end's confirmation of a dsp_clk reset enters a two-flop
# synchronizer. Same bound, and no hold check.
set_max_delay $dsp_period -ignore_clock_latency -from [get_cells u_ahb.reset_confirm*] -to [get_clocks dsp_clk]
set_false_path -hold -from [get_cells u_ahb.reset_confirm*] -to [get_clocks dsp_clk]

# Each domain's reset reaches the other only at the asynchronous clear of a
# reset synchronizer there, which releases after two cycles of its own clock.
# On the dsp_clk side that is the crossing's open register. The clear path is
# bounded by one dsp_clk period and has no removal check. hresetn's bound
# adds its port budget, which the path counts from.
set_max_delay [expr {$ahb_budget + $dsp_period}] -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks dsp_clk]
set_false_path -hold -from [get_ports hresetn] -to [get_clocks dsp_clk]
set_max_delay $dsp_period -ignore_clock_latency -from [get_cells crossing_open*] -to [get_clocks hclk]
set_false_path -hold -from [get_cells crossing_open*] -to [get_clocks hclk]

# ----------------------------------------------------------------------------
# Scan lockup latches
# ----------------------------------------------------------------------------

# Each chain passes from its dsp_clk flops to its hclk flops through a
# lockup latch on dsp_clk. In this mode scan_en holds every scan input off,
# so the latch's path into an hclk flop is a crossing that carries no data.
# It is bounded by one dsp_clk period and has no hold check. The latches
# exist only once the chains are stitched.
set lockups [all_registers -level_sensitive -cells]
if {[llength $lockups]} {
  set_max_delay $dsp_period -ignore_clock_latency -from $lockups -to [get_clocks hclk]
  set_false_path -hold -from $lockups -to [get_clocks hclk]
}
