# ============================================================================
# cts.tcl
# nzega_chn clock trunk, spine tree, balance and repair
# ============================================================================

set design  nzega_chn
set out     $::env(STAGE_DIR)
source flow/$design/settings.tcl
source flow/$design/corners.tcl
source flow/common/checks.tcl
source flow/common/spares.tcl
source flow/$design/budgets.tcl

read_db $out/place.odb
read_sdc $::flow_sdc
apply_partition_budgets $timing_corners
read_wire_parasitics
restrict_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { expr {round($value * $::dbu)} }
proc microns {value} { expr {double($value) / $::dbu} }

lassign [partition_latency] latency_low latency_high latency_mean

set clock_net [[$block findBTerm dsp_clk] getNet]
set die       [$block getDieArea]
set middle_x  [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y  [expr {([$die yMin] + [$die yMax]) / 2}]

# ----------------------------------------------------------------------------
# Sinks kept off the spine tree
# ----------------------------------------------------------------------------
# The partitions are driven by the trunk alone. The SRAM clock pins would
# get a macro tree of their own, clocked apart from the registers, so they
# join the register tree once it is balanced.
set partition_pins {}
set sram_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {![$master isBlock]} continue
  if {[$master getName] eq $partition_master} {
    lappend partition_pins $iterm
  } else {
    lappend sram_pins $iterm
  }
  $iterm disconnect
}
puts "clock: [llength $partition_pins] partition pins and [llength $sram_pins] SRAM pins off the tree"

# ----------------------------------------------------------------------------
# Spine tree
# ----------------------------------------------------------------------------
release_spare_flops
set spare_clocks [detach_spare_clocks]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew $clock_max_skew

# Leaf nets of the dsp_clk tree: nets below the port, reached through
# buffers and inverters, whose loads include register clock pins
proc clock_leaves {net} {
  set leaves {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set registers 0
    set driver ""
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {([$master isSequential] && ![$master isBlock]) || [string match ICG* [$master getName]]} {
        incr registers
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend queue $next
        }
      }
    }
    if {$registers && $driver ne ""} {
      lappend leaves [list $net $driver]
    }
  }
  return $leaves
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc add_buffer {name master input_net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $net
}

# A chain of buffers from one point to another, one every step
proc add_run {prefix master input_net from to step} {
  lassign $from x0 y0
  lassign $to x1 y1
  set count [expr {max(1, int(ceil([distance $from $to] / double([um $step]))))}]
  set net $input_net
  for {set index 1} {$index <= $count} {incr index} {
    set x [expr {$x0 + ($x1 - $x0) * $index / $count}]
    set y [expr {$y0 + ($y1 - $y0) * $index / $count}]
    set net [add_buffer ${prefix}_$index $master $net $x $y]
  }
  return $net
}

proc pad_net {prefix count master net} {
  set block [ord::get_db_block]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  lassign [$driver getLocation] x y
  set index 0
  while {[$block findInst ${prefix}_$index] ne "NULL"} {
    incr index
  }
  for {set step 0} {$step < $count} {incr step} {
    insert_buffer -buffer_cell $master -net [$net getName] \
      -location [list [microns $x] [microns $y]] -buffer_name ${prefix}_[expr {$index + $step}] \
      -net_name ${prefix}_[expr {$index + $step}]_net
  }
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# The port net now drives the spine tree's root. A trunk of buffers rises
# from the port to the die centre, where it feeds the spine tree and splits
# north and south by equal lengths to the partitions' clock pins.
set spine_loads [lmap iterm [$clock_net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
foreach iterm $spine_loads {
  $iterm disconnect
}

set port_box [[lindex [[$block findBTerm dsp_clk] getBPins] 0] getBBox]
set port_point [list [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [um 2.0]]
set centre [list $middle_x $middle_y]
set centre_net [add_run clock_trunk $clock_trunk_buffer $clock_net $port_point $centre $clock_trunk_step]

# Partition rows, found by their clock pins' height
set rows {}
set row_pin_y {}
foreach iterm $partition_pins {
  lassign [pin_centre $iterm] x y
  set side [expr {$y > $middle_y ? "north" : "south"}]
  dict lappend rows $side $iterm
  dict set row_pin_y $side $y
}
set reach {}
foreach side [dict keys $rows] {
  lappend reach [expr {abs([dict get $row_pin_y $side] - $middle_y)}]
}
if {[llength [dict keys $rows]] != 2 || abs([lindex $reach 0] - [lindex $reach 1]) > [um 1.0]} {
  error "clock: partition clock pins are not at equal heights north and south of the centre"
}

set partition_root [add_buffer clock_partition_root $clock_branch_buffer $centre_net {*}$centre]
foreach side {north south} {
  set end [list $middle_x [dict get $row_pin_y $side]]
  set net [add_run clock_${side} $clock_branch_buffer $partition_root $centre $end $clock_trunk_step]
  foreach iterm [dict get $rows $side] {
    $iterm connect $net
  }
}

set spine_root [add_buffer clock_spine_root $clock_trunk_buffer $centre_net {*}$centre]
foreach iterm $spine_loads {
  $iterm connect $spine_root
}

detailed_placement

# The ideal latencies of the first reading would stay on the clock and the
# partition pins, so they are taken off before the constraints are read again
unset_clock_latency [get_clocks dsp_clk]
unset_clock_latency [get_pins u_tree*/dsp_clk]
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::flow_sdc
estimate_parasitics -placement

proc top_sinks {} {
  set sinks {}
  foreach pin [all_registers -clock dsp_clk -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq $::partition_master} continue
    lappend sinks $pin
  }
  return $sinks
}

proc arrivals {pins} {
  lmap pin $pins { get_property $pin arrival_max_rise }
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc partition_arrival {} {
  mean [arrivals [get_pins u_tree*/dsp_clk]]
}

proc balance_report {label} {
  set top [arrivals [top_sinks]]
  puts [format "clock %-10s spine sinks %.1f to %.1f ps, mean %.1f; partition pins %.1f ps" $label \
    [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top] [mean $top] [partition_arrival]]
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# Each SRAM gets a clock buffer of its own beside its clock pins, fed from
# the net on the way to the nearest leaf whose arrival, one stage later,
# comes closest to the registers' mean. A link FIFO aims earlier by
# fifo_lead, so that it is clocked no later than the partition's link
# register, which gives the one-cycle link its hold margin. The feeds stay
# inside the spine tree, so that the balance below moves them with the
# registers.
proc aim {inst} {
  set target [mean [arrivals [top_sinks]]]
  if {[[$inst getMaster] getName] eq $::fifo_master} {
    set target [expr {$target - $::fifo_lead}]
  }
  return $target
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_arrival {net} {
  set driver [driver_of $net]
  get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise
}

proc pin_arrival {iterm} {
  get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

proc tree_path {net} {
  set path {}
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    lappend path $net
    set driver [driver_of $net]
    if {$driver eq "" || [[$driver getInst] getName] eq "clock_spine_root"} break
    set net [input_net [$driver getInst]]
  }
  return $path
}

set leaves [clock_leaves $clock_net]
set sram_groups {}
set macro_feeds {}
foreach iterm $sram_pins {
  dict lappend sram_groups [[$iterm getInst] getName] $iterm
}
dict for {name iterms} $sram_groups {
  set inst [$block findInst $name]
  set point [pin_centre [lindex $iterms 0]]
  set best ""
  foreach leaf $leaves {
    lassign $leaf net driver
    set gap [distance $point [[$driver getInst] getLocation]]
    if {$best eq "" || $gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  set target [aim $inst]
  set path [tree_path $best]
  set level 0
  set level_error 0
  for {set index 0} {$index < [llength $path]} {incr index} {
    set error [expr {abs([net_arrival [lindex $path $index]] + $clock_delay_guess - $target)}]
    if {$index == 0 || $error < $level_error} {
      set level $index
      set level_error $error
    }
  }
  set net [add_buffer clock_macro_[regsub -all {[.\[\]]} $name _] $clock_macro_buffer [lindex $path $level] {*}$point]
  foreach iterm $iterms {
    $iterm connect $net
  }
  dict set macro_feeds $name [list $path $level $target [driver_of $net] [lindex $iterms 0]]
}

# The wire from the chosen net to the SRAM adds to the stage, so a feed that
# is later than its aim by more than half a stage moves up the path.
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set moved 0
  dict for {name feed} $macro_feeds {
    lassign $feed path level target driver sink
    set inst [$driver getInst]
    set target [aim [$sink getInst]]
    set error [expr {[pin_arrival $sink] - $target}]
    set step 0
    if {$error > $clock_delay_guess / 2 && $level < [llength $path] - 1} {
      set step 1
    }
    if {$step} {
      incr level $step
      [$inst findITerm A] disconnect
      [$inst findITerm A] connect [lindex $path $level]
      dict set macro_feeds $name [list $path $level $target $driver $sink]
      incr moved
    }
  }
  if {!$moved} break
}

# A feed that is early by more than half a stage gets delay stages behind
# its buffer
for {set round 0} {$round < 2} {incr round} {
  set padded 0
  dict for {name feed} $macro_feeds {
    lassign $feed path level target driver sink
    set target [aim [$sink getInst]]
    set stages [expr {int(floor(($target - [pin_arrival $sink]) / $clock_delay_guess + 0.5))}]
    if {$stages > 0} {
      pad_net clock_delay_macro $stages $clock_delay_buffer [$driver getNet]
      incr padded
    }
  }
  if {!$padded} break
  estimate_parasitics -placement
}
dict for {name feed} $macro_feeds {
  lassign $feed path level target driver sink
  puts [format "clock: %s from %s, %.1f ps against an aim of %.1f ps" $name \
    [[lindex $path $level] getName] [pin_arrival $sink] [aim [$sink getInst]]]
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------
# The spine's sinks are brought to the target mean, and the partition pins
# to the target less the partition's own latency. The delay that both need
# goes into the trunk, where common path pessimism removal takes it out of
# every path between them, and the rest into the branch that needs more.
balance_report built

# Each round inserts a part of what is missing, measures, and learns the
# delay of one stage from the result, so that no branch overshoots.
# The partition's latest register must stay within the limit, which can
# hold its mean below the target.
set partition_target [expr {min($clock_target - $latency_mean, $clock_limit - $clock_guard - $latency_high)}]
puts [format "clock: partition pins aimed at %.1f ps" $partition_target]
set stage_delay $clock_delay_guess
for {set round 0} {$round < 6} {incr round} {
  set spine_before     [mean [arrivals [top_sinks]]]
  set partition_before [partition_arrival]
  set spine_need     [expr {$clock_target - $spine_before}]
  set partition_need [expr {$partition_target - $partition_before}]
  set common [expr {max(0.0, min($spine_need, $partition_need))}]
  set share  [expr {$round == 0 ? 0.5 : ($round == 1 ? 0.8 : 1.0)}]
  set offset [expr {$round < 2 ? 0.0 : 0.5}]
  set stages           [expr {int(floor($share * $common / $stage_delay + $offset))}]
  set spine_stages     [expr {int(floor($share * ($spine_need - $common) / $stage_delay + $offset))}]
  set partition_stages [expr {int(floor($share * ($partition_need - $common) / $stage_delay + $offset))}]
  # A need of more than half a stage gets at least one
  foreach {name need} [list stages $common spine_stages [expr {$spine_need - $common}] \
                            partition_stages [expr {$partition_need - $common}]] {
    if {[set $name] <= 0 && $need > $stage_delay / 2} {
      set $name 1
    }
  }
  if {$stages <= 0 && $spine_stages <= 0 && $partition_stages <= 0} break
  if {$stages > 0} {
    pad_net clock_delay_common $stages $clock_delay_buffer [[[$block findInst clock_trunk_1] findITerm Y] getNet]
  }
  if {$spine_stages > 0} {
    pad_net clock_delay_spine $spine_stages $clock_delay_buffer $spine_root
  }
  if {$partition_stages > 0} {
    pad_net clock_delay_partition $partition_stages $clock_delay_buffer $partition_root
  }
  detailed_placement
  estimate_parasitics -placement
  set spine_gain     [expr {[mean [arrivals [top_sinks]]] - $spine_before}]
  set partition_gain [expr {[partition_arrival] - $partition_before}]
  set count [expr {max(0, $stages) + max(0, $spine_stages, $partition_stages)}]
  set stage_delay [expr {max($spine_gain, $partition_gain) / $count}]
  balance_report [format "round %d, %d + %d + %d stages of %.1f ps" $round $stages \
    [expr {max(0, $spine_stages)}] [expr {max(0, $partition_stages)}] $stage_delay]
}

# Whole stages can overshoot by up to one stage of the trunk's load, and no
# round takes a stage back. The delay cell that drives each chain's loads is
# sized to the rest instead, and a partition late of its aim counts three
# times, because that comes straight out of the guard under the limit. A
# size that slows the edge at the partition pins past the transition that
# the partition's latency is published at costs ten times the excess, since
# the latency would then no longer hold.
set transition_limit [expr {[published_pin_transition] - $clock_transition_margin}]
proc balance_cost {chain} {
  set spine_error     [expr {[mean [arrivals [top_sinks]]] - $::clock_target}]
  set partition_error [expr {[partition_arrival] - $::partition_target}]
  set partition_cost  [expr {abs($partition_error) + 2.0 * max(0.0, $partition_error)
                             + 10.0 * max(0.0, [partition_pin_transition] - $::transition_limit)}]
  switch $chain {
    common    { return [expr {abs($spine_error) + $partition_cost}] }
    spine     { return [expr {abs($spine_error) + 10.0 * max(0.0, [partition_pin_transition] - $::transition_limit)}] }
    partition { return $partition_cost }
  }
}

foreach chain {common spine partition} {
  set cells [lmap inst [$block getInsts] {
    expr {[string match clock_delay_${chain}_* [$inst getName]] ? $inst : [continue]}
  }]
  if {![llength $cells]} continue
  set last ""
  set most -1
  foreach inst $cells {
    set loads [llength [[[$inst findITerm Y] getNet] getITerms]]
    if {$loads > $most} {
      set last $inst
      set most $loads
    }
  }
  set best [[$last getMaster] getName]
  set best_cost [balance_cost $chain]
  foreach master [lsort -unique [concat $clock_root_sizes [list $clock_delay_buffer]]] {
    replace_cell $last $master
    estimate_parasitics -placement
    set cost [balance_cost $chain]
    if {$cost < $best_cost} {
      set best $master
      set best_cost $cost
    }
  }
  replace_cell $last $best
  estimate_parasitics -placement
  puts [format "clock: %s delay chain ends in %s a %s, cost %.1f ps" $chain [$last getName] $best $best_cost]
}
puts [format "clock: partition pins see a %.1f ps transition, %.1f ps allowed on estimates" \
  [partition_pin_transition] $transition_limit]
detailed_placement
estimate_parasitics -placement
balance_report sized

attach_spare_clocks $spare_clocks
hold_spare_flops

# ----------------------------------------------------------------------------
# Timing repair with the built tree
# ----------------------------------------------------------------------------
# Repair would otherwise retune the balanced tree
set_dont_touch [get_cells {clock_* clkbuf_*}]

# The chip offset follows the mean of the balanced tree
read_sdc $::flow_sdc
estimate_parasitics -placement
balance_report "before repair"
repair_timing -setup
repair_hold $hold_margin $hold_buffer_percent
detailed_placement
estimate_parasitics -placement
check_placement
balance_report "after repair"

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
source flow/$design/clock_report.tcl
write_clock_report $out/cts_clock.rpt $latency_low $latency_high
write_hold_report $out/cts_hold.rpt

report_worst_slack -max -digits 1 > $out/cts_timing.rpt
report_tns -digits 1 >> $out/cts_timing.rpt
report_worst_slack -min -digits 1 >> $out/cts_timing.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 >> $out/cts_timing.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> $out/cts_timing.rpt
report_design_area >> $out/cts_timing.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

check_spares $out/spares.txt
write_db  $out/cts.odb
write_def $out/cts.def
