# ============================================================================
# clock_report.tcl
# dsp_clk insertion, skew and partition latency in flat timing
# ============================================================================

set label "clock report"
source scripts/checks/flat_design.tcl

set insertion_limit 595.0
set skew_limit      100.0
set match_limit     20.0
set latency_file    $::env(LATENCY_FILE)
set failures        0

proc verdict {good text} {
  if {$good} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
}

# Arrivals carry the 5% derates of the constraints, as the targets do. The
# insertion is the latest late arrival, and the skew the spread of the late
# arrivals. The early arrivals are shown beside them.

# ----------------------------------------------------------------------------
# Arrival at every flop and SRAM clock pin of dsp_clk
# ----------------------------------------------------------------------------
set groups [dict create]
set sinks  {}
foreach pin [all_registers -clock dsp_clk -clock_pins] {
  set name  [get_full_name $pin]
  set cell  [get_property [get_property $pin instance] ref_name]
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  foreach value [list $late $early] {
    if {![string is double -strict $value]} {
      puts "FAIL $label: cannot run, no clock arrival at $name"
      exit 1
    }
  }
  if {[regexp {^(fakeram|fakeregfile)} $cell]} {
    set group $name
  } elseif {[regexp {^(u_tree[0-3])/} $name -> instance]} {
    set group $instance
  } else {
    set group top
  }
  dict lappend groups $group [list $late $early]
  lappend sinks [list $late $early $name]
}
if {[llength $sinks] == 0} {
  puts "FAIL $label: cannot run, no dsp_clk register clock pins"
  exit 1
}

proc extremes {entries} {
  set late  [lsort -real [lmap entry $entries {lindex $entry 0}]]
  set early [lsort -real [lmap entry $entries {lindex $entry 1}]]
  return [list [lindex $early 0] [lindex $late 0] [lindex $late end]]
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
file mkdir $report_dir
set table [open $report_dir/clock_report.txt w]
set header [format "%-64s %6s %11s %10s %10s %10s" "dsp_clk sinks at $corner, derated (ps)" Count "Early min" "Late min" "Late max" "Late skew"]
puts $table $header
puts "  $header"
foreach group [lsort [dict keys $groups]] {
  lassign [extremes [dict get $groups $group]] early_low late_low late_high
  set line [format "%-64s %6d %11.1f %10.1f %10.1f %10.1f" $group [llength [dict get $groups $group]] \
    $early_low $late_low $late_high [expr {$late_high - $late_low}]]
  puts $table $line
  puts "  $line"
}
set ordered [lsort -real -index 0 $sinks]
lassign [lindex $ordered 0] earliest - earliest_pin
lassign [lindex $ordered end] latest - latest_pin
lassign [extremes $sinks] early_low late_low late_high
set skew [expr {$latest - $earliest}]
set total 0.0
foreach sink $sinks {
  set total [expr {$total + [lindex $sink 0]}]
}
set mean [expr {$total / [llength $sinks]}]
set line [format "%-64s %6d %11.1f %10.1f %10.1f %10.1f" [format "whole design, late mean %.1f" $mean] [llength $sinks] \
  $early_low $late_low $late_high $skew]
puts $table $line
puts "  $line"
close $table

verdict [expr {$latest <= $insertion_limit}] [format "clock insertion: latest %.1f ps at %s, limit %.0f ps (late mean %.1f ps over %d pins)" \
  $latest $latest_pin $insertion_limit $mean [llength $sinks]]
verdict [expr {$skew <= $skew_limit}] [format "clock skew: %.1f ps from %s to %s, limit %.0f ps (%.1f ps from the earliest early arrival)" \
  $skew $earliest_pin $latest_pin $skew_limit [expr {$latest - $early_low}]]

# ----------------------------------------------------------------------------
# Partition latency against the published figures
# ----------------------------------------------------------------------------
# The partition publishes, for each corner, its earliest early and latest
# late arrival from its clock port. In flat timing the same figures count
# from the arrival at the instance's dsp_clk pin.
set published {}
if {![file exists $latency_file]} {
  verdict 0 "latency match: cannot run, no published latency $latency_file"
} else {
  set stream [open $latency_file]
  set columns {}
  while {[gets $stream line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] eq "corner"} {
      set columns $fields
    } elseif {[lindex $fields 0] eq $corner && [llength $columns]} {
      set low  [lsearch -exact $columns min_ps]
      set high [lsearch -exact $columns max_ps]
      if {$low > 0 && $high > 0} {
        set published [list [lindex $fields $low] [lindex $fields $high]]
      }
    }
  }
  close $stream
  if {[llength $published] != 2 || ![string is double -strict [lindex $published 0]] || ![string is double -strict [lindex $published 1]]} {
    verdict 0 "latency match: cannot run, no $corner row with min_ps and max_ps in $latency_file"
    set published {}
  }
}
if {[llength $published] == 2} {
  lassign $published published_min published_max
  foreach instance {u_tree0 u_tree1 u_tree2 u_tree3} {
    set port [get_pins $instance/dsp_clk]
    set entry_late  [get_property $port arrival_max_rise]
    set entry_early [get_property $port arrival_min_rise]
    if {![string is double -strict $entry_late] || ![string is double -strict $entry_early] || ![dict exists $groups $instance]} {
      verdict 0 "latency match $instance: cannot run, no arrival at $instance/dsp_clk or its registers"
      continue
    }

    # The port must lie upstream of every first load inside the partition
    set first {}
    foreach load [get_pins -of_objects [get_nets $instance/dsp_clk]] {
      if {[get_property $load direction] eq "input"} {
        lappend first [get_property $load arrival_max_rise]
      }
    }
    set first [lsort -real $first]
    if {![llength $first] || [lindex $first 0] < $entry_late - 1.0} {
      verdict 0 [format "latency match %s: cannot run, the port arrival %.1f ps is not ahead of the first loads inside (%s ps)" \
        $instance $entry_late [lindex $first 0]]
      continue
    }

    lassign [extremes [dict get $groups $instance]] early_low late_low late_high
    set flat_min [expr {$early_low - $entry_early}]
    set flat_max [expr {$late_high - $entry_late}]
    set worst [expr {max(abs($flat_min - $published_min), abs($flat_max - $published_max))}]
    verdict [expr {$worst <= $match_limit}] [format "latency match %s: flat %.1f to %.1f ps, published %.1f to %.1f ps, off by %.1f ps, limit %.0f ps" \
      $instance $flat_min $flat_max $published_min $published_max $worst $match_limit]
  }
}

puts "clock report: $report_dir/clock_report.txt, $failures failed"
if {$failures} {
  exit 1
}
