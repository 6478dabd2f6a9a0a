# ============================================================================
# final.tcl
# nzega_chn final database and power sources
# ============================================================================

set design  nzega_chn
set out     $::env(STAGE_DIR)
source flow/$design/settings.tcl
source flow/$design/corners.tcl

read_db $out/eco.odb
write_db  $out/final.odb
write_def $out/final.def

# ----------------------------------------------------------------------------
# Power sources for the drop analysis
# ----------------------------------------------------------------------------
# Each bump feeds its pad's metal at its centre and four points 6 um in from
# the pad's corners. The list must match the one in the sign-off
# configuration, which is copied from this file.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set lines {}
set count 0
foreach net {VDD VSS} {
  set points {}
  foreach pin [[$block findBTerm $net] getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M9" || [$box getDX] != round($bump_size * $dbu)} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      foreach {dx dy} {0 0 -6 -6 6 -6 -6 6 6 6} {
        incr count
        lappend points [format {["M9", %.3f, %.3f]} [expr {$x + $dx}] [expr {$y + $dy}]]
      }
    }
  }
  lappend lines "sources.$net = \[\n  [join $points ",\n  "],\n\]"
}
set channel [open $out/power_sources.toml w]
puts $channel [join $lines \n]
close $channel

set channel [open signoff/$design.toml]
set configuration [read $channel]
close $channel
foreach line $lines {
  if {[string first $line $configuration] < 0} {
    error "final: the power sources in signoff/$design.toml differ from $out/power_sources.toml"
  }
}
puts "final: $count source points on the bumps, as in signoff/$design.toml"
