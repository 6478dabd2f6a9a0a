# ============================================================================
# spares.tcl
# Spare cell groups for metal-only changes
# ============================================================================

# ----------------------------------------------------------------------------
# Free row spans
# ----------------------------------------------------------------------------
# Each row's free spans in database units, with every placed instance cut
# out. Rows are already cut around the macros and their halos.
proc row_spans {} {
  set block [ord::get_db_block]
  set rows {}
  set by_height [dict create]
  set row_height 0
  set base ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set base [expr {$base eq "" ? [$box yMin] : min($base, [$box yMin])}]
    dict lappend by_height [$box yMin] [llength $rows]
    lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set row_height [$box dy]
  }
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    set first [expr {[$box yMin] - (([$box yMin] - $base) % $row_height) - $row_height}]
    for {set y $first} {$y < [$box yMax]} {incr y $row_height} {
      if {![dict exists $by_height $y]} continue
      foreach index [dict get $by_height $y] {
        lassign [lindex $rows $index] row x0 y0 x1 y1
        if {[$box yMin] >= $y1 || [$box yMax] <= $y0 || [$box xMin] >= $x1 || [$box xMax] <= $x0} continue
        dict lappend taken $index [list [$box xMin] [$box xMax]]
      }
    }
  }
  set spans {}
  for {set index 0} {$index < [llength $rows]} {incr index} {
    lassign [lindex $rows $index] row x0 y0 x1 y1
    set free {}
    set start $x0
    set cuts [expr {[dict exists $taken $index] ? [lsort -integer -index 0 [dict get $taken $index]] : {}}]
    foreach cut $cuts {
      lassign $cut left right
      if {$left > $start} {
        lappend free [list $start $left]
      }
      set start [expr {max($start, $right)}]
    }
    if {$start < $x1} {
      lappend free [list $start $x1]
    }
    lappend spans [list $row $y0 $free]
  }
  return $spans
}

# The spans of one row after a group takes x0 to x1 from it
proc take_span {spans row x0 x1} {
  set result {}
  foreach entry $spans {
    lassign $entry entry_row y free
    if {$entry_row eq $row} {
      set left_over {}
      foreach span $free {
        lassign $span left right
        if {$x1 <= $left || $x0 >= $right} {
          lappend left_over $span
          continue
        }
        if {$left < $x0} {
          lappend left_over [list $left $x0]
        }
        if {$x1 < $right} {
          lappend left_over [list $x1 $right]
        }
      }
      set free $left_over
    }
    lappend result [list $entry_row $y $free]
  }
  return $result
}

# ----------------------------------------------------------------------------
# One group
# ----------------------------------------------------------------------------
# The group's cells abut in one row, in the order of the mix. The row nearest
# the aim with a free span wide enough takes it, as close to the aim in x as
# the span allows, and only inside the region's box.
proc place_spare_group {spans index aim box masters} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  lassign $aim aim_x aim_y
  lassign $box box_x0 box_y0 box_x1 box_y1
  set width 0
  foreach master $masters {
    incr width [$master getWidth]
  }
  set site_width [[[lindex $spans 0 0] getSite] getWidth]
  set gap [expr {2 * $site_width}]

  set best ""
  foreach entry $spans {
    lassign $entry row y free
    set height [[$row getSite] getHeight]
    if {$y < $box_y0 || $y + $height > $box_y1} continue
    foreach span $free {
      lassign $span left right
      set left  [expr {max($left + $gap, $box_x0)}]
      set right [expr {min($right - $gap, $box_x1)}]
      if {$right - $left < $width} continue
      set origin [expr {[[$row getBBox] xMin]}]
      set x [expr {min(max($aim_x - $width / 2, $left), $right - $width)}]
      set x [expr {$origin + $site_width * int(ceil(double($x - $origin) / $site_width))}]
      if {$x + $width > $right} continue
      set cost [expr {abs($x + $width / 2 - $aim_x) + abs($y + $height / 2 - $aim_y)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $row $x $y]
      }
    }
  }
  if {$best eq ""} {
    error "spares: no free span of [expr {$width / double($dbu)}] um for group $index in box [lmap value $box { expr {$value / double($dbu)} }]"
  }
  return [lrange $best 1 end]
}

# ----------------------------------------------------------------------------
# Groups by region
# ----------------------------------------------------------------------------
# Each region is {name x0 y0 x1 y1 groups clock extra_holds} in microns. Its
# groups stand on an even grid over the region, so the pitch follows from
# the region's size and the number of groups given to it.
proc place_spare_groups {regions mix flavour scan_enable out_file} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set dbu   [$block getDbUnitsPerMicron]
  set enable [[$block findBTerm $scan_enable] getNet]
  set records {}
  set index 0
  set spans [row_spans]

  foreach region $regions {
    lassign $region name x0 y0 x1 y1 groups clock extra_holds
    set clock_net [[$block findBTerm $clock] getNet]
    set roles $mix
    set holds [llength [lsearch -all -glob $mix hold_*]]
    for {set hold 0} {$hold < $extra_holds} {incr hold} {
      lappend roles hold_[expr {$holds + $hold}] [lindex $mix [lsearch -glob $mix hold_*]+1]
    }
    set masters {}
    foreach {role cell} $roles {
      set master [$db findMaster ${cell}_ASAP7_75t_$flavour]
      if {$master eq "NULL"} {
        error "spares: no cell ${cell}_ASAP7_75t_$flavour"
      }
      lappend masters $master
    }

    set width  [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    set columns [expr {max(1, round(sqrt($groups * $width / $height)))}]
    set columns [expr {min($columns, $groups)}]
    set lines   [expr {int(ceil(double($groups) / $columns))}]
    set box [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    puts [format "spares: region %s %.1f x %.1f um, %d groups on %d x %d, pitch %.1f x %.1f um, %s" \
      $name $width $height $groups $columns $lines [expr {$width / $columns}] [expr {$height / $lines}] $clock]

    for {set group 0} {$group < $groups} {incr group} {
      set line   [expr {$group / $columns}]
      set in_line [expr {min($columns, $groups - $line * $columns)}]
      set column [expr {$group % $columns}]
      set aim_x [expr {$x0 + ($column + 0.5) * $width / $in_line}]
      set aim_y [expr {$y0 + ($line + 0.5) * $height / $lines}]
      lassign [place_spare_group $spans $index [list [expr {round($aim_x * $dbu)}] [expr {round($aim_y * $dbu)}]] \
        $box $masters] row x y

      set prefix [format "spare_%02d" $index]
      set low [odb::dbNet_create $block ${prefix}_low]
      set cells {}
      foreach {role cell} $roles master $masters {
        set inst [odb::dbInst_create $block $master ${prefix}_$role]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend cells $inst
        lappend records [format "%s %s %.3f %.3f %s %s" [$inst getName] [$master getName] \
          [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$row getOrient] $name]
        incr x [$master getWidth]
      }
      set spans [take_span $spans $row [lindex [[lindex $cells 0] getLocation] 0] $x]
      foreach inst $cells {
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] in {POWER GROUND}} continue
          set pin [$mterm getName]
          if {[$mterm getIoType] eq "OUTPUT"} {
            if {[string match TIELO* [[$inst getMaster] getName]]} {
              $iterm connect $low
            }
            continue
          }
          switch -- $pin {
            CLK     { $iterm connect $clock_net }
            SE      { $iterm connect $enable }
            SI      { }
            default { $iterm connect $low }
          }
        }
        if {![string match SDFH* [[$inst getMaster] getName]]} {
          $inst setDoNotTouch 1
        }
      }
      $low setDoNotTouch 1
      incr index
    }
  }

  set file [open $out_file w]
  puts $file [join $records "\n"]
  close $file
  puts "spares: $index groups, [llength $records] cells, listed in $out_file"
  return $index
}

# ----------------------------------------------------------------------------
# Spares unchanged
# ----------------------------------------------------------------------------
# Every spare must keep the master, origin and orientation that the floorplan
# gave it, through every stage that sizes, buffers or legalizes.
proc check_spares {list_file} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set file [open $list_file]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  if {![llength $lines]} {
    error "spares: $list_file lists no spare"
  }
  set changed 0
  foreach line $lines {
    lassign $line name master x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts "spares: $name is gone"
      incr changed
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set now [list [[$inst getMaster] getName] [format %.3f [expr {$inst_x / double($dbu)}]] \
      [format %.3f [expr {$inst_y / double($dbu)}]] [$inst getOrient]]
    if {$now ne [list $master $x $y $orient]} {
      puts "spares: $name is now $now, was $master $x $y $orient"
      incr changed
    }
  }
  if {$changed} {
    error "spares: $changed of [llength $lines] spare cells changed"
  }
  puts "spares: all [llength $lines] spare cells as placed"
}

# ----------------------------------------------------------------------------
# Spare flop clocks
# ----------------------------------------------------------------------------
# The spare flops stay off the clock nets while the tree is built, because
# 18 more sinks gave the partition's tree one more level (20 ps of latency).
# Each then joins the nearest free-running leaf of its own clock.
proc detach_spare_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_*_flop [$inst getName]]} continue
    set iterm [$inst findITerm CLK]
    set ports [[$iterm getNet] getBTerms]
    if {[llength $ports] != 1} {
      error "spares: [$inst getName] is not clocked from a port"
    }
    lappend detached [list [$inst getName] [[lindex $ports 0] getName]]
    $iterm disconnect
  }
  puts "spares: [llength $detached] spare flop clock pins taken off their ports"
  return $detached
}

# Leaf nets below a clock port, reached through buffers and inverters only,
# so never behind a clock gate, that clock registers on the rising edge
proc ungated_leaves {port} {
  set block [ord::get_db_block]
  set queue [list [list [[$block findBTerm $port] getNet] 0]]
  set seen [dict create]
  set leaves {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
        continue
      }
      if {![regexp {^(BUF|CKINV|INV)} $master]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$inverted ^ [regexp {INV} $master]}]]
        }
      }
    }
    if {$registers && !$inverted} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc attach_spare_clocks {detached} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set leaves [dict create]
  foreach pair $detached {
    lassign $pair name port
    if {![dict exists $leaves $port]} {
      set found [ungated_leaves $port]
      if {![llength $found]} {
        error "spares: no free-running leaf below $port"
      }
      dict set leaves $port $found
    }
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set nearest ""
    foreach net [dict get $leaves $port] {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 1]} {
          set nearest [list $net $distance]
        }
      }
    }
    lassign $nearest net distance
    [$inst findITerm CLK] connect $net
    puts [format "spares: %s clocked from leaf %s of %s, %.1f um away" $name [$net getName] $port \
      [expr {$distance / double($dbu)}]]
  }
}

# Spare flops stay free for the clock tree builder, which stops on a flop
# that may not be touched; after the tree they are held like the rest
proc hold_spare_flops {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

proc release_spare_flops {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_*_flop [$inst getName]]} {
      $inst setDoNotTouch 0
    }
  }
}
