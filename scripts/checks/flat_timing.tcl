# ============================================================================
# flat_timing.tcl
# Flat timing of nzega_chn across both levels
# ============================================================================

source scripts/checks/flat_design.tcl

# ----------------------------------------------------------------------------
# Parasitic annotation
# ----------------------------------------------------------------------------
# A driver without parasitics is timed as an ideal wire. Only two kinds may
# stand: tie cells, whose output never switches, and outputs that drive
# nothing (unused carry and sum outputs, unread SRAM bits). Any other fails.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial]} {
  puts "FAIL $label: cannot run, the parasitic annotation report was not understood"
  exit 1
}

proc driver_kind {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    if {[string match TIE* [get_property [get_property $pin instance] ref_name]]} {
      return "tie cell"
    }
  } else {
    set pin [get_ports -quiet $name]
    if {![llength $pin]} {
      return "not found"
    }
  }
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} {
    return "unloaded"
  }
  foreach load [get_pins -quiet -of_objects $net] {
    if {[get_property $load direction] eq "input" && [get_property $load is_hierarchical] == 0} {
      return "loaded"
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} {
      return "loaded"
    }
  }
  return "unloaded"
}

set kinds [dict create]
set listed 0
set unjustified {}
set in_list 0
foreach line [split $annotation \n] {
  if {[regexp {^Found [0-9]+ unannotated} $line]} {
    set in_list 1
    continue
  }
  if {[regexp {^Found} $line]} {
    set in_list 0
    continue
  }
  set name [string trim $line]
  if {!$in_list || $name eq ""} continue
  incr listed
  set kind [driver_kind $name]
  dict incr kinds $kind
  if {$kind ni {"tie cell" unloaded}} {
    lappend unjustified "$name ($kind)"
  }
}
if {$listed != $unannotated} {
  puts "FAIL $label: cannot run, $listed unannotated drivers listed against $unannotated counted"
  exit 1
}
set kind_text [join [lmap {kind count} $kinds { string cat "$count $kind" }] ", "]

# ----------------------------------------------------------------------------
# SRAM derates
# ----------------------------------------------------------------------------
# Every SRAM has a typical view only, so its arcs must carry 10% each way.
# The clock-to-output arc on the worst path of each SRAM type is compared
# with its delay before derating.
proc underated_rise_delay {from to side} {
  with_output_to_variable text {
    report_dcalc -from $from -to $to -$side -digits 5
  }
  set arc_seen 0
  foreach line [split $text \n] {
    if {[regexp {^\S+ \^ -> \S+ \^$} [string trim $line]]} {
      set arc_seen 1
    } elseif {$arc_seen && [regexp {^Delay = ([-0-9.e]+)} [string trim $line] -> delay]} {
      return $delay
    }
  }
  return {}
}

proc arc_derate {cell side} {
  set outputs [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name == $cell"] \
    -filter "direction == output"]
  if {![llength $outputs]} {
    return "no output pin"
  }
  set path [lindex [find_timing_paths -path_delay $side -rise_through $outputs -sort_by_slack] 0]
  if {$path eq ""} {
    return "no $side path"
  }
  set output [get_property [lindex [get_property $path points] 0] pin]
  set edges [get_timing_edges -to $output]
  if {[llength $edges] != 1} {
    return "[llength $edges] arcs into [get_full_name $output]"
  }
  set clock_pin [get_property [lindex $edges 0] from_pin]
  set clock_arrival [get_property $clock_pin [expr {$side eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]]
  set delay [underated_rise_delay $clock_pin $output $side]
  if {![string is double -strict $clock_arrival] || ![string is double -strict $delay] || $delay <= 0} {
    return "no delay at [get_full_name $output]"
  }
  set arc [expr {[get_property [lindex [get_property $path points] 0] arrival] - $clock_arrival}]
  return [expr {$arc / $delay}]
}

set derate_misses {}
set derate_text {}
foreach cell [lsort -unique [lmap sram [get_cells -hierarchical -filter "ref_name =~ fake*"] {get_property $sram ref_name}]] {
  set late  [arc_derate $cell max]
  set early [arc_derate $cell min]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    puts "FAIL $label: cannot run, SRAM derate of $cell not measured: $late, $early"
    exit 1
  }
  lappend derate_text [format "%s %.3f/%.3f" $cell $late $early]
  if {$late < 1.0995 || $early > 0.9005} {
    lappend derate_misses [format "%s late %.3f, early %.3f" $cell $late $early]
  }
}
if {![llength $derate_text]} {
  puts "FAIL $label: cannot run, no SRAM in the design"
  exit 1
}
if {[llength $derate_misses]} {
  puts "FAIL $label: SRAM arcs below the 10% derate of a typical-only view: [join $derate_misses {; }]"
  exit 1
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
file mkdir $report_dir
set base $report_dir/${mode}_${corner}

proc worst_path {side} {
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    puts "FAIL $::label: cannot run, no $side path"
    exit 1
  }
  set endpoint [get_property $path endpoint]
  with_output_to_variable text {
    report_checks -path_delay $side -to $endpoint -format full_clock_expanded -digits 1
  }
  list [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name $endpoint] $text
}

lassign [worst_path max] setup setup_from setup_to setup_path
lassign [worst_path min] hold hold_from hold_to hold_path
set tns [total_negative_slack -max]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $base.setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $base.hold.rpt
set channel [open $base.annotation.rpt w]
puts $channel $annotation
close $channel

set excerpt [list \
  [format "%-5s %-5s setup %7.1f ps  from %s  to %s" $mode $corner $setup $setup_from $setup_to] \
  [format "%-5s %-5s hold  %7.1f ps  from %s  to %s" $mode $corner $hold $hold_from $hold_to]]
set channel [open $base.excerpt.txt w]
puts $channel [join $excerpt \n]
puts $channel "\nWorst setup path\n$setup_path\nWorst hold path\n$hold_path"
close $channel
puts [join $excerpt \n]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set figures [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d drivers without parasitics (%s), %d partly, SRAM derates late/early %s" \
  $setup $tns $hold $unannotated [expr {$kind_text eq "" ? "none" : $kind_text}] $partial [join $derate_text ", "]]
if {[llength $unjustified]} {
  puts "FAIL $label: drivers without parasitics that are neither tie cells nor unloaded: [lrange $unjustified 0 9]"
}
if {$setup >= 0 && $hold >= 0 && ![llength $unjustified] && $partial == 0} {
  puts "PASS $label: $figures"
} else {
  puts "FAIL $label: $figures"
  exit 1
}
