# ============================================================================
# latency.tcl
# Partition latency and budgets published in its views
# ============================================================================

# The timing view of each corner carries, in comment lines of its library
# group, the partition's dsp_clk latency and its port budgets:
#   /* dsp_clk latency at SS, ps: min 195.7 max 261.6 mean 225.0 */
#   /* port budget, ps: ant_i input max 650.0 min 0.0 */

# ----------------------------------------------------------------------------
# Latency of one view, as {min max mean} in ps
# ----------------------------------------------------------------------------
proc published_latency {view {corner ""}} {
  if {![file exists $view]} {
    error "latency: no timing view $view"
  }
  set channel [open $view]
  set text [read $channel]
  close $channel
  set pattern {/\* dsp_clk latency at (\S+), ps: min (\S+) max (\S+) mean (\S+) \*/}
  set found [regexp -all -inline $pattern $text]
  if {[llength $found] != 5} {
    error "latency: $view holds [expr {[llength $found] / 5}] latency lines, not one"
  }
  lassign $found - view_corner low high mean
  if {$corner ne "" && $view_corner ne $corner} {
    error "latency: $view publishes $view_corner, not $corner"
  }
  foreach value [list $low $high $mean] {
    if {![string is double -strict $value]} {
      error "latency: $view has no number in its latency line"
    }
  }
  return [list $low $high $mean]
}

# ----------------------------------------------------------------------------
# Port budgets of one view, as {port direction max min} rows
# ----------------------------------------------------------------------------
proc published_budgets {view} {
  set channel [open $view]
  set text [read $channel]
  close $channel
  set rows {}
  foreach {- port direction high low} [regexp -all -inline \
      {/\* port budget, ps: (\S+) (input|output) max (\S+) min (\S+) \*/} $text] {
    lappend rows [list $port $direction $high $low]
  }
  if {![llength $rows]} {
    error "latency: $view publishes no port budget"
  }
  return $rows
}
