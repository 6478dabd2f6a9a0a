# ============================================================================
# budgets.tcl
# Partition pins timed against the partition's port budgets
# ============================================================================

# Every partition arc at a port is annotated with the figure that its budget
# allows, so that the top is repaired against the budgets that the partition
# is signed off against, not against the partition's real slack. Sign-off,
# the hand-off and flat timing keep the real views. The figures invert the
# derivation of split_tree clock latency and budgets, section 3.
#
# The derivation takes no credit for the clock path common to the top's
# register and the partition pin, which the timer gives (17.5 ps at SS and
# 9.3 ps at FF on run 55), so the checks carry an allowance for it. Annotated
# delays take the constraints' derates, and checks do not. An allowance
# below the credit that a path really gets lets the ECO pass a pin that the
# derivation fails: with 10 ps at FF, run 76 ended with u_tree2/link_ready
# 0.4 ps under its minimum budget of 0 in make derive-budgets while the ECO
# read its hold as met, since the timer gave that path about 10.5 ps. The
# hold checks therefore take an allowance of their own, above the most
# credit measured at FF.

source flow/common/latency.tcl

set budget_setup_uncertainty 27.0
set budget_hold_uncertainty   8.0
set budget_pessimism_credit  {SS 20.0 TT 15.0 FF 10.0}
set budget_hold_credit        {SS 20.0 TT 15.0 FF 13.0}

proc budget_sdf {corner view file sides} {
  global partition_master partition_order budget_setup_uncertainty budget_hold_uncertainty \
    budget_pessimism_credit budget_hold_credit
  set period [get_property [get_clocks dsp_clk] period]
  set mean   [lindex [published_latency $view $corner] 2]
  set credit [dict get $budget_pessimism_credit $corner]
  set hold_credit [dict get $budget_hold_credit $corner]
  set budgets {}
  foreach row [published_budgets $view $::flow_mode] {
    dict set budgets [lindex $row 0] [lrange $row 1 end]
  }

  set delays {}
  set checks {}
  set count 0
  # Each loaded corner holds a library of the partition, so a pin comes once
  # a corner
  set ports [lsort -unique [lmap lib_pin [get_lib_pins $partition_master/*] { get_property $lib_pin name }]]
  foreach port $ports {
    set base [regsub {\[[0-9]+\]$} $port {}]
    if {$port eq "dsp_clk" || $base eq "scan_en"} continue
    if {![dict exists $budgets $base]} {
      error "budgets: [file tail $view] publishes no budget for $port"
    }
    lassign [dict get $budgets $base] direction high low
    if {$direction eq "input"} {
      set setup [expr {$period - $budget_setup_uncertainty - 1.05 * $mean - $high + $credit}]
      set hold  [expr {0.95 * $mean + $low - $budget_hold_uncertainty + $hold_credit}]
      lappend checks [format {    (SETUP %s (posedge dsp_clk) (%.2f::%.2f))} $port $setup $setup]
      if {"min" in $sides} {
        lappend checks [format {    (HOLD %s (posedge dsp_clk) (%.2f::%.2f))} $port $hold $hold]
      }
    } else {
      set latest   [expr {($period + 0.95 * $mean - $high) / 1.05}]
      set earliest [expr {(1.05 * $mean - $low) / 0.95}]
      set earliest [expr {"min" in $sides ? [format %.2f $earliest] : ""}]
      lappend delays [format {    (IOPATH (posedge dsp_clk) %s (%s::%.2f) (%s::%.2f))} \
        $port $earliest $latest $earliest $latest]
    }
    incr count
  }

  set channel [open $file w]
  puts $channel "(DELAYFILE\n  (SDFVERSION \"3.0\")\n  (DESIGN \"nzega_chn\")\n  (DIVIDER /)\n  (TIMESCALE 1ps)"
  foreach instance $partition_order {
    puts $channel "  (CELL (CELLTYPE \"$partition_master\") (INSTANCE $instance)"
    puts $channel "   (DELAY (ABSOLUTE\n[join $delays \n]))"
    puts $channel "   (TIMINGCHECK\n[join $checks \n]))"
  }
  puts $channel ")"
  close $channel
  puts [format "budgets: %d pins of each partition at %s against the %s of its budgets, mean %.1f ps, in %s" \
    $count $corner [join [lmap side $sides { dict get {max maxima min minima} $side }] " and "] $mean $file]
}

# One file for each loaded corner, from the views that the top is built
# against. The minima are left to the real views until the ECO, so that the
# padding they ask for is judged once, on extracted parasitics.
proc apply_partition_budgets {corners {sides max}} {
  global out
  foreach corner $corners {
    set view [regsub {_SS\.lib$} $::env(TREE_LIB) _${corner}.lib]
    set file $out/budgets_$corner.sdf
    budget_sdf $corner $view $file $sides
    read_sdf {*}[expr {[llength $corners] > 1 ? [list -corner $corner] : {}}] $file
  }
}
