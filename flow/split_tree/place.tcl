# ============================================================================
# place.tcl
# split_tree scan stitching and placement
# ============================================================================

set design  split_tree
set out     $::env(STAGE_DIR)
source flow/$design/settings.tcl
source flow/common/platform.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl
source flow/common/spares.tcl

read_db $out/floorplan.odb
watch_queries
read_sdc $::flow_sdc
check_unmatched
read_wire_parasitics
restrict_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# A first placement by wire length alone gives the flop locations that the
# chains follow.
global_placement -density $placement_density -random_seed $placement_seed -skip_routability
stitch_scan_chains $scan_chains $scan_band scan_in scan_out BUFx2_ASAP7_75t_R
global_connect
hold_spare_flops

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -skip_initial_place -density $placement_density \
  -random_seed $placement_seed

# Sign-off wants a buffer between each switching input and its logic, and
# repair leaves some inputs bare, so every input gets one here
buffer_ports -inputs
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
check_placement
check_constrained
check_macros
check_supplies

report_worst_slack -max -digits 1 > $out/place_timing.rpt
report_tns -digits 1 >> $out/place_timing.rpt
report_worst_slack -min -digits 1 >> $out/place_timing.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 >> $out/place_timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $out/place_timing.rpt
report_design_area >> $out/place_timing.rpt
report_worst_slack -max -digits 1
report_tns -digits 1

check_spares $out/spares.txt
write_db      $out/place.odb
write_def     $out/place.def
write_verilog -remove_cells [list $tap_master] $out/place.v
