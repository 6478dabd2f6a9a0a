# ============================================================================
# clock_report.tcl
# nzega_chn dsp_clk insertion delay and skew report
# ============================================================================

# Late arrivals at SS, with the constraints' derates. A partition's registers
# are counted at its clock pin plus its published minimum and maximum. The
# SRAMs count at every pin that their Liberty marks as a clock, because the
# register query gives a register file's read clock alone.
proc write_clock_report {file latency_low latency_high} {
  set channel [open $file w]
  set block [ord::get_db_block]
  set registers {}
  set macros {}
  set named {}
  foreach pin [all_registers -clock dsp_clk -clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    lappend registers [get_property $pin arrival_max_rise]
    lappend named [list [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
  foreach name $::macros {
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $name" *] -filter "is_clock==1"] {
      lappend macros [list [get_full_name $pin] [get_property $pin arrival_max_rise]]
    }
  }
  set named [lsort -real -index 1 $named]
  set all_low  {}
  set all_high {}
  set register_mean [expr {[tcl::mathop::+ {*}$registers] / double([llength $registers])}]
  puts $channel [format "%-40s %8s %8s %8s" "dsp_clk sinks at SS (ps)" min max mean]
  puts $channel [format "%-40s %8.1f %8.1f %8.1f" "top registers ([llength $registers])" \
    [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] $register_mean]
  lappend all_low  [tcl::mathfunc::min {*}$registers]
  lappend all_high [tcl::mathfunc::max {*}$registers]
  foreach entry [lsort -index 0 $macros] {
    lassign $entry name arrival
    puts $channel [format "%-40s %8.1f %8.1f %8s" $name $arrival $arrival ""]
    lappend all_low $arrival
    lappend all_high $arrival
  }
  foreach object [get_pins u_tree*/dsp_clk] {
    set pin [get_full_name $object]
    set arrival [get_property $object arrival_max_rise]
    set low  [expr {$arrival + $latency_low}]
    set high [expr {$arrival + $latency_high}]
    puts $channel [format "%-40s %8.1f %8.1f %8.1f" "$pin + partition" $low $high [expr {($low + $high) / 2}]]
    lappend all_low  $low
    lappend all_high $high
  }
  set low  [tcl::mathfunc::min {*}$all_low]
  set high [tcl::mathfunc::max {*}$all_high]
  puts $channel [format "%-40s %8.1f %8.1f" "whole design" $low $high]
  puts $channel [format "%-40s %8.1f" "skew over the whole design" [expr {$high - $low}]]
  puts $channel "\nEarliest and latest top registers (ps)"
  foreach entry [concat [lrange $named 0 4] [lrange $named end-4 end]] {
    puts $channel [format "  %-60s %8.1f" {*}$entry]
  }
  close $channel
  set channel [open $file]
  puts [read $channel]
  close $channel
}

# ----------------------------------------------------------------------------
# Hold buffers against the top's own cell area
# ----------------------------------------------------------------------------
# Repair names its hold cells hold*. Taps, fill and macros are left out of
# the area.
proc write_hold_report {file} {
  set hold 0.0
  set cells 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set area [expr {[$master getWidth] * [$master getHeight]}]
    set cells [expr {$cells + $area}]
    if {[string match hold* [$inst getName]]} {
      set hold [expr {$hold + $area}]
      incr count
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set scale [expr {double($dbu) * $dbu}]
  set text [format "hold buffers: %d cells, %.1f um2 of %.1f um2 of standard cells, %.2f %%" \
    $count [expr {$hold / $scale}] [expr {$cells / $scale}] [expr {100.0 * $hold / $cells}]]
  set channel [open $file w]
  puts $channel $text
  close $channel
  puts $text
}
