# ============================================================================
# shift.sdc
# Scan shift mode constraints of nzega_chn
# ============================================================================
# Times in ps, capacitance in fF.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set shift_period 10000.0

# Planned insertion of this block's tree at SS
set tree_insertion 555.0

create_clock -name dsp_clk -period $shift_period [get_ports dsp_clk]
create_clock -name hclk    -period $shift_period [get_ports hclk]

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

# Shift mode selects the scan inputs of every flop and opens the clock gates
set_case_analysis 1 [get_ports scan_en]
# The tester drives the dsp_clk reset directly, bypassing its synchronizer
set_case_analysis 1 [get_ports test_mode]
# Both resets are held released while the chains shift
set_case_analysis 1 [get_ports {dsp_rst_n hresetn}]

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

# Every port gets 40% of the shift period from the tester, in each direction
set tester_budget [expr {0.4 * $shift_period}]

set dsp_outside [at_mean_arrival dsp_clk]

set dsp_inputs  [get_ports {ant0_* ant1_* ant2_* ant3_* chan_ready}]
set dsp_outputs [get_ports {chan_valid chan_id[*] chan_i[*] chan_q[*]}]
set_input_delay  {*}$dsp_outside -max $tester_budget $dsp_inputs
set_input_delay  {*}$dsp_outside -min 0.0            $dsp_inputs
set_output_delay {*}$dsp_outside -max $tester_budget $dsp_outputs
set_output_delay {*}$dsp_outside -min 0.0            $dsp_outputs

# ----------------------------------------------------------------------------
# hclk interface
# ----------------------------------------------------------------------------

set hclk_outside [at_mean_arrival hclk]

set ahb_inputs  [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp}]
set_input_delay  {*}$hclk_outside -max $tester_budget $ahb_inputs
set_input_delay  {*}$hclk_outside -min 0.0            $ahb_inputs
set_output_delay {*}$hclk_outside -max $tester_budget $ahb_outputs
set_output_delay {*}$hclk_outside -min 0.0            $ahb_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Each chain enters at u_tree0's dsp_clk flops and leaves from the top's
# hclk flops, so each port is timed on the clock of the flop behind it
set_input_delay  {*}$dsp_outside  -max $tester_budget [get_ports scan_in[*]]
set_input_delay  {*}$dsp_outside  -min 0.0            [get_ports scan_in[*]]
set_output_delay {*}$hclk_outside -max $tester_budget [get_ports scan_out[*]]
set_output_delay {*}$hclk_outside -min 0.0            [get_ports scan_out[*]]

# ----------------------------------------------------------------------------
# hclk and dsp_clk crossings
# ----------------------------------------------------------------------------

# Both clocks come from the tester with one waveform, so their paths are
# timed against each other. The chains cross only through the lockup
# latches, which open on the falling edge of dsp_clk and are timed with no
# exception, half a period for setup and for hold into the first hclk flop.
# Every other path between the clocks ends at a functional input
# that scan_en has deselected, or at a reset synchronizer's clear, and
# carries nothing while the chains shift. These paths keep a bound of one
# shift period and have no hold check.
set ahb_held [get_cells {u_ahb.request* u_ahb.command_*}]
set_max_delay $shift_period -ignore_clock_latency -from $ahb_held -to [get_clocks dsp_clk]
set_false_path -hold -from $ahb_held -to [get_clocks dsp_clk]

# The acknowledge side's held flops into hclk, for the same reason
set dsp_held [get_cells {u_crossing.acknowledge* u_crossing.ack_error* u_crossing.ack_data*}]
set_max_delay $shift_period -ignore_clock_latency -from $dsp_held -to [get_clocks hclk]
set_false_path -hold -from $dsp_held -to [get_clocks hclk]

# The hclk end's reset confirmation into its dsp_clk synchronizer, and the
# crossing's open register into the hclk reset synchronizer's clear, for the
# same reason
set_max_delay $shift_period -ignore_clock_latency -from [get_cells u_ahb.reset_confirm*] -to [get_clocks dsp_clk]
set_false_path -hold -from [get_cells u_ahb.reset_confirm*] -to [get_clocks dsp_clk]
set_max_delay $shift_period -ignore_clock_latency -from [get_cells crossing_open*] -to [get_clocks hclk]
set_false_path -hold -from [get_cells crossing_open*] -to [get_clocks hclk]
