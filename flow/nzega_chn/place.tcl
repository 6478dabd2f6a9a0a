# ============================================================================
# place.tcl
# nzega_chn global and detailed placement
# ============================================================================

set design  nzega_chn
set out     $::env(STAGE_DIR)
source flow/$design/settings.tcl
source flow/common/platform.tcl
source flow/common/checks.tcl

read_lef     $::env(TREE_LEF)
read_liberty $::env(TREE_LIB)
read_db $out/floorplan.odb
watch_queries
read_sdc constraints/$design/func.sdc
check_unmatched
read_wire_parasitics
restrict_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $placement_density -random_seed $placement_seed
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

write_db      $out/place.odb
write_def     $out/place.def
write_verilog -remove_cells [list $tap_master] $out/place.v
