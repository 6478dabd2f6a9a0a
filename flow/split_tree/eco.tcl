# ============================================================================
# eco.tcl
# split_tree timing ECO on the routed database
# ============================================================================

set design  split_tree
set out     $::env(STAGE_DIR)
set corners {SS FF}
source flow/$design/settings.tcl
source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/spares.tcl
source flow/common/clock.tcl
source flow/common/parasitics.tcl
source flow/common/adders.tcl

read_db $out/route.odb
set ::clock_tree_built 1
read_sdc $::grade_sdc
set_propagated_clock [all_clocks]
read_wire_parasitics
set_wire_rc -clock -layer $clock_wire_layer
restrict_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Sign-off's extractor, and the reference register of the port budgets taken
# again from the extracted tree. Read before any wire, the constraints chose a
# register 8.8 ps after sign-off's mean at SS. The parasitics are read once
# more after them, because the timer takes a load set after them wrongly.
proc extract_corners {name} {
  global out platform corners design macros
  set spef [extract_as_signoff $name [lmap macro $macros { string cat $platform/lef/$macro.lef }]]
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  read_sdc $::grade_sdc
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# The RVT hold buffers on the buffer chain from an antenna input port
proc antenna_hold_buffers {port} {
  set block [ord::get_db_block]
  set net [$block findNet [get_full_name $port]]
  set found {}
  while {$net ne "NULL"} {
    set next NULL
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(hold|input)} [$inst getName]]} continue
      if {[string match hold* [$inst getName]] && [string match *_ASAP7_75t_R [[$inst getMaster] getName]]} {
        lappend found $inst
      }
      set next [[$inst findITerm Y] getNet]
    }
    set net $next
  }
  return $found
}

proc worst {side} {
  with_output_to_variable text {report_worst_slack -$side -digits 3}
  lindex $text end
}

# ----------------------------------------------------------------------------
# Misses on the extracted layout
# ----------------------------------------------------------------------------
extract_corners eco_start
report_stage_timing $out/eco_start_timing.rpt
set setup_miss [expr {[worst max] < $eco_setup_margin}]
set hold_miss  [expr {[worst min] < $eco_hold_margin}]
set adders     [port_path_adders]

# ----------------------------------------------------------------------------
# Repair round, only where the routed layout misses or lies within the margins
# ----------------------------------------------------------------------------
# Sign-off times each corner alone and takes its own reference register for
# the port budgets, and saw the antenna inputs about 5 ps worse for setup
# than this session, so a slack inside the margin is repaired too.
# Unchanged cells are locked, so legalization moves only the new and resized
# ones, and the router keeps every wire it has no reason to touch.
if {$setup_miss || $hold_miss || [llength $adders]} {
  puts "eco: setup [worst max] ps, hold [worst min] ps, [llength $adders] full adders on port paths, repairing"
  set block [ord::get_db_block]
  remove_fillers
  set masters {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
  }
  # The new gates' own nets get guides only from a whole global route
  replace_port_path_adders
  global_route -allow_congestion
  global_route -start_incremental
  # The antenna inputs need hold buffers at FF and setup at SS within a
  # narrow window. SLVT buffers lose less of their delay from SS to FF, so
  # the RVT hold buffers of every antenna input become their SLVT twins, and
  # hold repair pads what FF then lacks. Every input is swapped, because
  # sign-off's reference register put some inputs 15 ps worse than this
  # session did.
  if {$setup_miss} {
    set swapped 0
    foreach port [get_ports {ant_valid ant_i[*] ant_q[*]}] {
      foreach inst [antenna_hold_buffers $port] {
        set master [regsub {_R$} [[$inst getMaster] getName] _SL]
        replace_cell $inst $master
        incr swapped
      }
    }
    puts "eco: $swapped antenna hold buffers made SLVT"
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  repair_hold_with_delay_cells $eco_hold_margin [get_ports {ant_valid ant_i[*] ant_q[*]}]
  set locked {}
  dict for {name master} $masters {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
  filler_placement $fill_cells
  global_connect
} else {
  puts "eco: setup [worst max] ps, hold [worst min] ps, nothing to repair"
}
check_placement

# ----------------------------------------------------------------------------
# Database, before extraction
# ----------------------------------------------------------------------------
check_spares $out/spares.txt
write_db  $out/eco.odb
write_def $out/eco.def

extract_corners eco
report_stage_timing $out/eco_timing.rpt
file delete $out/eco_clock.rpt
report_clock_tree $out/eco_clock.rpt "after the ECO, extracted"
report_hold_cells $out/eco_hold.rpt
