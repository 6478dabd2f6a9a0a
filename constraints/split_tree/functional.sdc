# ============================================================================
# functional.sdc
# split_tree constraints shared by the functional modes func and fast
# ============================================================================

# Times in ps, capacitances in fF. Budgets are derived in the budgets document.
# The mode's own file sets the dsp_clk period (dsp_period) and the port
# budgets (port_budgets, a maximum and a minimum for each group of ports) and
# then reads this file, so that the two modes differ in nothing else.

foreach needed {dsp_period port_budgets} {
  if {![info exists $needed]} {
    error "functional.sdc: $needed is not set; read func.sdc or fast.sdc"
  }
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name dsp_clk -period $dsp_period [get_ports dsp_clk]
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
# Drive and load
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets against the mean register clock arrival
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival dsp_clk]

# Every port faces a register of the top, and the budgets come from the built
# top. The top registers each antenna beside the antenna pins. The link and
# scan outputs are held a little past the mean register arrival, because the
# top's link FIFOs and scan flops take them with a later clock.

# Reset
set_input_delay  {*}$outside -max [dict get $port_budgets rst_n max] [get_ports rst_n]
set_input_delay  {*}$outside -min [dict get $port_budgets rst_n min] [get_ports rst_n]

# Antenna
set antenna [get_ports {ant_valid ant_i[*] ant_q[*]}]
set_input_delay  {*}$outside -max [dict get $port_budgets antenna max] $antenna
set_input_delay  {*}$outside -min [dict get $port_budgets antenna min] $antenna

# Configuration
set configuration [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay  {*}$outside -max [dict get $port_budgets configuration max] $configuration
set_input_delay  {*}$outside -min [dict get $port_budgets configuration min] $configuration
set_output_delay {*}$outside -max [dict get $port_budgets cfg_rdata max] [get_ports {cfg_rdata[*]}]
set_output_delay {*}$outside -min [dict get $port_budgets cfg_rdata min] [get_ports {cfg_rdata[*]}]

# Link
set_input_delay  {*}$outside -max [dict get $port_budgets link_ready max] [get_ports link_ready]
set_input_delay  {*}$outside -min [dict get $port_budgets link_ready min] [get_ports link_ready]
set link [get_ports {link_valid link_data[*]}]
set_output_delay {*}$outside -max [dict get $port_budgets link max] $link
set_output_delay {*}$outside -min [dict get $port_budgets link min] $link

# Status
set status [get_ports {stat_drop[*] stat_slip}]
set_output_delay {*}$outside -max [dict get $port_budgets status max] $status
set_output_delay {*}$outside -min [dict get $port_budgets status min] $status

# Scan, left free in this mode so that the chains get hold repair. The top
# holds scan_en constant in both modes, so it keeps the planned 400 ps.
set_input_delay  {*}$outside -max [dict get $port_budgets scan_en max] [get_ports scan_en]
set_input_delay  {*}$outside -min [dict get $port_budgets scan_en min] [get_ports scan_en]
set_input_delay  {*}$outside -max [dict get $port_budgets scan_in max] [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min [dict get $port_budgets scan_in min] [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [dict get $port_budgets scan_out max] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min [dict get $port_budgets scan_out min] [get_ports {scan_out[*]}]
