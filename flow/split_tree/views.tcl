# ============================================================================
# views.tcl
# split_tree abstract, timing view and latency of one corner
# ============================================================================

set design  split_tree
set out     $::env(STAGE_DIR)
set corner  $::env(CORNER)
source flow/$design/settings.tcl
source flow/$design/clock_pin.tcl
source flow/common/platform.tcl
source flow/common/clock.tcl

read_db $out/final.odb

# ----------------------------------------------------------------------------
# Constraints without port drivers
# ----------------------------------------------------------------------------
source flow/common/sdc_copy.tcl
foreach mode {fast func} {
  set copy [open $out/views_${mode}_$corner.sdc w]
  puts $copy [sdc_without_drivers constraints/$design/$mode.sdc]
  close $copy
}

# ----------------------------------------------------------------------------
# Port budgets, recorded as the constraints set them
# ----------------------------------------------------------------------------
# Options that take a value; every other word that starts with a dash and is
# no number is a flag. The first plain word is the delay, the second the ports.
set delay_options {-clock -reference_pin}
set budgets [dict create]

proc record_budget {direction words} {
  set plain {}
  set sides {}
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    if {$word in $::delay_options} {
      incr i
    } elseif {$word in {-max -min}} {
      lappend sides [string range $word 1 end]
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      continue
    } else {
      lappend plain $word
    }
  }
  if {[llength $plain] != 2} {
    error "views: a $direction delay with [llength $plain] plain arguments: $words"
  }
  lassign $plain delay ports
  if {![llength $sides]} {
    set sides {max min}
  }
  foreach port $ports {
    regsub {\[[0-9]+\]$} [get_full_name $port] "" name
    foreach side $sides {
      dict set ::budgets $::budget_mode $name direction $direction
      dict set ::budgets $::budget_mode $name $side $delay
    }
  }
}

rename set_input_delay sdc_set_input_delay
proc set_input_delay {args} {
  record_budget input $args
  uplevel 1 [list sdc_set_input_delay {*}$args]
}

rename set_output_delay sdc_set_output_delay
proc set_output_delay {args} {
  record_budget output $args
  uplevel 1 [list sdc_set_output_delay {*}$args]
}

# Port budgets count from the mean register arrival of the built tree. The
# budgets of fast are recorded first, and the view is written in func.
set ::clock_tree_built 1
foreach ::budget_mode {fast func} {
  read_sdc $out/views_${::budget_mode}_$corner.sdc
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics of the final layout
# ----------------------------------------------------------------------------
# Sign-off's extractor, as in the ECO: the router's own extraction put the
# latest register 3.1 ps earlier at SS (302.7 against 299.6 ps on run 78),
# and the top's forecast of its latest sink, which adds the published
# latency to the partition pin's arrival, missed the clock report by 2.4 ps
source flow/common/parasitics.tcl
read_spef [extract_as_signoff views_$corner [lmap macro $macros { string cat $platform/lef/$macro.lef }]]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(TIMING_VIEW)

# Published latency, every register and SRAM clock pin, early and late
# derates applied. The top's tree reaches the clock pin with a finite slew,
# which lengthens the first buffer's delay by about 5 ps at SS, so the
# latency is taken with the transition that the top delivers at the pin
# rather than an ideal edge.
set transition [dict get $pin_transition $corner]
set_input_transition $transition [get_ports $clock_port]
set row [lindex [dict values [clock_figures $clock_port]] 0]
set channel [open $out/latency.txt a]
puts $channel [format "%-6s %8.1f %8.1f %8.1f %13.1f" $corner {*}[lrange $row 0 2] $transition]
close $channel

# ----------------------------------------------------------------------------
# Latency and budgets into the views
# ----------------------------------------------------------------------------
set latency [format "dsp_clk latency at %s, ps: min %.1f max %.1f mean %.1f, pin transition %.1f" $corner \
  {*}[lrange $row 0 2] $transition]
set published [list "/* $latency */"]
foreach mode {func fast} label {"port budget" "port budget fast"} {
  set mode_budgets [dict get $budgets $mode]
  foreach port [lsort [dict keys $mode_budgets]] {
    set entry [dict get $mode_budgets $port]
    foreach side {max min} {
      if {![dict exists $entry $side]} {
        error "views: port $port has no $side delay in $mode"
      }
    }
    lappend published [format "/* %s, ps: %s %s max %.1f min %.1f */" $label $port \
      [dict get $entry direction] [dict get $entry max] [dict get $entry min]]
  }
}

set channel [open $::env(TIMING_VIEW)]
set text [read $channel]
close $channel
set head [string first "library (${design}_$corner) \{\n" $text]
if {$head < 0} {
  error "views: no library group in $::env(TIMING_VIEW)"
}
set at [expr {[string first "\n" $text $head] + 1}]
set lines [join [lmap line $published { string cat "  " $line }] "\n"]
set channel [open $::env(TIMING_VIEW) w]
puts -nonewline $channel "[string range $text 0 [expr {$at - 1}]]$lines\n[string range $text $at end]"
close $channel

source flow/common/latency.tcl
lassign [published_latency $::env(TIMING_VIEW) $corner] low high
puts [format "views: %s publishes %.1f to %.1f ps at a pin transition of %.1f ps and %d port budgets" \
  $::env(TIMING_VIEW) $low $high [published_transition $::env(TIMING_VIEW) $corner] \
  [llength [published_budgets $::env(TIMING_VIEW) func]]]

# The abstract carries the SS latency as a comment after its header
if {[info exists ::env(ABSTRACT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
  set channel [open $::env(ABSTRACT)]
  set text [read $channel]
  close $channel
  set note "# $latency"
  set channel [open $::env(ABSTRACT) w]
  if {[string match "#*" $text]} {
    set at [expr {[string first "\n" $text] + 1}]
    puts -nonewline $channel "[string range $text 0 [expr {$at - 1}]]$note\n[string range $text $at end]"
  } else {
    puts -nonewline $channel "$note\n$text"
  }
  close $channel
}
