# ============================================================================
# shift.sdc
# split_tree scan shift mode constraints
# ============================================================================

# Times in ps, capacitances in fF. Budgets are derived in the budgets document.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name dsp_clk -period 10000 [get_ports dsp_clk]
set_clock_uncertainty -setup 27 [get_clocks dsp_clk]
set_clock_uncertainty -hold  8  [get_clocks dsp_clk]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The history SRAMs have a typical view only, so their arcs get twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift holds scan_en high for its whole length, which selects the scan inputs
# of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets against the mean register clock arrival
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival dsp_clk]

# Scan chains
set_input_delay  {*}$outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0    [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0    [get_ports {scan_out[*]}]

# Functional ports
set inputs  [get_ports {rst_n ant_valid ant_i[*] ant_q[*] cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] link_ready}]
set outputs [get_ports {cfg_rdata[*] link_valid link_data[*] stat_drop[*] stat_slip}]
set_input_delay  {*}$outside -max 4000 $inputs
set_input_delay  {*}$outside -min 0    $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0    $outputs
