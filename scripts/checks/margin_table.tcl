# ============================================================================
# margin_table.tcl
# Unit slack table of one level for the run record
# ============================================================================

package require textutil::adjust

lassign $argv level folder output build
set grades {func "1.125 GHz" fast "1.2 GHz"}

proc fail {text} {
  puts "FAIL margin table $::level: $text"
  exit 1
}

# Figures of one session: unit, endpoints, worst setup and hold in ps
proc session {mode corner} {
  set file $::folder/${mode}_$corner.txt
  if {![file exists $file]} {
    fail "cannot run, the figures $file are missing"
  }
  set channel [open $file]
  set figures [dict create]
  foreach line [split [read $channel] \n] {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    if {[llength $line] != 4 || ![string is integer -strict [lindex $line 1]]} {
      fail "line not understood in $file: $line"
    }
    dict set figures [lindex $line 0] [lrange $line 1 end]
  }
  close $channel
  if {![dict size $figures]} {
    fail "no figures in $file"
  }
  return $figures
}

# Grid table, columns as wide as their widest entry, figures to the right
proc grid_table {header rows} {
  set widths [lmap title $header { string length $title }]
  foreach row $rows {
    set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
  }
  set rule   "+[join [lmap width $widths { string repeat - [expr {$width + 2}] }] +]+"
  set ruled  "+[join [lmap width $widths { string repeat = [expr {$width + 2}] }] +]+"
  set lines [list $rule "| [join [lmap width $widths title $header { format %-${width}s $title }] { | }] |" $ruled]
  foreach row $rows {
    set cells [list [format %-[lindex $widths 0]s [lindex $row 0]]]
    foreach width [lrange $widths 1 end] cell [lrange $row 1 end] {
      lappend cells [format %${width}s $cell]
    }
    lappend lines "| [join $cells { | }] |" $rule
  }
  return [join $lines \n]
}

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
set sessions [dict create]
foreach {mode grade} $grades {
  foreach corner {SS FF} {
    dict set sessions ${mode}_$corner [session $mode $corner]
  }
}
set units [lsearch -all -inline -not [dict keys [dict get $sessions func_SS]] level]

set rows {}
foreach unit [concat $units level] {
  set name [expr {[string match u_* $unit] ? $unit : [string map {_ " "} $unit]}]
  if {$unit eq "level"} {
    set name "whole level, scan pins included"
  }
  set counts {}
  set cells {}
  foreach {mode grade} $grades {
    foreach corner {SS FF} {
      if {![dict exists $sessions ${mode}_$corner $unit]} {
        fail "unit $unit is missing from the $mode $corner figures"
      }
      lassign [dict get $sessions ${mode}_$corner $unit] count setup hold
      lappend counts $count
      lappend cells [expr {$corner eq "SS" ? $setup : $hold}]
    }
  }
  if {[lindex $counts 0] == 0} {
    fail "unit $unit has no timed endpoint"
  }
  if {[llength [lsort -unique $counts]] != 1} {
    fail "unit $unit has [join $counts /] endpoints in the four sessions"
  }
  foreach cell $cells {
    if {![string is double -strict $cell]} {
      fail "unit $unit has no worst slack in one of the sessions"
    }
  }
  lappend rows [list $name [lindex $counts 0] {*}$cells]
}

# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------
set header {Unit Endpoints}
foreach {mode grade} $grades {
  lappend header "$grade setup, SS" "$grade hold, FF"
}
set note "The table below gives the worst slack in ps of the endpoints in each unit of $level that the\
  spares serve, setup at SS and hold at FF, in mode func (1.125 GHz) and mode fast (1.2 GHz). Figures\
  from $build, with sign-off's extracted parasitics and the hand-off's resolved constraints. A unit's\
  endpoints are its register data pins,\
  clock-gate enables and SRAM inputs, and the output ports that it drives. Scan inputs, scan enables\
  and scan outputs are left out of the units and counted in the last row only."
if {$level eq "split_tree"} {
  append note " Stage control holds the slot counters and the valid, odd, branch, quadrant and age\
    registers of every stage, stage 1 included, with the clock-gate enables and SRAM addresses and\
    enables that they drive."
}
set text [list \
  ".. Written by scripts/checks/margins.tcl and margin_table.tcl through \"make margin-table\"." \
  "" \
  [textutil::adjust::adjust $note -length 100] \
  "" \
  [grid_table $header $rows] \
  ""]
set channel [open $output w]
puts $channel [join $text \n]
close $channel
puts "margin table $level: [llength $units] units, written to $output"
