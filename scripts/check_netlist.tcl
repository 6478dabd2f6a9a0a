# ============================================================================
# check_netlist.tcl
# Hand-off netlist linked, annotated and constrained
# ============================================================================

set level $::env(LEVEL)
set label $::env(LABEL)
set corner SS

proc fail {text} {
  puts "FAIL $::label: $text"
  exit 1
}

foreach file [concat $::env(NETLIST) $::env(SPEF) $::env(BLOCK_LEF) $::env(BLOCK_VIEW)] {
  if {![file exists $file] || [file size $file] == 0} {
    fail "cannot run, $file is missing or empty"
  }
}

source flow/$level/settings.tcl
source flow/common/platform.tcl
foreach abstract $::env(BLOCK_LEF) {
  read_lef $abstract
}
foreach view $::env(BLOCK_VIEW) {
  read_liberty $view
}

# ----------------------------------------------------------------------------
# Link
# ----------------------------------------------------------------------------
read_verilog $::env(NETLIST)
if {[catch {link_design $level} message]} {
  fail "the netlist does not link: $message"
}
set cells [get_cells *]
set unresolved [lmap cell $cells {
  expr {[get_property $cell is_hierarchical] || [llength [get_lib_cells -quiet -of_objects $cell]] ? [continue] : [get_full_name $cell]}
}]
if {[llength $unresolved]} {
  fail "[llength $unresolved] of [llength $cells] instances have no cell view, such as [lrange $unresolved 0 3]"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
if {[catch {read_spef $::env(SPEF)} message]} {
  fail "the parasitics do not read: $message"
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> listed] ||
    ![regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial]} {
  fail "cannot run, the parasitic annotation report was not understood"
}
set report [open $::env(REPORT) w]
puts $report $annotation
close $report

# A driver whose net has no load has no wire to extract, such as an unused
# carry output, so only loaded drivers count
set unannotated 0
set unloaded 0
set names [regexp -all -inline {\S+} [lindex [regexp -inline {unannotated drivers\.(.*?)Found} $annotation] 1]]
if {[llength $names] != $listed} {
  fail "cannot run, $listed unannotated drivers counted but [llength $names] listed"
}
foreach name $names {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {![llength $pin]} {
    fail "cannot run, unannotated driver $name is not in the design"
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
                                    [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] : 0}]
  if {$loads} {
    incr unannotated
  } else {
    incr unloaded
  }
}

# ----------------------------------------------------------------------------
# Constraints of each mode
# ----------------------------------------------------------------------------
# Both modes are read into one session, so the second defines the clocks
# anew, and at the top a mode pin held constant reaches the partitions' timing
# views, which cannot switch their arcs by it. Every other warning, such as a
# name that matches nothing, fails.
set allowed {STA-9735 STA-3793}
set ::clock_tree_built 1
set sdc_faults {}
foreach mode {func fast shift} {
  if {[catch {with_output_to_variable messages { read_sdc $::env(SDC_DIR)/$mode.sdc }} message]} {
    lappend sdc_faults "$mode.sdc: $message"
    continue
  }
  puts -nonewline $messages
  foreach line [split $messages "\n"] {
    if {[regexp {\[(WARNING|ERROR) ([A-Z]+-[0-9]+)\]} $line -> level code] && $code ni $allowed} {
      lappend sdc_faults "$mode.sdc: [string trim $line]"
    }
  }
}

set figures "[llength $cells] instances linked, $unannotated unannotated and $partial partly annotated loaded drivers ($unloaded drivers without load)"
if {$unannotated || $partial || [llength $sdc_faults]} {
  fail "$figures[expr {[llength $sdc_faults] ? ", [join $sdc_faults {; }]" : ""}]"
}
puts "PASS $label: $figures, func, fast and shift constraints read"
