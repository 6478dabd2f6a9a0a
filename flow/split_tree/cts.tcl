# ============================================================================
# cts.tcl
# split_tree clock tree, hold and setup repair
# ============================================================================

set design  split_tree
set out     $::env(STAGE_DIR)
set corners {SS FF}
source flow/$design/settings.tcl
source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/spares.tcl
source flow/common/clock.tcl
file delete $out/cts_clock.rpt

read_db $out/place.odb
read_sdc $::flow_sdc
read_wire_parasitics
restrict_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The tree is estimated on M5, where its trunks run, because the platform's
# default clock wire is nearly three times as resistive.
set_wire_rc -clock -layer $clock_wire_layer

# The builder would give the SRAMs a tree of their own and clock them early,
# so their clock pins stay off the net until the register tree stands.
set sram_clocks [detach_macro_clocks $clock_port]
release_spare_flops
set spare_clocks [detach_spare_clocks]

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter

attach_macro_clocks $sram_clocks $clock_port $clock_macro_buffer $clock_macro_levels_up

# The builder places its root at the middle of the sinks, and the wire from
# the port to it would load the top's clock pin with twice the capacitance.
# A buffer beside the port takes that wire.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set pin_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set core  [$block getCoreArea]
set port_x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - round(2.0 * $dbu)) / double($dbu)}]
set port_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
insert_buffer -buffer_cell $clock_port_buffer -net $clock_port -location [list $port_x $port_y] \
  -buffer_name clock_port_buffer -net_name clock_port_net
detailed_placement
estimate_parasitics -placement

attach_spare_clocks $spare_clocks
hold_spare_flops

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------
# Port budgets now count from the mean register arrival.
set ::clock_tree_built 1
read_sdc $::flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree $out/cts_clock.rpt "after the tree"

# ----------------------------------------------------------------------------
# Repair, setup first, then hold at SS and FF
# ----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold_with_delay_cells $hold_margin [get_ports {ant_valid ant_i[*] ant_q[*]}]
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# 1.2 GHz grade by threshold voltage and pin swaps
# ----------------------------------------------------------------------------
read_sdc $::grade_sdc
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -sequence {vt_swap swap}
read_sdc $::flow_sdc
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
check_placement
check_macros
check_supplies

report_clock_tree $out/cts_clock.rpt "after repair"
report_hold_cells $out/cts_hold.rpt
report_stage_timing $out/cts_timing.rpt

check_spares $out/spares.txt
write_db  $out/cts.odb
write_def $out/cts.def
