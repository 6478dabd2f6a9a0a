# ============================================================================
# route.tcl
# nzega_chn global and detailed routing, repair, fill
# ============================================================================

set design  nzega_chn
set out     $::env(STAGE_DIR)
source flow/$design/settings.tcl
source flow/$design/corners.tcl
source flow/common/checks.tcl
source flow/common/spares.tcl
source flow/$design/budgets.tcl

read_db $out/cts.odb
set ::clock_tree_built 1
read_sdc $::flow_sdc
apply_partition_budgets $timing_corners
read_wire_parasitics
restrict_cells

# Signal wires stop at M6, so the spine's vertical trunks keep to M3 and M5,
# which have about five times the tracks that they need, and M7 is left to
# the supply straps over the SRAMs. A routing adjustment on M7 over the spine
# alone was overrun by the global router and kept the trunks there.
set_routing_layers -signal $min_routing_layer-$trunk_top_layer -clock $min_routing_layer-$max_routing_layer
set_dont_touch [get_cells {clock_* clkbuf_*}]
lassign [partition_latency] latency_low latency_high latency_mean

# ----------------------------------------------------------------------------
# Global route and repair
# ----------------------------------------------------------------------------
global_route -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
# The constraints take the chip offset and the reference register from the
# tree as timed when they are read. Read before any wire was estimated, they
# gave an offset of 328 ps for the 84 ps of sign-off, and hold repair padded
# every channel output by that much. So they are read again on the global
# routes, and the parasitics once more after them, because the timer takes a
# load set after the parasitics wrongly.
read_sdc $::flow_sdc
estimate_parasitics -global_routing
repair_design
repair_timing -setup
repair_hold $hold_margin $hold_buffer_percent
detailed_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter $route_iterations -verbose 1

# Every row is filled, taps kept, so that the wells are continuous
filler_placement $fill_masters
global_connect
check_placement

check_spares $out/spares.txt
write_db  $out/route.odb
write_def $out/route.def

# ----------------------------------------------------------------------------
# Reports on extracted parasitics
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/route.spef
foreach corner {SS FF} {
  read_spef -corner $corner $out/route.spef
}
read_sdc $::flow_sdc
foreach corner {SS FF} {
  read_spef -corner $corner $out/route.spef
}
report_worst_slack -max -digits 1 > $out/route_timing.rpt
report_tns -digits 1 >> $out/route_timing.rpt
report_worst_slack -min -digits 1 >> $out/route_timing.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 >> $out/route_timing.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> $out/route_timing.rpt
report_design_area >> $out/route_timing.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

source flow/$design/clock_report.tcl
write_clock_report $out/route_clock.rpt $latency_low $latency_high
write_hold_report $out/route_hold.rpt
