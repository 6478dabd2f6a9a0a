# ============================================================================
# margins.tcl
# Endpoint slack by unit of one level, mode and corner
# ============================================================================

set level    $::env(LEVEL)
set mode     $::env(MODE)
set corner   $::env(CORNER)
set label    "margins $level $mode $corner"
set database $::env(DATABASE)
set spef     [string map [list CORNER $corner] $::env(SPEF)]
set sdc      [string map [list MODE $mode CORNER $corner] $::env(SDC)]
set figures  $::env(FIGURES)

proc fail {text} {
  puts "FAIL $::label: $text"
  exit 1
}

set inputs [list $database $spef $sdc]
if {$level eq "nzega_chn"} {
  set tree_view [string map [list CORNER $corner] $::env(TREE_VIEW)]
  lappend inputs $::env(TREE_LEF) $tree_view
}
foreach file $inputs {
  if {![file exists $file] || [file size $file] == 0} {
    fail "cannot run, $file is missing or empty"
  }
}

# ----------------------------------------------------------------------------
# Units that the spares serve
# ----------------------------------------------------------------------------
# Each unit is a pattern on the endpoint's instance name, without escapes.
# Stage control is the slot counter of each stage and the valid, odd,
# branch, quadrant and age registers that follow a sample down the stage,
# with the clock-gate enables and the SRAM address and enables that they
# drive. Stage 1 has no counter of its own and keeps its phase and history
# flags instead.
if {$level eq "nzega_chn"} {
  set units {}
  foreach unit {u_ahb u_crossing u_nco u_mixer u_output u_counters u_fifo0 u_fifo1 u_fifo2 u_fifo3 u_arbiter} {
    lappend units $unit "^$unit\\."
  }
} else {
  set stage {^(u_stage1|g_stage\[[0-9]+\]\.g_[a-z]+\.u_stage)\.}
  set control [join {
    {u_counter\.}
    {(read|capture|write|operand)_(valid|odd|branch|quadrant|age)[[$]}
    {u_halfband\.(partial|result)_(valid|odd|branch|quadrant)[[$]}
    {u_emit\.(data_valid|out_valid)[[$]}
    {(history_valid|index_count|quadrant|upper_phase|lower_phase)[[$]}
    {.*u_icg/ENA$}
    {g_bank\[[0-9]+\]\.u_sram\..*/(addr_in|ce_in|we_in)}
  } |]
  set units [list \
    u_select        {^u_select\.} \
    u_merge         {^u_merge\.} \
    u_schedule      {^u_schedule\.} \
    "stage control" "$stage\($control\)"]
}

# ----------------------------------------------------------------------------
# Routed level with its parasitics and the mode's resolved constraints
# ----------------------------------------------------------------------------
source flow/$level/settings.tcl
source flow/common/platform.tcl
if {$level eq "nzega_chn"} {
  read_lef $::env(TREE_LEF)
  read_liberty $tree_view
}
read_db $database

# The resolved constraints name sign-off's reference registers and figures,
# so nothing is measured while they are read. The parasitics are read before
# them, and again after them because a load set later is otherwise timed
# wrongly.
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> listed] ||
    ![regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial]} {
  fail "cannot run, the parasitic annotation report was not understood"
}
set names [regexp -all -inline {\S+} [lindex [regexp -inline {unannotated drivers\.(.*?)Found} $annotation] 1]]
if {[llength $names] != $listed} {
  fail "cannot run, $listed unannotated drivers counted but [llength $names] listed"
}
set unannotated {}
foreach name $names {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend unannotated $name
  }
}
if {[llength $unannotated] || $partial} {
  fail "[llength $unannotated] loaded drivers without parasitics (first [lindex $unannotated 0])\
    and $partial partly annotated, so [file tail $spef] does not fit [file tail $database]"
}

# ----------------------------------------------------------------------------
# Endpoints by unit
# ----------------------------------------------------------------------------
proc slack {pin side} {
  set value [get_property $pin slack_$side]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# An output port belongs to the cell that drives it through buffers
proc port_driver {port} {
  set net [get_nets -quiet -of_objects $port]
  while {[llength $net]} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set cell [get_property $driver instance]
    if {![regexp {^(BUF|HB|INV)} [get_property $cell ref_name]]} {
      return [get_full_name $cell]
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet -of_objects $cell -filter "direction == input"]]
  }
  return ""
}

# The scan pins are left out of the units, because a change of function
# touches no chain. They stay in the level's own figures.
set tally [dict create level {0 "" ""}]
foreach {unit pattern} $units {
  dict set tally $unit {0 "" ""}
}

proc add {key setup hold} {
  lassign [dict get $::tally $key] count worst_setup worst_hold
  incr count
  if {$setup ne "" && ($worst_setup eq "" || $setup < $worst_setup)} {
    set worst_setup $setup
  }
  if {$hold ne "" && ($worst_hold eq "" || $hold < $worst_hold)} {
    set worst_hold $hold
  }
  dict set ::tally $key [list $count $worst_setup $worst_hold]
}

foreach pin [sta::endpoints] {
  set setup [slack $pin max]
  set hold  [slack $pin min]
  if {$setup eq "" && $hold eq ""} continue
  add level $setup $hold

  set name [string map {\\ {}} [get_full_name $pin]]
  if {[sta::Pin_is_top_level_port $pin]} {
    if {[string match scan_* $name]} continue
    set owner [string map {\\ {}} [port_driver [get_ports $name]]]
  } else {
    set cell [get_property [get_property $pin instance] ref_name]
    if {[regexp {^(SDFH|ICG)} $cell] && [get_property $pin lib_pin_name] in {SI SE}} continue
    set owner $name
  }
  foreach {unit pattern} $units {
    if {[regexp $pattern $owner]} {
      add $unit $setup $hold
      break
    }
  }
}

# The level's worst endpoints must be the timer's own worst paths, or some
# endpoint was missed
lassign [dict get $tally level] count level_setup level_hold
set timer_setup [worst_slack -max]
set timer_hold  [worst_slack -min]
foreach {side mine timer} [list setup $level_setup $timer_setup hold $level_hold $timer_hold] {
  if {$mine eq "" || abs($mine - $timer) > 0.05} {
    fail [format "worst %s slack over the endpoints is %s ps, the timer's is %.1f ps" $side \
      [expr {$mine eq "" ? "none" : [format %.1f $mine]}] $timer]
  }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
proc ps {value} {
  expr {$value eq "" ? "-" : [format %.1f $value]}
}

file mkdir [file dirname $figures]
set channel [open $figures w]
puts $channel "# $level $mode $corner: unit, endpoints, worst setup and hold slack in ps"
puts $channel "# database $database"
puts $channel "# parasitics $spef"
set empty {}
foreach {unit pattern} $units {
  lassign [dict get $tally $unit] count setup hold
  puts $channel [format "%-16s %6d %8s %8s" [string map {" " _} $unit] $count [ps $setup] [ps $hold]]
  puts [format "INFO $label %-14s %6d endpoints, setup %8s ps, hold %8s ps" $unit $count [ps $setup] [ps $hold]]
  if {$count == 0} {
    lappend empty $unit
  }
}
lassign [dict get $tally level] count setup hold
puts $channel [format "%-16s %6d %8s %8s" level $count [ps $setup] [ps $hold]]
close $channel

if {[llength $empty]} {
  fail "no timed endpoint in [join $empty {, }]"
}
puts [format "margins %s %s %s: %d endpoints, worst setup %s ps, worst hold %s ps, written to %s" \
  $level $mode $corner $count [ps $setup] [ps $hold] $figures]
