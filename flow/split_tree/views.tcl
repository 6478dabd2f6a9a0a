# ============================================================================
# views.tcl
# split_tree abstract and timing view of one corner
# ============================================================================

set design  split_tree
set out     $::env(STAGE_DIR)
set corner  $::env(CORNER)
source flow/$design/settings.tcl
source flow/common/platform.tcl

read_db $out/place.odb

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

read_sdc $out/views_$corner.sdc
read_wire_parasitics
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(TIMING_VIEW)
if {[info exists ::env(ABSTRACT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
}
