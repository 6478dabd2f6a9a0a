# ============================================================================
# power_estimate.tcl
# Workload power of a layout stage at SS
# ============================================================================

set design     $::env(DESIGN)
set parasitics $::env(PARASITICS)
source flow/$design/settings.tcl
source flow/common/platform.tcl

# Hardened partitions of the level, by their abstract and SS timing view
foreach {lef lib} [expr {[info exists ::env(BLOCK_VIEWS)] ? $::env(BLOCK_VIEWS) : {}}] {
  read_lef $lef
  read_liberty $lib
}

read_db $::env(DATABASE)
read_sdc constraints/$design/func.sdc
set_propagated_clock [all_clocks]
read_wire_parasitics

# The top's flow keeps its clock layer in its own wire procedure, not in a
# setting. Both levels route clock wires on M5.
if {![info exists clock_wire_layer]} {
  set clock_wire_layer M5
}
set_wire_rc -clock -layer $clock_wire_layer

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
switch -glob -- $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global_route {
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
    if {[info exists route_adjustment]} {
      set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
    }
    global_route
    estimate_parasitics -global_routing
  }
  *.spef {
    read_spef $parasitics
  }
  default {
    error "FAIL power: unknown parasitics $parasitics (placement, global_route or a SPEF file)"
  }
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
# Pins left without activity get propagated defaults, which on this design
# came out at almost three times the simulated cell power, so more than a few
# of them stop the estimate.
read_saif -scope $::env(SCOPE) $::env(ACTIVITY)

sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
set annotated 0
set unannotated -1
foreach line [split $annotation "\n"] {
  if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> origin count]} {
    if {$origin eq "unannotated"} {
      set unannotated $count
    } else {
      incr annotated $count
    }
  }
}
if {$unannotated < 0} {
  error "FAIL power: no unannotated count in the annotation report:\n$annotation"
}
set pins [expr {$annotated + $unannotated}]
set unannotated_share [expr {$pins ? 100.0 * $unannotated / $pins : 100.0}]
if {$unannotated_share > $::env(MAX_UNANNOTATED_PCT)} {
  error [format "FAIL power: %d of %d pins without activity (%.2f%%, at most %s%%)" \
    $unannotated $pins $unannotated_share $::env(MAX_UNANNOTATED_PCT)]
}

# ----------------------------------------------------------------------------
# Power by class
# ----------------------------------------------------------------------------
# design_power gives internal, switching, leakage and total for the whole
# design, then the sequential, combinational, clock, macro and pad groups.
set corner [sta::cmd_corner]
set groups {total sequential combinational clock macro pad}
set figures [sta::design_power $corner]
foreach group $groups {
  set power($group) [lrange $figures 0 3]
  set figures [lrange $figures 4 end]
}
set cells {}
foreach index {0 1 2 3} {
  lappend cells [expr {[lindex $power(total) $index] - [lindex $power(macro) $index] - [lindex $power(pad) $index]}]
}
set power(cells) $cells

set report [open $::env(REPORT) w]
puts $report "power estimate: $design, [file tail $::env(DATABASE)], SS, $parasitics parasitics"
puts $report "activity:       $::env(ACTIVITY) ($::env(WINDOW))"
puts $report [format "annotated pins: %d of %d, %d without activity (%.2f%%)" \
  $annotated $pins $unannotated $unannotated_share]
puts $report ""
puts $report [format "%-16s %10s %10s %10s %10s" class internal_mw switching_mw leakage_mw total_mw]
foreach group {clock sequential combinational cells macro total} {
  set label [dict get {clock clock sequential sequential combinational combinational
    cells standard_cells macro macros total total} $group]
  puts $report [format "%-16s %10.3f %10.3f %10.3f %10.3f" $label {*}[lmap value $power($group) {
    expr {$value * 1e3}
  }]]
}
close $report

# ----------------------------------------------------------------------------
# Power by instance
# ----------------------------------------------------------------------------
set table [open $::env(INSTANCES) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach instance [get_cells *] {
  puts $table [join [list [get_full_name $instance] [get_property $instance ref_name] \
    {*}[sta::instance_power $instance $corner]] "\t"]
}
close $table
