# ============================================================================
# clock_report.tcl
# Clock insertion, skew and partition latency in flat timing
# ============================================================================

set mode   $::env(MODE)
set corner $::env(CORNER)
set label  "clock report $mode $corner"
source scripts/checks/flat_design.tcl
source flow/common/latency.tcl
source flow/split_tree/clock_pin.tcl

set insertion_limit 595.0
set skew_limit      100.0
set match_limit     20.0
set section         $::env(SECTION)
set failures        0
set verdicts        {}

proc verdict {good text} {
  set line [expr {$good ? "PASS" : "FAIL"}]
  append line " $::mode $::corner $text"
  puts $line
  lappend ::verdicts $line
  if {!$good} {
    incr ::failures
  }
}

# Simple reStructuredText table, columns as wide as their widest entry
proc rst_table {header rows} {
  set widths [lmap title $header { string length $title }]
  foreach row $rows {
    set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  set format [join [lmap width $widths { string cat "%-" $width s }] "  "]
  set lines [list $rule [string trimright [format $format {*}$header]] $rule]
  foreach row $rows {
    lappend lines [string trimright [format $format {*}$row]]
  }
  lappend lines $rule
  return [join $lines \n]
}

proc ps {value} { format %.1f $value }

# Equal as figures with one decimal
proc same {text value} {
  expr {[string is double -strict $text] && abs($text - $value) < 0.05}
}

# Arrivals carry the 5% derates of the constraints, as the targets do. The
# insertion is the latest late arrival, and the skew the spread of the late
# arrivals. The earliest early arrival is shown beside them.
proc arrival {pin} {
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    return {}
  }
  return [list $late $early]
}

proc extremes {entries} {
  set late  [lsort -real [lmap entry $entries {lindex $entry 0}]]
  set early [lsort -real [lmap entry $entries {lindex $entry 1}]]
  return [list [lindex $early 0] [lindex $late 0] [lindex $late end]]
}

proc cannot_measure {text} {
  verdict 0 "cannot measure: $text"
  puts "clock report $::mode $::corner: $::failures failed"
  exit 1
}

# ----------------------------------------------------------------------------
# Every register and SRAM clock pin, by clock
# ----------------------------------------------------------------------------
set clocked {}
foreach clock {dsp_clk hclk} {
  foreach pin [all_registers -clock $clock -clock_pins] {
    lappend clocked [get_full_name $pin]
  }
}
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {$name ni $clocked} {
    lappend unclocked $name
  }
}
if {[llength $unclocked]} {
  cannot_measure "[llength $unclocked] register clock pins reached by no clock, first [lindex $unclocked 0]"
}

# Every clock pin of each SRAM, as its Liberty marks them. The register
# query gives only the read clock of a register file, whose write clock has
# checks but no output arc.
set srams [get_cells -hierarchical -filter "ref_name =~ fake*"]
if {![llength $srams]} {
  cannot_measure "no SRAM in the design"
}
set sram_pins {}
set liberty_pin_count 0
foreach sram $srams {
  set cell [get_property $sram ref_name]
  set lib_clocks [get_lib_pins -quiet */$cell/* -filter "is_clock==1"]
  if {![llength $lib_clocks]} {
    cannot_measure "no clock pin in the Liberty of $cell"
  }
  incr liberty_pin_count [llength [lsort -unique [lmap pin $lib_clocks {get_name $pin}]]]
  foreach pin [get_pins -quiet [get_full_name $sram]/* -filter "is_clock==1"] {
    lappend sram_pins $pin
  }
}

set groups     [dict create]
set sram_rows  {}
set sinks      {}
set register_pins {}
foreach pin [all_registers -clock dsp_clk -clock_pins] {
  set cell [get_property [get_property $pin instance] ref_name]
  if {![string match fake* $cell]} {
    lappend register_pins $pin
  }
}
foreach pin [concat $register_pins $sram_pins] {
  set name [get_full_name $pin]
  set cell [get_property [get_property $pin instance] ref_name]
  set kind [expr {[string match fake* $cell] ? "sram" : "flop"}]
  if {$kind eq "sram" && "dsp_clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    continue
  }
  set times [arrival $pin]
  if {![llength $times]} {
    cannot_measure "no dsp_clk arrival at $name"
  }
  if {[regexp {^(u_tree[0-3])/} $name -> instance]} {
    set group $instance
  } else {
    set group spine
  }
  dict lappend groups $group [list {*}$times $kind]
  if {$kind eq "sram"} {
    lappend sram_rows [list $name $group $cell {*}$times]
  }
  lappend sinks [list {*}$times $name]
}
if {[llength $sram_rows] != $liberty_pin_count} {
  cannot_measure "[llength $sram_rows] SRAM clock pins on dsp_clk, against $liberty_pin_count clock pins in the SRAMs' Liberty"
}
set sram_count [llength $sram_rows]
foreach group {u_tree0 u_tree1 u_tree2 u_tree3 spine} {
  if {![dict exists $groups $group]} {
    cannot_measure "no dsp_clk sink in $group"
  }
}

# ----------------------------------------------------------------------------
# Insertion and skew per instance, across the spine and the whole design
# ----------------------------------------------------------------------------
set rows {}
foreach group {u_tree0 u_tree1 u_tree2 u_tree3 spine} {
  set entries [dict get $groups $group]
  set flops [llength [lsearch -all -index 2 $entries flop]]
  set pins  [llength [lsearch -all -index 2 $entries sram]]
  lassign [extremes $entries] early_low late_low late_high
  set skew [expr {$late_high - $late_low}]
  lappend rows [list $group $flops $pins [ps $early_low] [ps $late_low] [ps $late_high] [ps $skew]]
  verdict [expr {$late_high <= $insertion_limit}] "insertion $group: latest [ps $late_high] ps, limit [ps $insertion_limit] ps"
  verdict [expr {$skew <= $skew_limit}] "skew $group: [ps $skew] ps, limit [ps $skew_limit] ps"
}

set ordered [lsort -real -index 0 $sinks]
lassign [lindex $ordered 0] earliest - earliest_pin
lassign [lindex $ordered end] latest - latest_pin
lassign [extremes $sinks] early_low late_low late_high
set skew [expr {$latest - $earliest}]
set mean [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 0}]] / [llength $sinks]}]
lappend rows [list "whole design" [expr {[llength $sinks] - $sram_count}] $sram_count \
  [ps $early_low] [ps $late_low] [ps $late_high] [ps $skew]]
verdict [expr {$latest <= $insertion_limit}] "insertion whole design: latest [ps $latest] ps at $latest_pin, limit [ps $insertion_limit] ps"
verdict [expr {$skew <= $skew_limit}] "skew whole design: [ps $skew] ps from $earliest_pin to $latest_pin, limit [ps $skew_limit] ps"
set sink_table [rst_table {Sinks Flops "SRAM pins" "Early min" "Late min" "Late max" "Late skew"} $rows]

set rows {}
foreach entry [lsort -index 0 $sram_rows] {
  lassign $entry name group cell late early
  lappend rows [list "``$name``" $cell [ps $early] [ps $late]]
}
lassign [lindex [lsort -real -index 3 $sram_rows] end] name - - late
verdict [expr {$late <= $insertion_limit}] "insertion SRAM pins: latest [ps $late] ps at $name, limit [ps $insertion_limit] ps"
set sram_table [rst_table {"SRAM clock pin" Macro Early Late} $rows]

# ----------------------------------------------------------------------------
# Partition latency against the published figures
# ----------------------------------------------------------------------------
# The partition publishes, for each corner, its earliest early and latest
# late arrival from its clock port. In flat timing the same figures count
# from the arrival at the instance's dsp_clk pin.
set view [string map [list CORNER $corner] $::env(TREE_VIEW)]
if {[catch {published_latency $view $corner} published]} {
  cannot_measure $published
}
lassign $published published_min published_max
if {[catch {published_transition $view $corner} published_slew]} {
  cannot_measure $published_slew
}

# The top's flow reads latency.txt beside the views, which must agree
set listed {}
if {[file exists $::env(LATENCY_FILE)]} {
  set channel [open $::env(LATENCY_FILE)]
  foreach line [split [read $channel] \n] {
    if {[lindex $line 0] eq $corner} {
      set listed [lrange $line 1 end]
    }
  }
  close $channel
}
verdict [expr {[same [lindex $listed 0] $published_min] && [same [lindex $listed 1] $published_max]}] \
  "published latency: $corner view gives [ps $published_min] to [ps $published_max] ps,\
  [file tail $::env(LATENCY_FILE)] gives [expr {[llength $listed] ? [join [lrange $listed 0 1] " to "] : "nothing"}]"

# The views must be written at the transition that the partition's settings
# give, and latency.txt must state the same
set setting [dict get $pin_transition $corner]
verdict [expr {[same $published_slew $setting] && [same [lindex $listed 3] $setting]}] \
  "published transition: $corner view states [ps $published_slew] ps,\
  [file tail $::env(LATENCY_FILE)] [expr {[llength $listed] > 3 ? "[lindex $listed 3] ps" : "nothing"}],\
  settings [ps $setting] ps"

set rows {}
set slews {}
foreach instance {u_tree0 u_tree1 u_tree2 u_tree3} {
  set port [get_pins $instance/dsp_clk]
  set entry [arrival $port]
  if {![llength $entry]} {
    cannot_measure "no arrival at $instance/dsp_clk"
  }
  lassign $entry entry_late entry_early

  # The port must lie upstream of every first load inside the partition
  set first {}
  foreach load [get_pins -of_objects [get_nets $instance/dsp_clk]] {
    if {[get_property $load direction] eq "input"} {
      lappend first [get_property $load arrival_max_rise]
    }
  }
  set first [lsort -real $first]
  if {![llength $first] || [lindex $first 0] < $entry_late - 1.0} {
    cannot_measure "the arrival at $instance/dsp_clk is not ahead of the first loads inside"
  }

  lassign [extremes [dict get $groups $instance]] early_low late_low late_high
  set flat_min [expr {$early_low - $entry_early}]
  set flat_max [expr {$late_high - $entry_late}]
  set off [expr {max(abs($flat_min - $published_min), abs($flat_max - $published_max))}]
  set slew [get_property $port slew_max_rise]
  if {![string is double -strict $slew]} {
    cannot_measure "no transition at $instance/dsp_clk"
  }
  lappend slews [list $slew $instance]
  lappend rows [list $instance [ps $entry_early] [ps $entry_late] [ps $slew] [ps $published_slew] \
    [ps $flat_min] [ps $flat_max] [ps $published_min] [ps $published_max] [ps $off]]
  verdict [expr {$slew <= $published_slew}] "pin transition $instance: delivered [ps $slew] ps,\
    [expr {$slew <= $published_slew ? "within" : "over"}] the published [ps $published_slew] ps"
  verdict [expr {$off <= $match_limit}] "latency match $instance: flat [ps $flat_min] to [ps $flat_max] ps,\
    published [ps $published_min] to [ps $published_max] ps, off by [ps $off] ps, limit [ps $match_limit] ps"
}
set match_table [rst_table {Instance "Pin early" "Pin late" "Transition" "Published transition" "Flat min" "Flat max"
  "Published min" "Published max" "Off by"} $rows]
lassign [lindex [lsort -real -index 0 $slews] end] slowest slowest_instance

# ----------------------------------------------------------------------------
# hclk
# ----------------------------------------------------------------------------
set hclk_sinks {}
foreach pin [all_registers -clock hclk -clock_pins] {
  set times [arrival $pin]
  if {![llength $times]} {
    cannot_measure "no hclk arrival at [get_full_name $pin]"
  }
  lappend hclk_sinks $times
}
if {![llength $hclk_sinks]} {
  cannot_measure "no hclk register"
}
lassign [extremes $hclk_sinks] early_low late_low late_high
set hclk_table [rst_table {Clock Flops "Early min" "Late min" "Late max" "Late skew"} \
  [list [list hclk [llength $hclk_sinks] [ps $early_low] [ps $late_low] [ps $late_high] [ps [expr {$late_high - $late_low}]]]]]

# ----------------------------------------------------------------------------
# Report section
# ----------------------------------------------------------------------------
file mkdir $report_dir
set title "$section. Mode $mode at $corner"
set text [list $title [string repeat = [string length $title]] ""]
lappend text "The next table gives the dsp_clk arrival in ps at the flops and SRAM clock" \
  "pins of each partition instance, of the spine and of the whole design. The" \
  "late mean over all [llength $sinks] pins is [ps $mean] ps." "" \
  $sink_table "" \
  "The next table gives the arrival in ps at each SRAM clock pin." "" $sram_table "" \
  "The next table compares each instance's latency, counted from the arrival" \
  "at its dsp_clk pin, with the figures that the partition's $corner view" \
  "publishes, and the late rising transition that the top delivers at that" \
  "pin with the transition at which the view's latency was taken. A" \
  "delivered transition above the published one fails. The slowest" \
  "delivered transition, [ps $slowest] ps at $slowest_instance, rounds up to" \
  "[format %.0f [expr {ceil($slowest)}]] ps, the next whole picosecond." \
  "" $match_table "" \
  "The next table gives the hclk arrival in ps, for which no limit is set." "" $hclk_table "" \
  "The checks of this section gave these results:" "" "::" ""
foreach line $verdicts {
  lappend text "  $line"
}
lappend text ""
set channel [open $report_dir/clocks_${mode}_$corner.rst w]
puts $channel [join $text \n]
close $channel

puts "clock report $mode $corner: $failures failed"
if {$failures} {
  exit 1
}
