# ============================================================================
# eco.tcl
# nzega_chn timing ECO on the routed database
# ============================================================================

set design  nzega_chn
set out     $::env(STAGE_DIR)
source flow/$design/settings.tcl
source flow/$design/corners.tcl
source flow/common/checks.tcl
source flow/common/spares.tcl
source flow/$design/budgets.tcl
source flow/common/parasitics.tcl
source flow/common/adders.tcl

read_db $out/route.odb
set ::clock_tree_built 1
lassign [partition_latency] latency_low latency_high latency_mean

# ----------------------------------------------------------------------------
# Channel outputs, counted as flat timing counts them
# ----------------------------------------------------------------------------
# The constraints count the channel outputs' 355 ps from the register
# nearest this level's mean arrival, a top register. Flat timing counts them
# from the register nearest the chip's mean, and the partitions hold most of
# the chip's registers while the spine is balanced to their published
# latency, so that register lies in a partition. It shares the clock path
# with the output stage only up to the trunk's split, so less pessimism comes
# back, and the outputs read about 40 ps less setup slack than at this level
# (run 75, chan_i[16] in fast at SS: +38.1 ps here, -2.3 ps flat). Each
# session of this stage therefore adds to the constraints a second setup
# budget of the channel outputs from each partition's clock pin, less the
# partition's published mean latency at the early derate, so that setup
# repair, hold repair and the threshold voltage recovery all keep to the
# tighter of the two. Hold keeps the constraints' own budget, and sign-off
# reads the constraints alone.
set channel_output_delay 355.0
set early_derate         0.95

proc read_constraints {} {
  global channel_output_delay early_derate latency_mean
  read_sdc $::flow_sdc
  set budget [expr {$channel_output_delay - $early_derate * $latency_mean}]
  foreach pin [get_pins u_tree*/dsp_clk] {
    set_output_delay -add_delay -max $budget -clock dsp_clk -reference_pin $pin \
      [get_ports {chan_valid chan_id[*] chan_i[*] chan_q[*]}]
  }
}

read_constraints
apply_partition_budgets $timing_corners {max min}
read_wire_parasitics
restrict_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_dont_touch [get_cells {clock_* clkbuf_*}]
puts [format "eco: channel outputs also counted from the partition clock pins with %.1f ps" \
  [expr {$channel_output_delay - $early_derate * $latency_mean}]]

# Each round extracts as sign-off does, so that the clock is aimed and the
# last repair judged on sign-off's parasitics. The constraints are read again
# on each extraction, so that the chip offset follows the extracted tree. The
# parasitics are then read once more, because the timer takes a load set
# after them wrongly.
proc extract_corners {name} {
  global out platform design timing_corners macros
  set lefs [concat [lmap macro $macros { string cat $platform/lef/$macro.lef }] [list $::env(TREE_LEF)]]
  extract_as_signoff $name $lefs
  foreach corner $timing_corners {
    read_spef -corner $corner $out/$name.spef
  }
  read_constraints
  foreach corner $timing_corners {
    read_spef -corner $corner $out/$name.spef
  }
}

# Slew and capacitance hold in every mode. The functional constraints hold
# scan_en and test_mode at 0, so the timer takes their nets as constant and
# sees no slew on them, while sign-off checks those nets too: run 48's
# sign-off found a repair buffer driving 33 scan enable pins at 321.6 ps
# against 320 ps. These checks and their repair lift the case analysis, and
# the constraints and the round's parasitics are read again after them.
proc held_ports {} {
  get_ports {scan_en test_mode}
}

proc restore_constraints {spef} {
  global design timing_corners
  read_constraints
  foreach corner $timing_corners {
    read_spef -corner $corner $spef
  }
}

proc design_rule_misses {spef} {
  unset_case_analysis [held_ports]
  set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  restore_constraints $spef
  return $misses
}

proc repair_design_all_modes {spef} {
  unset_case_analysis [held_ports]
  repair_design
  restore_constraints $spef
}

proc worst {side} {
  with_output_to_variable text { report_worst_slack -$side -digits 3 }
  lindex $text end
}

proc register_mean {} {
  set arrivals {}
  foreach pin [all_registers -clock dsp_clk -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}
}

proc pin_mean {pins} {
  set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
  expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}
}

proc branch_arrival {branch} {
  if {$branch eq "spine"} {
    return [register_mean]
  }
  pin_mean [get_pins u_tree*/dsp_clk]
}

# ----------------------------------------------------------------------------
# Misses on the extracted layout
# ----------------------------------------------------------------------------
# The tree was balanced on placement estimates, which put the clock wires
# slower than extraction does, and not by the same amount on every branch.
# Each branch is moved back to its aim by whole delay stages behind its root
# buffer, and the rest of a stage by the size of the chain's last cell.
# A size that slows the edge at the partition pins past the transition that
# the partition's latency is published at costs ten times the excess
proc trim_error {branch start need} {
  set error [expr {abs([branch_arrival $branch] - $start - $need)}]
  set limit [expr {[published_pin_transition] - $::clock_transition_margin}]
  expr {$error + 10.0 * max(0.0, [partition_pin_transition] - $limit)}
}

proc trim_branch {branch need round} {
  global clock_delay_guess clock_delay_buffer clock_root_sizes clock_trunk_buffer clock_branch_buffer
  set block [ord::get_db_block]
  set root  [$block findInst clock_${branch}_root]
  set net   [[$root findITerm Y] getNet]
  lassign [$root getLocation] x y
  set location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
  set start [branch_arrival $branch]

  set stages [expr {max(0, int(floor($need / $clock_delay_guess)))}]
  for {set index 0} {$index < $stages} {incr index} {
    insert_buffer -buffer_cell $clock_delay_buffer -net [$net getName] -location $location \
      -buffer_name clock_trim_${branch}_${round}_$index -net_name clock_trim_${branch}_${round}_${index}_net
  }
  estimate_parasitics -global_routing

  # The last cell of the chain drives the branch's own loads, so its size
  # moves the arrival most
  set last $root
  while {1} {
    set loads [lmap iterm [[[$last findITerm Y] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      $iterm getInst
    }]
    if {[llength $loads] != 1 || ![string match clock_trim_* [[lindex $loads 0] getName]]} break
    set last [lindex $loads 0]
  }
  unset_dont_touch [get_cells [$last getName]]
  set best [[$last getMaster] getName]
  set best_error [trim_error $branch $start $need]
  set sizes [concat $clock_root_sizes [list $clock_trunk_buffer $clock_branch_buffer]]
  foreach master [lsort -unique $sizes] {
    replace_cell $last $master
    estimate_parasitics -global_routing
    set error [trim_error $branch $start $need]
    if {$error < $best_error} {
      set best $master
      set best_error $error
    }
  }
  replace_cell $last $best
  estimate_parasitics -global_routing
  puts [format "eco: %s branch %d stages, %s a %s, for %.1f ps, %.1f ps off" $branch $stages \
    [$last getName] $best $need $best_error]
}

# ----------------------------------------------------------------------------
# Hold buffers of the channel outputs
# ----------------------------------------------------------------------------
# The RVT hold buffers on the chain that drives an output port, walked back
# from the port through hold and port buffers
proc output_hold_buffers {port} {
  set block [ord::get_db_block]
  set net [$block findNet [get_full_name $port]]
  set found {}
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(hold|output)[0-9]+$} [$driver getName]]} break
    if {[string match hold* [$driver getName]] && [string match *_ASAP7_75t_R [[$driver getMaster] getName]]} {
      lappend found $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return $found
}

# The channel outputs hold until the chip's edge at FF and must leave within
# the specification's 355 ps of the mean at SS, which flat timing counts
# from a partition register with less common clock path than the top's own.
# SLVT buffers lose less of their delay from SS to FF, so the first round
# makes every RVT hold buffer of a channel output its SLVT twin, and hold
# repair pads what FF then lacks.
proc swap_output_hold_buffers {} {
  set swapped 0
  foreach port [get_ports {chan_valid chan_id[*] chan_i[*] chan_q[*]}] {
    foreach inst [output_hold_buffers $port] {
      replace_cell $inst [regsub {_R$} [[$inst getMaster] getName] _SL]
      incr swapped
    }
  }
  puts "eco: $swapped channel output hold buffers made SLVT"
  return $swapped
}

# ----------------------------------------------------------------------------
# Repair rounds, only where the routed layout misses
# ----------------------------------------------------------------------------
# Unchanged cells are locked, so legalization moves only the new and resized
# ones, and the router keeps every wire it has no reason to touch. A second
# round measures the trim on the new extraction and sets the root sizes
# again.
set partition_aim [expr {min($clock_target - $latency_mean, $clock_limit - $clock_guard - $latency_high)}]
set recover_margin 8.0
for {set round 1} {$round <= $eco_rounds} {incr round} {
  extract_corners eco_round_$round
  # A trim that comes out late can be undone only by another stage, so the
  # partition pins are aimed short of their aim until the last round that
  # trims. The last round only repairs, so that every trim is measured.
  set short [expr {$round < $eco_rounds - 1 ? $clock_trim_shortfall : 0.0}]
  set needs [dict create \
    spine     [expr {$clock_target - [branch_arrival spine]}] \
    partition [expr {$partition_aim - $short - [branch_arrival partition]}]]
  puts [format "eco: round %d, registers' mean arrival %.1f ps, partition pins %.1f ps against %.1f ps at SS" \
    $round [branch_arrival spine] [branch_arrival partition] $partition_aim]
  # A partition late of its aim is trimmed from 2 ps on, because that comes
  # straight out of the guard under the insertion limit
  set trims [dict filter $needs script {branch need} {
    expr {abs($need) > $clock_delay_guess / 4 || ($branch eq "partition" && $need < -2.0)}
  }]
  if {$round == $eco_rounds} {
    set trims [dict create]
  }
  set setup_miss [expr {[worst max] < 0}]
  set hold_miss  [expr {[worst min] < 0}]
  set rule_misses [design_rule_misses $out/eco_round_$round.spef]
  if {!$setup_miss && !$hold_miss && !$rule_misses && ![dict size $trims] && $round > 1} {
    puts "eco: setup [worst max] ps, hold [worst min] ps, no slew or load miss, clock on its aim, nothing to repair"
    break
  }
  puts "eco: setup [worst max] ps, hold [worst min] ps, $rule_misses slew and load misses in any mode, repairing"

  set block [ord::get_db_block]
  remove_fillers
  set masters {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
  }
  # The new gates' own nets get guides only from a whole global route
  if {$round == 1} {
    replace_port_path_adders
  }
  global_route -allow_congestion
  global_route -start_incremental
  if {$rule_misses} {
    repair_design_all_modes $out/eco_round_$round.spef
  }
  if {[dict size $trims]} {
    unset_dont_touch [get_cells {clock_spine_root clock_partition_root}]
    estimate_parasitics -global_routing
    dict for {branch need} $trims {
      trim_branch $branch $need $round
    }
    set_dont_touch [get_cells {clock_* clkbuf_*}]
  }
  if {$round == 1} {
    swap_output_hold_buffers
  }
  if {$setup_miss} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  repair_hold $eco_hold_margin $hold_buffer_percent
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
  filler_placement $fill_masters
  global_connect
}

# ----------------------------------------------------------------------------
# Threshold voltage recovery
# ----------------------------------------------------------------------------
# Setup repair in the 1.2 GHz grade leaves SLVT cells on paths that then
# have slack to spare, and each costs cell power at 1.125 GHz, where the
# top's goal stands (run 66: 6.94 mW against 6.8). Each such cell outside
# the clock network becomes its LVT twin, the cell with the most slack
# first, and goes back if a path through it then keeps less than the
# margin. A slower data cell only adds hold slack, and the twin has the same
# footprint, so no wire changes.
# A cell is judged at every pin, because a flop's setup time moves with its
# threshold voltage and only its data input sees that.
proc cell_slack {inst} {
  set worst {}
  foreach pin [get_pins -quiet -of_objects $inst] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

proc recover_threshold_voltage {margin} {
  set candidates {}
  foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {![string match *_ASAP7_75t_SL $master] || [string match ICG* $master]
        || [regexp {^(clock_|clkbuf_)} [get_full_name $inst]]} continue
    set twin [regsub {_SL$} $master _L]
    if {![llength [get_lib_cells -quiet */$twin]]} continue
    set slack [cell_slack $inst]
    if {$slack ne "" && $slack > $margin} {
      lappend candidates [list $inst $master $twin $slack]
    }
  }
  set swapped 0
  foreach entry [lsort -real -decreasing -index 3 $candidates] {
    lassign $entry inst master twin
    replace_cell $inst $twin
    set slack [cell_slack $inst]
    if {$slack eq "" || $slack < $margin} {
      replace_cell $inst $master
    } else {
      incr swapped
    }
  }
  puts "eco: $swapped of [llength $candidates] SLVT cells with more than $margin ps made LVT"
}

recover_threshold_voltage $recover_margin
check_placement

check_spares $out/spares.txt
write_db  $out/eco.odb
write_def $out/eco.def

# ----------------------------------------------------------------------------
# Reports on extracted parasitics
# ----------------------------------------------------------------------------
extract_corners eco
puts "eco: [design_rule_misses $out/eco.spef] slew and load misses in any mode after the last round"
report_worst_slack -max -digits 1 > $out/eco_timing.rpt
report_tns -digits 1 >> $out/eco_timing.rpt
report_worst_slack -min -digits 1 >> $out/eco_timing.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 >> $out/eco_timing.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> $out/eco_timing.rpt
report_design_area >> $out/eco_timing.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

source flow/$design/clock_report.tcl
write_clock_report $out/eco_clock.rpt $latency_low $latency_high
write_hold_report $out/eco_hold.rpt
