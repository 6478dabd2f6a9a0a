# ============================================================================
# place.tcl
# nzega_chn global and detailed placement
# ============================================================================

set design  nzega_chn
set out     $::env(STAGE_DIR)
source flow/$design/settings.tcl
source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/spares.tcl
source flow/$design/scan.tcl
source flow/$design/budgets.tcl

read_lef     $::env(TREE_LEF)
read_liberty $::env(TREE_LIB)
read_db $out/floorplan.odb
watch_queries
read_sdc $::flow_sdc
check_unmatched
apply_partition_budgets SS
read_wire_parasitics
restrict_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Scan chains and scan_en tree
# ----------------------------------------------------------------------------
# A first placement by wire length alone gives the flop locations that the
# chains and the scan_en groups follow.
global_placement -density $placement_density -random_seed $placement_seed -skip_routability
stitch_top_chains $scan_chains $scan_band $partition_order scan_in scan_out $lockup_master $scan_buffer
build_enable_tree scan_en $scan_en_leaf_size $scan_en_branch_size $scan_en_buffer
global_connect
hold_spare_flops

# The lockup latches' exceptions match only once the chains stand
read_sdc $::flow_sdc

# Every port that switches meets a buffer of its own. The clocks and the
# inputs under case analysis (scan_en, test_mode) are left out by the
# command.
buffer_ports

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -skip_initial_place -density $placement_density \
  -random_seed $placement_seed
estimate_parasitics -placement
repair_design
detailed_placement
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
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 >> $out/place_timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $out/place_timing.rpt
report_design_area >> $out/place_timing.rpt
report_worst_slack -max -digits 1
report_tns -digits 1

check_spares $out/spares.txt
write_db      $out/place.odb
write_def     $out/place.def
write_verilog -remove_cells [list $tap_master] $out/place.v
