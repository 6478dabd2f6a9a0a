# ============================================================================
# latency.tcl
# Partition latency and budgets published in its views
# ============================================================================

# The timing view of each corner carries, in comment lines of its library
# group, the partition's dsp_clk latency with the clock pin transition that
# it was taken at, and its port budgets of func and of fast:
#   /* dsp_clk latency at SS, ps: min 237.0 max 319.4 mean 271.6, pin transition 25.0 */
#   /* port budget, ps: ant_i input max 680.0 min 0.0 */
#   /* port budget fast, ps: ant_i input max 265.0 min 0.0 */

# ----------------------------------------------------------------------------
# Latency of one view, as {min max mean} in ps
# ----------------------------------------------------------------------------
proc published_latency {view {corner ""}} {
  lassign [latency_line $view $corner] low high mean
  return [list $low $high $mean]
}

# ----------------------------------------------------------------------------
# Clock pin transition at which one view's latency was taken, in ps
# ----------------------------------------------------------------------------
proc published_transition {view {corner ""}} {
  set transition [lindex [latency_line $view $corner] 3]
  if {$transition eq ""} {
    error "latency: $view states no clock pin transition"
  }
  return $transition
}

# Figures of the one latency line, the transition empty where it is absent
proc latency_line {view corner} {
  if {![file exists $view]} {
    error "latency: no timing view $view"
  }
  set channel [open $view]
  set text [read $channel]
  close $channel
  set pattern [string map [list NUMBER {([-0-9.]+)}] \
    {/\* dsp_clk latency at (\S+), ps: min NUMBER max NUMBER mean NUMBER(?:, pin transition NUMBER)? \*/}]
  set found [regexp -all -inline $pattern $text]
  if {[llength $found] != 6} {
    error "latency: $view holds [expr {[llength $found] / 6}] latency lines, not one"
  }
  lassign $found - view_corner low high mean transition
  if {$corner ne "" && $view_corner ne $corner} {
    error "latency: $view publishes $view_corner, not $corner"
  }
  foreach value [list $low $high $mean {*}$transition] {
    if {![string is double -strict $value]} {
      error "latency: $view has no number in its latency line"
    }
  }
  return [list $low $high $mean $transition]
}

# ----------------------------------------------------------------------------
# Port budgets of one view, as {port direction max min} rows
# ----------------------------------------------------------------------------
proc published_budgets {view mode} {
  set channel [open $view]
  set text [read $channel]
  close $channel
  set label [dict get {func {port budget} fast {port budget fast}} $mode]
  set rows {}
  foreach {- port direction high low} [regexp -all -inline \
      "/\\* $label, ps: (\\S+) (input|output) max (\\S+) min (\\S+) \\*/" $text] {
    lappend rows [list $port $direction $high $low]
  }
  if {![llength $rows]} {
    error "latency: $view publishes no port budget of mode $mode"
  }
  return $rows
}
