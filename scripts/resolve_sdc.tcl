# ============================================================================
# resolve_sdc.tcl
# Constraints of one mode and corner with every figure resolved
# ============================================================================

set level  $::env(LEVEL)
set mode   $::env(MODE)
set corner $::env(CORNER)
set output $::env(RESOLVED)

# The sign-off command's timer, whose session this repeats, reads the DEF.
# The port delays and the chip offset are taken from the mean register
# arrival, which the constraints measure only once the tree and the
# parasitics are in place.
source flow/$level/settings.tcl
source flow/common/platform.tcl
if {[info exists ::env(BLOCK_LEF)]} {
  read_lef $::env(BLOCK_LEF)
  read_liberty $::env(BLOCK_VIEW)
}
read_def $::env(DEF)
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc constraints/$level/$mode.sdc

# ----------------------------------------------------------------------------
# Constraints as the timer holds them
# ----------------------------------------------------------------------------
set written $output.written
write_sdc -no_timestamp $written

set channel [open $written]
set body [read $channel]
close $channel
file delete $written

set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} $body]]
set pins [lmap reference $references { lindex [regexp -inline {\{([^\}]*)\}} $reference] 1 }]

set channel [open $output w]
puts $channel "# $level constraints of mode $mode at $corner, written by scripts/resolve_sdc.tcl"
puts $channel "# from constraints/$level/$mode.sdc on the final layout and its hand-off"
puts $channel "# parasitics. Every figure is resolved, and port delays count from the"
puts $channel "# clock arrival at the reference pins named below."
puts -nonewline $channel $body
close $channel

puts "resolve_sdc: $output, [llength [split $body \n]] lines, reference pins [join $pins {, }]"
