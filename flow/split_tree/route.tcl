# ============================================================================
# route.tcl
# split_tree global and detailed routing, fill
# ============================================================================

set design  split_tree
set out     $::env(STAGE_DIR)
set corners {SS FF}
source flow/$design/settings.tcl
source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/spares.tcl
source flow/common/clock.tcl

read_db $out/cts.odb
set ::clock_tree_built 1
read_sdc $::flow_sdc
set_propagated_clock [all_clocks]
read_wire_parasitics
set_wire_rc -clock -layer $clock_wire_layer
restrict_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
# Overflow stops the stage here, before detailed routing.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
global_route -congestion_report_file $out/route_congestion.rpt
estimate_parasitics -global_routing
# The reference register of the port budgets is taken again on the global
# routes, and the parasitics estimated once more after the constraints,
# because the timer takes a load set after them wrongly
read_sdc $::flow_sdc
estimate_parasitics -global_routing
report_stage_timing $out/groute_timing.rpt

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_hold_with_delay_cells $hold_margin [get_ports {ant_valid ant_i[*] ant_q[*]}]
read_sdc $::grade_sdc
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin -sequence {vt_swap swap}
read_sdc $::flow_sdc
estimate_parasitics -global_routing
detailed_placement
global_route -end_incremental -congestion_report_file $out/route_congestion_repair.rpt
estimate_parasitics -global_routing
report_stage_timing $out/groute_repair_timing.rpt

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter $route_iterations -verbose 1

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement

# ----------------------------------------------------------------------------
# Routed database, before extraction
# ----------------------------------------------------------------------------
check_spares $out/spares.txt
write_db  $out/route.odb
write_def $out/route.def

# ----------------------------------------------------------------------------
# Extracted timing at SS and FF
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/route.spef
foreach corner $corners {
  read_spef -corner $corner $out/route.spef
}
report_stage_timing $out/route_timing.rpt
file delete $out/route_clock.rpt
report_clock_tree $out/route_clock.rpt "routed, extracted"
report_hold_cells $out/route_hold.rpt
