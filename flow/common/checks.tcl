# ============================================================================
# checks.tcl
# Flow checks on constraints, macros and supplies
# ============================================================================

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Object queries are watched while the constraints are read, so that a pattern
# that matches nothing stops the flow.
proc watch_queries {} {
  set ::unmatched {}
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::watched_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set found [::watched_COMMAND {*}$args]
      if {![llength $found]} {
        lappend ::unmatched "COMMAND $args"
      }
      return $found
    }]
  }
}

proc check_unmatched {} {
  if {[llength $::unmatched]} {
    error "constraints: [llength $::unmatched] queries match nothing: [join $::unmatched {; }]"
  }
  puts "constraints: every query matches"
}

proc check_constrained {} {
  with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops
  }
  if {[string trim $text] ne ""} {
    error "constraints: timing is incomplete\n$text"
  }
  puts "constraints: every endpoint, port and register clock is constrained"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
proc check_macros {} {
  set block [ord::get_db_block]
  set grid  [[[ord::get_db] getTech] getManufacturingGrid]
  set core  [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macros: $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      error "macros: $name is turned to [$inst getOrient]"
    }
    set box [$inst getBBox]
    foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      if {$value % $grid} {
        error "macros: $name is off the manufacturing grid"
      }
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macros: $name lies outside the core"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        error "macros: $name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts "macros: [expr {[llength $boxes] / 2}] legal"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
proc check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        puts "supplies: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        incr open
      }
    }
  }
  if {$open} {
    error "supplies: $open supply pins unconnected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  puts "supplies: every supply pin connected, grid whole"
}
