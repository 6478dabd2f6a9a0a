# ============================================================================
# targets.tcl
# Hold buffer area, SLVT share and utilization of a level
# ============================================================================

set level       $::env(LEVEL)
set def_file    $::env(DEF)
set hold_limit  $::env(HOLD_LIMIT)
set slvt_limit  32.0
set util_target [expr {[info exists ::env(UTIL_TARGET)] ? $::env(UTIL_TARGET) : ""}]
set before_file [expr {[info exists ::env(BEFORE_DEF)] ? $::env(BEFORE_DEF) : ""}]
set pattern     [expr {[info exists ::env(HOLD_PATTERN)] ? $::env(HOLD_PATTERN) : {^hold[0-9]+$}}]

set failures 0
proc verdict {good item text} {
  if {$good} {
    puts "PASS $item $::level: $text"
  } else {
    puts "FAIL $item $::level: $text"
    incr ::failures
  }
}

foreach file [concat [list $def_file] $::env(LEFS)] {
  if {![file exists $file]} {
    puts "FAIL targets $level: cannot run, missing $file"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Views and database
# ----------------------------------------------------------------------------
# The halo round the macros is the floorplan's own
set settings [interp create]
$settings eval [list source flow/$level/settings.tcl]
foreach name {sram_halo macro_halo} {
  if {[$settings eval [list info exists $name]]} {
    set halo [$settings eval [list set $name]]
  }
}
if {![info exists halo]} {
  puts "FAIL targets $level: cannot run, no macro halo in flow/$level/settings.tcl"
  exit 1
}

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(LEFS) {
  read_lef $lef
}

# Names of the cells that a database before hold repair already holds
set earlier [dict create]
if {$before_file ne ""} {
  if {![file exists $before_file]} {
    puts "FAIL targets $level: cannot run, missing $before_file"
    exit 1
  }
  set stream [open $before_file]
  set inside 0
  while {[gets $stream line] >= 0} {
    if {[regexp {^COMPONENTS} $line]} {
      set inside 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
      break
    } elseif {$inside && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
      dict set earlier $name $master
    }
  }
  close $stream
  if {![dict size $earlier]} {
    puts "FAIL targets $level: cannot run, no components read from $before_file"
    exit 1
  }
}

read_def $def_file
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cell census
# ----------------------------------------------------------------------------
set cell_area  0.0
set cells      0
set slvt       0
set hold_area  0.0
set hold_cells 0
set macro_area 0.0
set keepouts   {}
set core       [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set box [$inst getBBox]
    set grow [expr {round($halo * $dbu)}]
    lappend keepouts [list [expr {max([$box xMin] - $grow, [$core xMin])}] [expr {max([$box yMin] - $grow, [$core yMin])}] \
                           [expr {min([$box xMax] + $grow, [$core xMax])}] [expr {min([$box yMax] + $grow, [$core yMax])}]]
    continue
  }
  if {[string match FILLER* $name] || [string match DECAP* $name]} continue
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* $name]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }

  # Hold buffers: new buffer-like cells against the earlier database, or
  # the repair's instance names where there is none
  set instance [$inst getName]
  if {$before_file ne ""} {
    set added [expr {![dict exists $earlier $instance] && [regexp {^(BUF|HB|INV)} $name]}]
  } else {
    set added [regexp $pattern $instance]
  }
  if {$added} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
}
if {$cells == 0} {
  puts "FAIL targets $level: cannot run, no standard cells in $def_file"
  exit 1
}

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------
set method [expr {$before_file ne "" ? "buffers and inverters new against [file tail $before_file]" : "instance names matching $pattern"}]
set share  [expr {100.0 * $hold_area / $cell_area}]
if {![info exists ::env(HOLD_REPAIRED)] || !$::env(HOLD_REPAIRED)} {
  verdict 0 hold_buffer_area [format "cannot judge, [file tail $def_file] is from before hold repair (%d cells by %s)" $hold_cells $method]
} else {
  verdict [expr {$share < $hold_limit}] hold_buffer_area \
    [format "%.2f %% of cell area (%d cells, %.1f of %.1f um2), limit under %s %%, counted by %s" \
      $share $hold_cells [expr {$hold_area / $dbu / $dbu}] [expr {$cell_area / $dbu / $dbu}] $hold_limit $method]
}

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
set slvt_share [expr {100.0 * $slvt / $cells}]
verdict [expr {$slvt_share <= $slvt_limit}] slvt_share \
  [format "%.1f %% of cells (%d of %d, taps and fill aside), limit %.0f %%" $slvt_share $slvt $cells $slvt_limit]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# The keep-out is the union of the halo boxes, measured on the grid of their
# edges, so that halos that overlap count once.
set xs [lsort -integer -unique [concat {*}[lmap box $keepouts {list [lindex $box 0] [lindex $box 2]}]]]
set ys [lsort -integer -unique [concat {*}[lmap box $keepouts {list [lindex $box 1] [lindex $box 3]}]]]
set keepout_area 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
    set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
    foreach box $keepouts {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set keepout_area [expr {$keepout_area + double([lindex $xs $i+1] - [lindex $xs $i]) * ([lindex $ys $j+1] - [lindex $ys $j])}]
        break
      }
    }
  }
}
set core_area   [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $cell_area / ($core_area - $keepout_area)}]
set inclusive   [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set figures [format "%.1f %% of the core less macros and halos (%.0f of %.0f um2), %.1f %% with the macros" \
  $utilization [expr {$cell_area / $dbu / $dbu}] [expr {($core_area - $keepout_area) / $dbu / $dbu}] $inclusive]
if {$util_target ne ""} {
  verdict [expr {$utilization <= $util_target}] utilization "$figures, target $util_target %"
} else {
  puts "INFO utilization $level: $figures, no target at this level"
}

puts "targets $level: [file tail $def_file], $failures failed"
if {$failures} {
  exit 1
}
