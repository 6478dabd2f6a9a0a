# ============================================================================
# clock.tcl
# SRAM clock pins, tree figures and stage reports
# ============================================================================

# ----------------------------------------------------------------------------
# SRAM clock pins off the clock net, as {instance pin} pairs
# ----------------------------------------------------------------------------
proc detach_macro_clocks {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set detached {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} continue
    lappend detached [list [$inst getName] [[$iterm getMTerm] getName]]
  }
  foreach pair $detached {
    lassign $pair name pin
    [[$block findInst $name] findITerm $pin] disconnect
  }
  puts "clock: [llength $detached] macro clock pins taken off $port"
  return $detached
}

# True where the clock reaches the instance's input through a clock gate
proc behind_clock_gate {inst port} {
  while {1} {
    set input [lindex [lmap iterm [$inst getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
    }] 0]
    set net [$input getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} { return 0 }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return 1 }
    if {[string match ICG* [[$driver getMaster] getName]]} { return 1 }
    set inst $driver
  }
}

proc input_net {inst} {
  lindex [lmap iterm [$inst getITerms] {
    expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
  }] 0
}

proc clock_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# ----------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ----------------------------------------------------------------------------
# Each pin gets a buffer of its own beside it, fed from the net that feeds the
# nearest free-running leaf buffer, so the pin sits one buffer below that net
# like the registers of the leaf. With levels_up, the feed is taken that many
# buffers further up the tree, which clocks the SRAM earlier than the leaf's
# registers. Its inputs then need less hold padding from registers launched
# on the leaves.
proc attach_macro_clocks {detached port buffer_master {levels_up 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaves {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|CKINV|INV)} $master]} continue
    set output [lindex [lmap iterm [$inst getITerms] {
      expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
    }] 0]
    if {$output eq ""} continue
    set registers 0
    foreach load [[$output getNet] getITerms] {
      if {[string match SDFH* [[[$load getInst] getMaster] getName]] && [[$load getMTerm] getName] eq "CLK"} {
        incr registers
      }
    }
    if {!$registers || [string match INV* $master] || [behind_clock_gate $inst $port]} continue
    lappend leaves $inst
  }
  if {![llength $leaves]} {
    error "clock: no free-running leaf buffer for the macro clock pins"
  }

  set buffer [[ord::get_db] findMaster $buffer_master]
  set count 0
  foreach pair $detached {
    lassign $pair name pin
    set iterm [[$block findInst $name] findITerm $pin]
    lassign [$iterm getAvgXY] ok pin_x pin_y
    set nearest ""
    set best 0
    foreach leaf $leaves {
      lassign [$leaf getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $leaf
        set best $distance
      }
    }
    set feed [input_net $nearest]
    set tap $nearest
    for {set level 0} {$level < $levels_up} {incr level} {
      set driver [clock_net_driver $feed]
      if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} break
      set tap $driver
      set feed [input_net $driver]
    }

    set driver [odb::dbInst_create $block $buffer "clock_macro_$count"]
    set net [odb::dbNet_create $block "clock_macro_net_$count"]
    $net setSigType CLOCK
    [$driver findITerm A] connect $feed
    [$driver findITerm Y] connect $net
    $iterm connect $net

    # Beside the pin, outside the SRAM and its halo; legalization moves it
    # onto a row
    set box [[$block findInst $name] getBBox]
    set side [expr {$pin_x - [$box xMin] < [$box xMax] - $pin_x ? -1 : 1}]
    set edge [expr {$side < 0 ? [$box xMin] : [$box xMax]}]
    set x [expr {$edge + $side * round(4.0 * $dbu) - ($side < 0 ? [[$driver getMaster] getWidth] : 0)}]
    $driver setLocation $x [expr {min($pin_y, [[$block getCoreArea] yMax] - 2 * round(0.27 * $dbu))}]
    $driver setPlacementStatus PLACED
    puts [format "clock: %s/%s on %s beside %s, %.1f um from it, fed from %s" $name $pin [$driver getName] \
      [$nearest getName] [expr {$best / double($dbu)}] [$feed getName]]
    incr count
  }
  global_connect
}

# ----------------------------------------------------------------------------
# Clock latency of every register and SRAM clock pin
# ----------------------------------------------------------------------------
# Returns {corner {min max mean flop_min flop_max macro_min macro_max}} over
# the rising-edge arrivals, early and late, of every register clock pin.
proc clock_figures {clock} {
  set head "($clock ^) r "
  set figures {}
  foreach scene [sta::scenes] {
    set corner [$scene name]
    set flop {}
    set macro {}
    foreach pin [all_registers -clock_pins] {
      with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
      set at [string first $head $text]
      if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} continue
      if {[get_property [$pin instance] ref_name] in $::macros} {
        lappend macro $early $late
      } else {
        lappend flop $early $late
      }
    }
    if {![llength $flop]} {
      error "clock: no register arrival of $clock at $corner"
    }
    set all [concat $flop $macro]
    set sum 0.0
    foreach value $flop { set sum [expr {$sum + $value}] }
    set row [list [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [expr {$sum / [llength $flop]}] \
      [tcl::mathfunc::min {*}$flop] [tcl::mathfunc::max {*}$flop]]
    if {[llength $macro]} {
      lappend row [tcl::mathfunc::min {*}$macro] [tcl::mathfunc::max {*}$macro]
    } else {
      lappend row - -
    }
    dict set figures $corner $row
  }
  return $figures
}

proc report_clock_tree {file title} {
  set channel [open $file a]
  puts $channel "$title"
  puts $channel [format "  %-6s %8s %8s %8s %8s %8s %8s %8s %8s" corner min max mean skew flop_min flop_max sram_min sram_max]
  dict for {corner row} [clock_figures dsp_clk] {
    lassign $row low high mean flop_low flop_high macro_low macro_high
    set macro_text [lmap value [list $macro_low $macro_high] {
      expr {$value eq "-" ? "       -" : [format %8.1f $value]}
    }]
    puts $channel [format "  %-6s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %s %s" $corner $low $high $mean \
      [expr {$high - $low}] $flop_low $flop_high {*}$macro_text]
  }
  close $channel
  puts [exec cat $file]
}

# ----------------------------------------------------------------------------
# Hold cells
# ----------------------------------------------------------------------------
# Hold repair names its buffers hold*, so they are counted by name.
proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {$area / $dbu / $dbu}
}

proc report_hold_cells {file} {
  set insts [[ord::get_db_block] getInsts]
  set hold [lmap inst $insts { expr {[string match hold* [$inst getName]] ? $inst : [continue]} }]
  set hold_area [cell_area $hold]
  set total [cell_area $insts]
  set text [format "hold buffers: %d cells, %.1f um2, %.2f %% of %.1f um2 of standard cells" \
    [llength $hold] $hold_area [expr {100.0 * $hold_area / $total}] $total]
  set channel [open $file w]
  puts $channel $text
  close $channel
  puts $text
}

# ----------------------------------------------------------------------------
# Timing of a stage at every loaded corner
# ----------------------------------------------------------------------------
proc report_stage_timing {file} {
  set channel [open $file w]
  foreach side {max min} {
    with_output_to_variable worst {report_worst_slack -$side -digits 1}
    with_output_to_variable total {report_tns -$side -digits 1}
    puts $channel "[string trim $worst], [string trim $total]"
  }
  with_output_to_variable area {report_design_area}
  puts $channel [string trim $area]
  foreach scene [sta::scenes] {
    set corner [$scene name]
    foreach side {max min} {
      puts $channel "\n$corner, $side"
      with_output_to_variable text {
        report_checks -path_delay $side -scenes $corner -format end -group_path_count 5 -digits 1
      }
      puts $channel $text
    }
  }
  foreach side {max min} {
    with_output_to_variable text {
      report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -fields {fanout capacitance} -digits 1
    }
    puts $channel $text
  }
  close $channel
  puts [exec head -3 $file]
}
