# ============================================================================
# views.tcl
# split_tree abstract, timing view and latency of one corner
# ============================================================================

set design  split_tree
set out     $::env(STAGE_DIR)
set corner  $::env(CORNER)
source flow/$design/settings.tcl
source flow/common/platform.tcl
source flow/common/clock.tcl

read_db $out/final.odb

# ----------------------------------------------------------------------------
# Constraints without port drivers
# ----------------------------------------------------------------------------
# The timing model would count the driving cell of the clock port into every
# arc, so the view is written from a copy of the constraints without them.
set source [open constraints/$design/func.sdc]
set text [read $source]
close $source
set kept {}
foreach line [split $text "\n"] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    if {[string match {*\\} $line]} {
      error "views: a set_driving_cell line runs on, which this copy cannot drop"
    }
    continue
  }
  lappend kept $line
}
if {[llength $kept] == [llength [split $text "\n"]]} {
  error "views: the constraints hold no set_driving_cell line to drop"
}
set copy [open $out/views_$corner.sdc w]
puts $copy [join $kept "\n"]
close $copy

# Port budgets count from the mean register arrival of the built tree
set ::clock_tree_built 1
read_sdc $out/views_$corner.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics of the final layout
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/views_$corner.spef
read_spef $out/views_$corner.spef

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(TIMING_VIEW)

# Published latency, every register and SRAM clock pin, early and late
# derates applied
set row [lindex [dict values [clock_figures $clock_port]] 0]
set channel [open $out/latency.txt a]
puts $channel [format "%-6s %8.1f %8.1f %8.1f" $corner {*}[lrange $row 0 2]]
close $channel
if {[info exists ::env(ABSTRACT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
}
