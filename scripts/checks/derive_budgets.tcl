# ============================================================================
# derive_budgets.tcl
# Partition port figures measured on the routed top
# ============================================================================

set corner   $::env(CORNER)
set label    "budgets $corner"
set database $::env(TOP_DATABASE)
set spef     [string map [list CORNER $corner] $::env(TOP_SPEF)]
set view     [string map [list CORNER $corner] $::env(TREE_VIEW)]
set sdc      [expr {[info exists ::env(TOP_SDC)] ? $::env(TOP_SDC) : "constraints/nzega_chn/func.sdc"}]
set measured $::env(MEASURED)

proc fail {text} {
  puts "FAIL $::label: $text"
  exit 1
}

foreach file [list $database $spef $view $::env(TREE_LEF) $::env(LATENCY_FILE) $sdc] {
  if {![file exists $file] || [file size $file] == 0} {
    fail "cannot run, $file is missing or empty"
  }
}

# Port groups of the budget table, in its order
set groups {
  {ant_*}         input  {ant_*}
  {rst_n}         input  {rst_n}
  {cfg_* inputs}  input  {cfg_*}
  {link_ready}    input  {link_ready}
  {scan_in*}      input  {scan_in*}
  {scan_en}       input  {scan_en}
  {cfg_rdata*}    output {cfg_rdata*}
  {link_*}        output {link_*}
  {stat_*}        output {stat_*}
  {scan_out*}     output {scan_out*}
}

# The top holds scan_en by case analysis in both modes, so its pin has no
# path and keeps the planned budget. Any other constant pin is a fault.
set constant_groups {scan_en}

# ----------------------------------------------------------------------------
# Published latency of the partition at this corner
# ----------------------------------------------------------------------------
source flow/common/latency.tcl
if {[catch {published_latency $view $corner} published]} {
  fail "cannot run, $published"
}
set mean [lindex $published 2]

set listed {}
set channel [open $::env(LATENCY_FILE)]
foreach line [split [read $channel] \n] {
  if {[lindex $line 0] eq $corner} {
    set listed [lindex $line 3]
  }
}
close $channel
if {![string is double -strict $listed] || abs($listed - $mean) >= 0.05} {
  fail "cannot run, [file tail $view] publishes a mean of $mean ps at $corner,\
    [file tail $::env(LATENCY_FILE)] gives [expr {$listed eq "" ? "none" : "$listed ps"}]"
}

# ----------------------------------------------------------------------------
# Routed top with the partition's views, parasitics and constraints
# ----------------------------------------------------------------------------
source flow/nzega_chn/settings.tcl
source flow/common/platform.tcl
read_lef $::env(TREE_LEF)
read_liberty $view
read_db $database

# The constraints measure the top's mean arrival for the chip offset, so the
# parasitics are read before them, and again after them because a load set
# later is otherwise timed wrongly.
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# ----------------------------------------------------------------------------
# Parasitics of every loaded driver
# ----------------------------------------------------------------------------
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> listed_drivers] ||
    ![regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial]} {
  fail "cannot run, the parasitic annotation report was not understood"
}
set names [regexp -all -inline {\S+} [lindex [regexp -inline {unannotated drivers\.(.*?)Found} $annotation] 1]]
if {[llength $names] != $listed_drivers} {
  fail "cannot run, $listed_drivers unannotated drivers counted but [llength $names] listed"
}
set unannotated {}
foreach name $names {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend unannotated $name
  }
}
if {[llength $unannotated] || $partial} {
  fail "[llength $unannotated] loaded drivers without parasitics (first [lindex $unannotated 0])\
    and $partial partly annotated, so [file tail $spef] does not fit [file tail $database]"
}

# ----------------------------------------------------------------------------
# Instances, ports and the clock at each partition pin
# ----------------------------------------------------------------------------
set instances [lsort [lmap cell [get_cells *] {
  expr {[get_property $cell ref_name] eq $partition_master ? [get_full_name $cell] : [continue]}
}]]
if {$instances ne [lsort $partition_order]} {
  fail "cannot run, the top holds $partition_master as {$instances}, not {$partition_order}"
}

set dsp_clock [get_clocks dsp_clk]
set period [get_property $dsp_clock period]

set ports {}
foreach lib_pin [get_lib_pins $partition_master/*] {
  set port [get_property $lib_pin name]
  if {$port eq "dsp_clk"} continue
  set direction [get_property $lib_pin direction]
  set found {}
  foreach {group group_direction pattern} $groups {
    if {$direction eq $group_direction && [string match $pattern $port]} {
      lappend found $group
    }
  }
  if {[llength $found] != 1} {
    fail "cannot run, port $port ($direction) falls in [llength $found] groups"
  }
  lappend ports [list $port $direction [lindex $found 0]]
}

set clock_arrival {}
foreach instance $instances {
  set pin [get_pins $instance/dsp_clk]
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    fail "cannot measure the dsp_clk arrival at $instance/dsp_clk"
  }
  dict set clock_arrival $instance [list $early $late]
}

# ----------------------------------------------------------------------------
# Data arrival or required time at a partition pin
# ----------------------------------------------------------------------------
# An input gives the arrival of the paths that end at it, an output the
# required time of the paths through it into top registers. Only dsp_clk
# launches count. Each edge is taken and the worse kept: the later arrival
# and the earlier required time for max, the earlier arrival and the later
# required time for min.
proc pin_time {pin direction side} {
  set name [get_full_name $pin]
  set times {}
  foreach edge {rise fall} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -from $::dsp_clock -${edge}_to $pin -path_delay $side -group_path_count 1]
    } else {
      set ends [find_timing_paths -from $::dsp_clock -${edge}_through $pin -to $::dsp_clock -path_delay $side -group_path_count 1]
    }
    foreach end $ends {
      foreach point [get_property $end points] {
        if {[get_full_name [get_property $point pin]] eq $name} {
          lappend times [get_property $point [expr {$direction eq "input" ? "arrival" : "required"}]]
          break
        }
      }
    }
  }
  if {[llength $times] != 2} {
    return {}
  }
  set later [expr {($direction eq "input") == ($side eq "max")}]
  return [tcl::mathfunc::[expr {$later ? "max" : "min"}] {*}$times]
}

# ----------------------------------------------------------------------------
# Measurement and derivation, pin by pin
# ----------------------------------------------------------------------------
set rows {}
set faults {}
foreach instance $instances {
  lassign [dict get $clock_arrival $instance] early late
  foreach entry $ports {
    lassign $entry port direction group
    set pin [get_pins $instance/$port]
    set max [pin_time $pin $direction max]
    set min [pin_time $pin $direction min]
    if {$max eq "" && $min eq ""} {
      set value [sta::pin_sim_logic_value $pin]
      if {$value in {0 1} && $group in $constant_groups} {
        lappend rows [list constant $instance $port $direction $group $value]
        continue
      }
      lappend faults "$instance/$port has no path[expr {$value in {0 1} ? ", held at $value" : ""}]"
      continue
    }
    if {$max eq "" || $min eq ""} {
      lappend faults "$instance/$port has no [expr {$max eq "" ? "max" : "min"}] path on both edges"
      continue
    }
    if {$direction eq "input"} {
      set derived_max [expr {$max - $early - 1.05 * $mean}]
      set derived_min [expr {$min - $late - 0.95 * $mean}]
    } else {
      set derived_max [expr {$period + $late + 0.95 * $mean - $max}]
      set derived_min [expr {$early + 1.05 * $mean - $min}]
    }
    lappend rows [list pin $instance $port $direction $group \
      [format %.2f $max] [format %.2f $min] [format %.2f $derived_max] [format %.2f $derived_min]]
  }
}
if {[llength $faults]} {
  fail "cannot measure [llength $faults] of [expr {[llength $faults] + [llength $rows]}] pins:\
    [join [lrange $faults 0 5] {; }][expr {[llength $faults] > 6 ? "; ..." : ""}]"
}

# ----------------------------------------------------------------------------
# Measurement file
# ----------------------------------------------------------------------------
file mkdir [file dirname $measured]
set channel [open $measured w]
puts $channel [list corner $corner period [format %.1f $period] mean $mean \
  offset [expr {[info exists ::setup_offset] ? [format %.1f $::setup_offset] : "none"}] \
  hold_offset [expr {[info exists ::hold_offset] ? [format %.1f $::hold_offset] : "none"}]]
puts $channel [list inputs $database $spef $view $sdc]
foreach {group direction pattern} $groups {
  puts $channel [list group $group $direction $pattern]
}
foreach instance $instances {
  puts $channel [list clock $instance {*}[lmap time [dict get $clock_arrival $instance] { format %.2f $time }]]
}
foreach row $rows {
  puts $channel $row
}
close $channel

puts [format "budgets %s: %d pins of %d instances measured, mean %.1f ps, period %.1f ps, in %s" \
  $corner [llength $rows] [llength $instances] $mean $period $measured]
