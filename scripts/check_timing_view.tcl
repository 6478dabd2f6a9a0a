# ============================================================================
# check_timing_view.tcl
# Timing view of a level against its routed layout
# ============================================================================

set level   $::env(LEVEL)
set corner  $::env(CORNER)
set side    $::env(SIDE)
set table   $::env(TABLE)
set label   "timing view $level $corner"
set limit   [expr {[info exists ::env(LIMIT_PS)] ? $::env(LIMIT_PS) : 5.0}]

source flow/$level/settings.tcl

# Ports judged, with the clock whose edge their zero delay counts from. The
# clocks, the mode pins under case analysis and the asynchronous resets,
# whose exceptions the timing model leaves out, are not judged. Where the
# level has hclk, the AHB-Lite ports and the scan outputs, which leave hclk
# flops, count from it.
set skipped {dsp_clk hclk scan_en test_mode dsp_rst_n hresetn VDD VSS}
proc port_clock {name} {
  if {[llength [get_clocks -quiet hclk]] && ([string match h* $name] || [string match scan_out* $name])} {
    return hclk
  }
  return dsp_clk
}

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e30}
}

proc fail {text} {
  puts "FAIL $::label: $text"
  exit 1
}

# Worst setup and hold slack through each judged port, every port at a zero
# delay from its clock's edge at the block's clock pin
proc port_slacks {} {
  suppress_message STA 3442
  set rows {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $::skipped} continue
    set direction [get_property $port direction]
    set clock [port_clock $name]
    if {$direction eq "input"} {
      foreach any [lmap each [all_clocks] { get_full_name $each }] {
        unset_input_delay -clock $any $port
      }
      set_input_delay 0 -clock $clock $port
    } elseif {$direction eq "output"} {
      foreach any [lmap each [all_clocks] { get_full_name $each }] {
        unset_output_delay -clock $any $port
      }
      set_output_delay 0 -clock $clock $port
    } else {
      continue
    }
  }
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $::skipped} continue
    set setup [get_property $port slack_max]
    set hold  [get_property $port slack_min]
    lappend rows [list $name $setup $hold]
  }
  return $rows
}

# ----------------------------------------------------------------------------
# Routed layout with the constraints and parasitics the view was written from
# ----------------------------------------------------------------------------
if {$side eq "layout"} {
  source flow/common/platform.tcl
  if {$level eq "nzega_chn"} {
    read_lef $::env(TREE_LEF)
    read_liberty $::env(TREE_VIEW)
  }
  read_db $::env(STAGE_DIR)/final.odb
  set ::clock_tree_built 1
  read_sdc $::env(STAGE_DIR)/views_func_$corner.sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(STAGE_DIR)/views_$corner.spef

  set rows [port_slacks]
  set channel [open $table w]
  foreach row $rows {
    puts $channel $row
  }
  close $channel
  puts "$label: layout slacks of [llength $rows] ports in $table"
  exit 0
}

# ----------------------------------------------------------------------------
# Timing view alone, inside a wrapper with the level's own ports
# ----------------------------------------------------------------------------
foreach file [list $::env(VIEW) $::env(NETLIST) $table] {
  if {![file exists $file] || [file size $file] == 0} {
    fail "cannot run, $file is missing or empty"
  }
}
read_liberty $::env(VIEW)

# The wrapper takes the port declarations of the routed netlist
set channel [open $::env(NETLIST)]
set text [read $channel]
close $channel
if {![regexp "module $level \\((\[^;\]*)\\);" $text -> header]} {
  fail "cannot run, no module $level in $::env(NETLIST)"
}
set ports [lmap name [split [string map {" " "" "\n" ""} $header] ,] { string trimleft $name \\ }]
set declarations {}
foreach line [split $text "\n"] {
  if {[regexp {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?\\?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
    lappend declarations "  $direction $range$name;"
  }
  if {[regexp {^\s*(wire|assign|endmodule)\M} $line] || [regexp {^\s*[A-Za-z_0-9]+\s+[\\A-Za-z_]} $line] &&
      ![regexp {^\s*(input|output|module)\M} $line]} {
    break
  }
}
if {[llength $declarations] != [llength $ports]} {
  fail "cannot run, [llength $ports] ports but [llength $declarations] declarations in $::env(NETLIST)"
}
set wrapper [file rootname $table]_wrapper.v
set channel [open $wrapper w]
puts $channel "module view_wrapper ([join $ports {, }]);"
puts $channel [join $declarations "\n"]
puts $channel "  $level u_view ([join [lmap port $ports { format {.%s(%s)} $port $port }] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design view_wrapper

create_clock -name dsp_clk -period 888.9 [get_ports dsp_clk]
set_clock_uncertainty -setup 27 [get_clocks dsp_clk]
if {[llength [get_ports -quiet hclk]]} {
  create_clock -name hclk -period 2500.0 [get_ports hclk]
  set_clock_uncertainty -setup 75 [get_clocks hclk]
}
set_clock_uncertainty -hold 8 [all_clocks]

# The view's clock-to-output arcs carry no on-chip variation, so the level's
# derates are applied to it as the level above applies them
set_timing_derate -early 0.95
set_timing_derate -late  1.05
set_propagated_clock [all_clocks]
set_load 10 [all_outputs]
foreach port {scan_en test_mode} {
  if {[llength [get_ports -quiet $port]]} {
    set_case_analysis 0 [get_ports $port]
  }
}
set view_rows [port_slacks]

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
set channel [open $table]
set layout [dict create]
foreach line [split [string trim [read $channel]] "\n"] {
  dict set layout [lindex $line 0] [lrange $line 1 2]
}
close $channel

set failures 0
set compared 0
set worst 0.0
set report [open [file rootname $table]_compare.txt w]
puts $report [format "%-20s %10s %10s %10s %10s" port layout_setup view_setup layout_hold view_hold]
foreach row $view_rows {
  lassign $row name view_setup view_hold
  if {![dict exists $layout $name]} {
    puts "$label: port $name has no layout figure"
    incr failures
    continue
  }
  lassign [dict get $layout $name] layout_setup layout_hold
  puts $report [format "%-20s %10s %10s %10s %10s" $name $layout_setup $view_setup $layout_hold $view_hold]
  foreach pair [list [list $layout_setup $view_setup] [list $layout_hold $view_hold]] {
    lassign $pair expected seen
    # A port with no path in both is unconstrained alike
    if {![finite $expected] || ![finite $seen]} {
      if {$expected ne $seen} {
        puts "$label: port $name has slack $seen in the view and $expected in the layout"
        incr failures
      }
      continue
    }
    set difference [expr {abs($seen - $expected)}]
    set worst [expr {max($worst, $difference)}]
    incr compared
    if {$difference > $limit} {
      puts [format "%s: port %s differs by %.1f ps (view %.1f, layout %.1f)" $label $name $difference $seen $expected]
      incr failures
    }
  }
}
close $report
if {[dict size $layout] != [llength $view_rows]} {
  puts "$label: [dict size $layout] ports in the layout but [llength $view_rows] in the view"
  incr failures
}
if {$compared == 0} {
  fail "cannot run, no slack was compared"
}
set figures [format "%d slacks over %d ports, worst difference %.1f ps, limit %.1f ps" $compared [llength $view_rows] $worst $limit]
if {$failures} {
  fail "$failures ports differ, $figures"
}
puts "PASS $label: $figures"
