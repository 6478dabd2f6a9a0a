# ============================================================================
# check_sdc.tcl
# Resolved constraints against the source constraints
# ============================================================================

set level   $::env(LEVEL)
set mode    $::env(MODE)
set corner  $::env(CORNER)
set side    $::env(SIDE)
set table   $::env(TABLE)
set label   "resolved constraints $level $mode $corner"
set limit   [expr {[info exists ::env(LIMIT_PS)] ? $::env(LIMIT_PS) : 1.0}]

# Every figure that write_sdc gives back must match to its own rounding
set rounding 0.001

proc fail {text} {
  puts "FAIL $::label: $text"
  exit 1
}

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e30}
}

set inputs [list $::env(NETLIST) $::env(SPEF)]
if {[info exists ::env(BLOCK_LEF)]} {
  lappend inputs $::env(BLOCK_LEF) $::env(BLOCK_VIEW)
}
if {$side eq "resolved"} {
  lappend inputs $::env(RESOLVED) $table
}
foreach file $inputs {
  if {![file exists $file] || [file size $file] == 0} {
    fail "cannot run, $file is missing or empty"
  }
}

# ----------------------------------------------------------------------------
# Plain session: hand-off netlist, parasitics and the corner's libraries
# ----------------------------------------------------------------------------
source flow/$level/settings.tcl
source flow/common/platform.tcl
if {[info exists ::env(BLOCK_LEF)]} {
  read_lef $::env(BLOCK_LEF)
  read_liberty $::env(BLOCK_VIEW)
}
read_verilog $::env(NETLIST)
if {[catch {link_design $level} message]} {
  fail "cannot run, the netlist does not link: $message"
}
if {[catch {read_spef $::env(SPEF)} message]} {
  fail "cannot run, the parasitics do not read: $message"
}

# ----------------------------------------------------------------------------
# Figures of the constraints in this session
# ----------------------------------------------------------------------------
# Worst setup and hold slack of the design and through each port other than
# a clock source, and the constraints as write_sdc gives them back, each
# command with its figures taken out so that they compare within rounding
proc figures {written} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    dict set ports $name [list [get_property $port slack_max] [get_property $port slack_min]]
  }

  write_sdc -no_timestamp $written
  set channel [open $written]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  set commands {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match #* $line]} continue
    set words {}
    set numbers {}
    foreach word [regexp -all -inline {\S+} $line] {
      if {[string is double -strict $word]} {
        lappend words #
        lappend numbers $word
      } else {
        lappend words $word
      }
    }
    dict lappend commands [join $words] $numbers
  }

  dict create setup [worst_slack -max] hold [worst_slack -min] ports $ports commands $commands
}

# ----------------------------------------------------------------------------
# Source constraints, as sign-off reads them
# ----------------------------------------------------------------------------
if {$side eq "source"} {
  set ::clock_tree_built 1
  if {[catch {read_sdc constraints/$level/$mode.sdc} message]} {
    fail "cannot run, the source constraints stop: $message"
  }
  set found [figures [file rootname $table]_source.sdc]
  set channel [open $table w]
  puts $channel $found
  close $channel
  puts [format "%s: source constraints give setup %+.2f ps and hold %+.2f ps, in %s" \
    $label [dict get $found setup] [dict get $found hold] $table]
  exit 0
}

# ----------------------------------------------------------------------------
# Resolved constraints read without the helper
# ----------------------------------------------------------------------------
# Any source fails, and so does every warning, such as a name that matches
# nothing
rename ::source ::tcl_source
set sourced {}
proc ::source {args} {
  lappend ::sourced [lindex $args end]
  error "the constraints source [lindex $args end]"
}
set status [catch {with_output_to_variable messages { read_sdc $::env(RESOLVED) }} message]
rename ::source {}
rename ::tcl_source ::source

if {[llength $sourced]} {
  fail "the constraints source [join $sourced {, }]"
}
if {$status} {
  fail "the constraints stop: $message"
}
puts -nonewline $messages
set warnings [lmap line [split $messages "\n"] {
  expr {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $line] ? [string trim $line] : [continue]}
}]
if {[llength $warnings]} {
  fail "[llength $warnings] warnings, such as [lindex $warnings 0]"
}
set helper [concat [info commands ::at_mean_arrival] [info commands ::mean_clock_arrival] \
  [expr {[namespace exists ::clock_arrival] ? "::clock_arrival" : ""}]]
if {[llength $helper]} {
  fail "the session holds the helper's [join $helper {, }]"
}

# ----------------------------------------------------------------------------
# Resolved constraints: plain SDC commands alone
# ----------------------------------------------------------------------------
# The file is run once in an interpreter that knows only the SDC commands
# and holds no variable, so a variable, an expression, a proc or a source
# stops it.
set sdc_commands {
  current_design set_units create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_clock_groups set_clock_sense set_sense
  set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
  set_case_analysis set_logic_zero set_logic_one set_disable_timing set_timing_derate
  set_driving_cell set_drive set_input_transition set_load set_max_transition set_max_capacitance
  set_max_fanout set_operating_conditions set_wire_load_model set_wire_load_mode set_max_time_borrow
  set_min_pulse_width set_clock_gating_check set_ideal_network set_data_check
  get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
  all_inputs all_outputs all_clocks all_registers list
}
proc record {name args} {
  return "$name $args"
}

set channel [open $::env(RESOLVED)]
set resolved_text [read $channel]
close $channel

set plain [interp create]
foreach command [$plain eval {info commands}] {
  $plain hide $command
}
foreach command $sdc_commands {
  $plain alias $command record $command
}
if {[catch {$plain eval $resolved_text} message]} {
  fail "the file is not plain SDC: $message"
}
interp delete $plain

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
set resolved [figures [file rootname $table]_resolved.sdc]
set channel [open $table]
set source [read $channel]
close $channel

set faults {}
foreach kind {setup hold} {
  set expected [dict get $source $kind]
  set seen [dict get $resolved $kind]
  set difference($kind) [expr {abs($seen - $expected)}]
  if {$difference($kind) > $limit} {
    lappend faults [format "worst %s %+.2f ps against %+.2f ps from the source" $kind $seen $expected]
  }
}

set port_worst 0.0
set port_faults 0
foreach {name slacks} [dict get $source ports] {
  if {![dict exists $resolved ports $name]} {
    incr port_faults
    continue
  }
  foreach expected $slacks seen [dict get $resolved ports $name] {
    if {![finite $expected] || ![finite $seen]} {
      if {$expected ne $seen} {
        incr port_faults
      }
      continue
    }
    set port_worst [expr {max($port_worst, abs($seen - $expected))}]
    if {abs($seen - $expected) > $limit} {
      incr port_faults
    }
  }
}
if {$port_faults} {
  lappend faults "$port_faults port slacks differ by more than $limit ps or are missing"
}

# The same commands must come back with the same figures
set command_faults {}
set source_commands [dict get $source commands]
set resolved_commands [dict get $resolved commands]
dict for {command values} $source_commands {
  if {![dict exists $resolved_commands $command]} {
    lappend command_faults "missing: $command"
    continue
  }
  set other [dict get $resolved_commands $command]
  if {[llength $values] != [llength $other]} {
    lappend command_faults "[llength $other] times for [llength $values]: $command"
    continue
  }
  foreach numbers [lsort -dictionary $values] seen [lsort -dictionary $other] {
    foreach expected $numbers value $seen {
      if {$value eq "" || $expected eq "" || abs($value - $expected) > $rounding} {
        lappend command_faults "figures $seen for $numbers: $command"
        break
      }
    }
  }
}
dict for {command values} $resolved_commands {
  if {![dict exists $source_commands $command]} {
    lappend command_faults "added: $command"
  }
}
if {[llength $command_faults]} {
  lappend faults "[llength $command_faults] commands differ, such as [lindex $command_faults 0]"
}

set count 0
dict for {command values} $resolved_commands {
  incr count [llength $values]
}
set figures [format "setup %+.2f ps and hold %+.2f ps, %.3f and %.3f ps from the source, %d ports within %.3f ps, limit %.1f ps, %d commands read back alike, read without the helper" \
  [dict get $resolved setup] [dict get $resolved hold] $difference(setup) $difference(hold) \
  [dict size [dict get $source ports]] $port_worst $limit $count]
if {[llength $faults]} {
  fail "[join $faults {; }] ($figures)"
}
puts "PASS $label: $figures"
