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

# Latency held in the partitions' timing views: the published figure, unless
# the flow reads views of an earlier stage and says what they hold
set partition_latency 250.0
if {[info exists ::partition_view_latency]} {
  set partition_latency $::partition_view_latency
}

create_clock -name dsp_clk -period $shift_period [get_ports dsp_clk]
create_clock -name hclk    -period $shift_period [get_ports hclk]

set_clock_uncertainty -setup 27.0 [get_clocks dsp_clk]
set_clock_uncertainty -setup 75.0 [get_clocks hclk]
set_clock_uncertainty -hold  8.0  [get_clocks {dsp_clk hclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
} else {
  # Until the tree is built, the planned insertion stands in for it. The
  # partitions' timing views hold their own latency, so their clock pins
  # get only the top trunk's share.
  set_clock_latency $tree_insertion [get_clocks dsp_clk]
  set_clock_latency [expr {$tree_insertion - $partition_latency}] [get_pins u_tree*/dsp_clk]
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

set dsp_inputs  [get_ports {ant0_* ant1_* ant2_* ant3_* chan_ready scan_in[*]}]
set dsp_outputs [get_ports {chan_valid chan_id[*] chan_i[*] chan_q[*] scan_out[*]}]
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
