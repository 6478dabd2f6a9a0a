# ============================================================================
# budget_table.tcl
# Derived partition budgets against those in force
# ============================================================================

lassign $argv sdc output title
set files [lrange $argv 3 end]
set margin 5.0
set step   5

proc fail {text} {
  puts "FAIL budgets: $text"
  exit 1
}

proc digest {file} {
  if {![file exists $file]} {
    return "missing"
  }
  string range [lindex [exec sha256sum $file] 0] 0 11
}

proc ps {value} { format %.1f $value }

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

# ----------------------------------------------------------------------------
# Budgets in force
# ----------------------------------------------------------------------------
# The partition's constraints are run in an interpreter of their own, in
# which every command but the port delays is a no-op, so that variables and
# port lists are read as the timer reads them. Files that the constraints
# source are read too, except the sign-off helper.
if {![file exists $sdc]} {
  fail "cannot run, $sdc is missing"
}
set reader [interp create]
$reader eval {
  set delays {}
  proc unknown {args} { return "" }
  rename source real_source
  proc source {args} {
    set file [lindex $args end]
    if {[string match /opt/* $file]} {
      return ""
    }
    uplevel #0 [list real_source $file]
  }
  proc at_mean_arrival {clock} { list -clock $clock }
  proc get_ports {patterns} { list ports $patterns }
  proc set_input_delay {args} { delay input {*}$args }
  proc set_output_delay {args} { delay output {*}$args }
  proc delay {kind args} {
    set sides {max min}
    set value {}
    set objects {}
    while {[llength $args]} {
      set args [lassign $args word]
      if {[string is double -strict $word] && $value eq ""} {
        set value $word
      } elseif {$word in {-clock -reference_pin}} {
        set args [lrange $args 1 end]
      } elseif {$word in {-max -min}} {
        set sides [string range $word 1 end]
      } elseif {[string match -* $word]} {
        error "set_${kind}_delay option $word is not understood"
      } else {
        set objects $word
      }
    }
    if {$value eq "" || [lindex $objects 0] ne "ports"} {
      error "set_${kind}_delay without a value or a port list"
    }
    foreach side $sides {
      lappend ::delays [list $kind $side $value [lindex $objects 1]]
    }
  }
}
if {[catch {$reader eval [list real_source $sdc]} message]} {
  fail "cannot run, $sdc does not read: $message"
}
set delays [$reader eval {set delays}]
interp delete $reader
if {![llength $delays]} {
  fail "cannot run, $sdc sets no port delay"
}

# A pattern names a port or its whole bus, with brackets taken literally
proc port_matches {pattern port} {
  set glob [string map [list "\[" "\\\[" "\]" "\\\]"] $pattern]
  expr {[string match $glob $port] || [string match $glob [regsub {\[[0-9]+\]$} $port ""]]}
}

# The last delay of each side that names the port is the one in force
proc budget_of {port direction side} {
  set found {}
  foreach delay $::delays {
    lassign $delay kind delay_side value patterns
    if {$kind ne $direction || $delay_side ne $side} continue
    foreach pattern $patterns {
      if {[port_matches $pattern $port]} {
        set found $value
      }
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Measurements of each corner
# ----------------------------------------------------------------------------
set corners {}
set groups {}
set pins {}
set constants {}
set inputs {}
set clocks {}
foreach file $files {
  if {![file exists $file] || [file size $file] == 0} {
    fail "cannot run, the measurement $file is missing or empty"
  }
  set channel [open $file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  set header [lindex $lines 0]
  if {[lindex $header 0] ne "corner"} {
    fail "cannot run, $file has no corner line"
  }
  set corner [dict get $header corner]
  dict set corners $corner $header
  set file_groups {}
  foreach line [lrange $lines 1 end] {
    set figures [lrange $line 5 end]
    set numbers [lmap figure $figures { string is double -strict $figure }]
    if {[lindex $line 0] eq "pin" && ([llength $figures] != 4 || 0 in $numbers)} {
      fail "cannot run, $file holds a pin line without four figures: [string range $line 0 60]"
    }
    switch -- [lindex $line 0] {
      inputs   { dict set inputs $corner [lrange $line 1 end] }
      group    { lappend file_groups [lrange $line 1 3] }
      clock    { dict set clocks $corner [lindex $line 1] [lrange $line 2 3] }
      pin      { lappend pins [list $corner {*}[lrange $line 1 end]] }
      constant { lappend constants [list $corner {*}[lrange $line 1 end]] }
      default  { fail "cannot run, $file holds a line that is not understood: [string range $line 0 60]" }
    }
  }
  if {$groups eq ""} {
    set groups $file_groups
  } elseif {$groups ne $file_groups} {
    fail "cannot run, $file groups the ports differently from the other corners"
  }
}
if {[dict size $corners] != [llength $files] || [lsort [dict keys $corners]] ne {FF SS} || ![llength $groups]} {
  fail "cannot run, the measurements do not hold SS and FF, one corner each"
}

# Every corner must have measured the same pins
set seen {}
foreach row [concat $pins $constants] {
  dict lappend seen [lindex $row 0] [join [lrange $row 1 2] /]
}
set reference [lsort [dict get $seen [lindex [dict keys $corners] 0]]]
dict for {corner names} $seen {
  if {[lsort $names] ne $reference} {
    fail "cannot run, the corners measured different pins"
  }
}

# ----------------------------------------------------------------------------
# Worst figure of each group against the budget in force
# ----------------------------------------------------------------------------
# A group fails only where a derived figure lies beyond the budget in force.
# The rule's figures are written beside it as information and never judged.
proc rule_max {derived} {
  set tenths [expr {round(($derived + $::margin) * 10)}]
  expr {(($tenths + 10 * $::step - 1) / (10 * $::step)) * $::step}
}
proc rule_min {derived} {
  set tenths [expr {round(($derived - $::margin) * 10)}]
  expr {min(0, ($tenths / (10 * $::step)) * $::step)}
}

proc unused_text {unused} {
  expr {$unused >= 0 ? "[ps $unused] ps unused" : "[ps [expr {-$unused}]] ps beyond the budget"}
}

set summary {}
set rule_rows {}
set verdicts {}
set rule_notes {}
set failures 0
set detail {}
foreach group_entry $groups {
  lassign $group_entry group direction pattern
  set rows [lsearch -exact -all -inline -index 4 $pins $group]
  set held [lsearch -exact -all -inline -index 4 $constants $group]
  set dir [expr {$direction eq "input" ? "in" : "out"}]
  if {![llength $rows] && ![llength $held]} {
    fail "cannot run, no pin of the $group group was measured"
  }

  # Budget in force, one value a side for the whole group
  set ports [lsort -unique [lmap row [concat $rows $held] { lindex $row 2 }]]
  set force {}
  foreach side {max min} {
    set values [lsort -unique [lmap port $ports { budget_of $port $direction $side }]]
    if {"" in $values || [llength $values] != 1} {
      fail "cannot run, the $group ports have [expr {"" in $values ? "no $side budget" : "$side budgets [join $values {, }]"}] in $sdc"
    }
    dict set force $side [lindex $values 0]
  }
  set force_max [dict get $force max]
  set force_min [dict get $force min]

  if {[llength $held] && [llength $rows]} {
    fail "cannot run, the $group pins are held constant at some instances only"
  }
  if {[llength $held]} {
    set values [lsort -unique [lmap row $held { lindex $row 5 }]]
    lappend summary [list "``$group``" $dir $force_max none none "" $force_min none none "" PASS]
    lappend rule_rows [list "``$group``" $dir $force_max $force_min "\\-" "\\-"]
    lappend verdicts "PASS $group $dir: no path, held at [join $values { or }] by the top at every instance and corner, budgets in force $force_max and $force_min kept"
    continue
  }

  # Worst pin of every instance and corner, and of the group
  set worst_max {}
  set worst_min {}
  set beyond_max {}
  set beyond_min {}
  foreach corner [dict keys $corners] {
    foreach instance [lsort -unique [lmap row $rows { lindex $row 1 }]] {
      set own [lsearch -exact -all -inline -index 1 [lsearch -exact -all -inline -index 0 $rows $corner] $instance]
      if {![llength $own] || ![dict exists $clocks $corner $instance]} {
        fail "cannot run, the $group pins of $instance have no figures or no clock arrival at $corner"
      }
      set high [lindex [lsort -real -decreasing -index 7 $own] 0]
      set low  [lindex [lsort -real -increasing -index 8 $own] 0]
      set unused_max [expr {$force_max - [lindex $high 7]}]
      set unused_min [expr {[lindex $low 8] - $force_min}]
      if {$unused_max < 0} {
        lappend beyond_max "$instance $corner"
      }
      if {$unused_min < 0} {
        lappend beyond_min "$instance $corner"
      }
      lassign [dict get $clocks $corner $instance] early late
      lappend detail [list "``$group``" $instance $corner [ps $early] [ps $late] \
        [ps [lindex $high 5]] [ps [lindex $high 7]] [ps $unused_max] \
        [ps [lindex $low 6]] [ps [lindex $low 8]] [ps $unused_min]]
      if {$worst_max eq "" || [lindex $high 7] > [lindex $worst_max 7]} {
        set worst_max $high
      }
      if {$worst_min eq "" || [lindex $low 8] < [lindex $worst_min 8]} {
        set worst_min $low
      }
    }
  }
  set derived_max [lindex $worst_max 7]
  set derived_min [lindex $worst_min 8]
  set unused_max [expr {$force_max - $derived_max}]
  set unused_min [expr {$derived_min - $force_min}]

  set good [expr {![llength $beyond_max] && ![llength $beyond_min]}]
  set verdict [expr {$good ? "PASS" : "FAIL"}]
  if {!$good} {
    incr failures
  }
  set max_at "[lindex $worst_max 1]/[lindex $worst_max 2] [lindex $worst_max 0]"
  set min_at "[lindex $worst_min 1]/[lindex $worst_min 2] [lindex $worst_min 0]"
  lappend summary [list "``$group``" $dir $force_max [ps $derived_max] [ps $unused_max] "``$max_at``" \
    $force_min [ps $derived_min] [ps $unused_min] "``$min_at``" $verdict]

  set text "$verdict $group $dir:"
  foreach side {max min} derived [list $derived_max $derived_min] at [list $max_at $min_at] \
          force [list $force_max $force_min] unused [list $unused_max $unused_min] \
          beyond [list $beyond_max $beyond_min] {
    append text " $side [ps $derived] ps at $at against $force ps, [unused_text $unused]"
    if {[llength $beyond]} {
      append text ", [expr {$side eq "max" ? "above" : "below"}] it at [join $beyond {, }]"
    }
    append text ";"
  }
  lappend verdicts [string trimright $text ";"]

  set given_max [rule_max [ps $derived_max]]
  set given_min [rule_min [ps $derived_min]]
  lappend rule_rows [list "``$group``" $dir $force_max $force_min $given_max $given_min]
  lappend rule_notes "rule $group $dir: would give $given_max and $given_min ps against $force_max and $force_min ps in force, information only"
}

# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------
set input_rows {}
dict for {corner header} $corners {
  lassign [dict get $inputs $corner] database spef view top_sdc
  foreach {what file} [list "Top database" $database "Top parasitics" $spef "Partition view" $view \
                           "Top constraints" $top_sdc] {
    lappend input_rows [list $what $corner $file [digest $file]]
  }
}
lappend input_rows [list "Budgets in force" "" $sdc [digest $sdc]]
set figure_rows {}
dict for {corner header} $corners {
  lappend figure_rows [list $corner [dict get $header period] [dict get $header mean] [dict get $header offset]]
}

set text [list \
  ".. Generated by scripts/checks/derive_budgets.tcl and budget_table.tcl" \
  ".. through \"make derive-budgets\". Do not edit." "" \
  [string repeat = [string length $title]] $title [string repeat = [string length $title]] "" \
  "1. Inputs" "=========" "" \
  "The figures come from the routed top with the partition's abstract and" \
  "timing view, one session for each corner, with the top's extracted" \
  "parasitics and its functional constraints on the built tree. The next" \
  "table names the inputs by path and by the first twelve digits of their" \
  "SHA-256." "" \
  [rst_table {Input Corner File SHA-256} $input_rows] "" \
  "The next table gives the period, the partition's published mean latency M" \
  "and the chip offset that the top's constraints measured, in ps." "" \
  [rst_table {Corner Period "Mean M" "Chip offset"} $figure_rows] "" \
  "2. Derived budgets" "==================" "" \
  "D is the latest (max) or earliest (min) arrival of dsp_clk data at an" \
  "input pin. R is the required time at an output pin, as the timer gives it" \
  "with the setup or hold uncertainty and the reconvergence credit of the" \
  "top's capture path. T is the rising dsp_clk arrival at the instance's" \
  "clock pin. The budgets follow from Input max = D - T(early) - 1.05 M," \
  "Input min = D - T(late) - 0.95 M, Output max = period + T(late) + 0.95 M - R" \
  "and Output min = T(early) + 1.05 M - R. A group fails when a derived" \
  "maximum lies above its budget in force or a derived minimum below it, at" \
  "any instance and corner. The unused margin is the budget maximum less the" \
  "worst derived maximum, and the worst derived minimum less the budget" \
  "minimum, so a negative margin lies beyond the budget. The next table gives" \
  "the figures in ps, with the pin, instance and corner of the worst." "" \
  [rst_table {Ports Dir. "Budget max" "Derived max" "Unused max" "Worst max at" \
              "Budget min" "Derived min" "Unused min" "Worst min at" Verdict} $summary] "" \
  "The checks gave these results:" "" "::" ""]
foreach line $verdicts {
  lappend text "  $line"
}
lappend text "" \
  "For information, the next table gives the budgets that the rule would set" \
  "from the same worst figures. The rule adds a margin of [ps $margin] ps, rounds" \
  "outward to $step ps and sets a positive minimum to 0. Its figures take no part" \
  "in the verdict." "" \
  [rst_table {Ports Dir. "Budget max" "Budget min" "Rule max" "Rule min"} $rule_rows] ""
lappend text "3. Figures by instance" "======================" "" \
  "The next table gives, for each group, instance and corner, the clock" \
  "arrival at the clock pin and the worst pin's D or R with its derived" \
  "budget and unused margin, in ps." "" \
  [rst_table {Ports Instance Corner "T early" "T late" "D or R, max" "Derived max" "Unused max" \
              "D or R, min" "Derived min" "Unused min"} $detail] ""

file mkdir [file dirname $output]
set channel [open $output w]
puts $channel [join $text \n]
close $channel

foreach line [concat $verdicts $rule_notes] {
  puts $line
}
puts "budgets: $failures of [llength $groups] groups failed, table in $output"
if {$failures} {
  exit 1
}
