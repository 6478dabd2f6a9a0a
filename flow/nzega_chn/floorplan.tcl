# ============================================================================
# floorplan.tcl
# nzega_chn die, partitions, spine SRAMs, pins and grid
# ============================================================================

set design  nzega_chn
set out     $::env(STAGE_DIR)
source flow/$design/settings.tcl
source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/$design/scan.tcl
source flow/common/spares.tcl

read_lef     $::env(TREE_LEF)
read_liberty $::env(TREE_LIB)
read_verilog $::env(NETLIST)
link_design $design
watch_queries
read_sdc $flow_sdc
check_unmatched
read_wire_parasitics
restrict_cells

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { expr {round($value * $::dbu)} }
proc microns {value} { expr {double($value) / $::dbu} }
proc snap {value step} { expr {round($value / $step) * $step} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-6) * $step} }

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -index 0 $found] { lindex $entry 1 }]
}

# ----------------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------------
# The partition's size comes from its abstract. The die is two partition
# columns around the spine and two rows around the row channel, with the edge
# channels outside.
set partition    [$db findMaster $partition_master]
set tree_width   [microns [$partition getWidth]]
set tree_height  [microns [$partition getHeight]]

set die_width  [expr {2 * $edge_channel + 2 * $tree_width + $spine_width}]
set die_height [expr {2 * $edge_channel + 2 * $tree_height + $row_channel}]
set die_width  [expr {$site_width * ceil($die_width / $site_width - 1e-6)}]
set die_height [expr {$row_height * ceil($die_height / $row_height - 1e-6)}]

puts [format "floorplan: partition %.3f x %.3f um, die %.3f x %.3f um, aspect %.3f, spine %.3f um" \
  $tree_width $tree_height $die_width $die_height [expr {$die_width / $die_height}] $spine_width]

# The core stops one row short of the south and north edges, because the
# cells' wells and implants reach past their row and would stand outside
# the die in the GDS.
initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]]
source $platform/openRoad/make_tracks.tcl

set spine_west [expr {$edge_channel + $tree_width}]
set spine_east [expr {$spine_west + $spine_width}]
set middle_x   [expr {$die_width / 2.0}]
set middle_y   [expr {$die_height / 2.0}]
set output_top [expr {$die_height - $edge_channel}]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
set column_x [dict create west $edge_channel east $spine_east]
set row_y    [dict create south $edge_channel north [expr {$edge_channel + $tree_height + $row_channel}]]

set placed 0
foreach inst [instances_of $partition_master] {
  set name [$inst getName]
  if {![dict exists $partition_slots $name]} {
    error "floorplan: no slot for partition $name"
  }
  lassign [dict get $partition_slots $name] column row orient
  place_macro -macro_name $name -orientation $orient \
    -location [list [dict get $column_x $column] [dict get $row_y $row]]
  incr placed
}
if {$placed != [dict size $partition_slots]} {
  error "floorplan: $placed partitions found, [dict size $partition_slots] slots"
}

# ----------------------------------------------------------------------------
# Link FIFOs
# ----------------------------------------------------------------------------
# Each FIFO is found through its write data, which comes straight from one
# partition's link register. It sits against that partition, centred on the
# link pins, with its own pin edge turned toward the arbiter in the middle.
proc writer_of {inst pin_prefix} {
  foreach iterm [$inst getITerms] {
    if {![string match "$pin_prefix*" [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        return [$other getInst]
      }
    }
  }
  return ""
}

proc pin_height {inst pin_prefix} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {![string match "$pin_prefix*" [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  return [microns [expr {$sum / $count}]]
}

foreach fifo [instances_of fakeregfile_32x46] {
  set tree [writer_of $fifo wdata_in]
  if {$tree eq "" || [[$tree getMaster] getName] ne $partition_master} {
    error "floorplan: [$fifo getName] is not written by a partition link"
  }
  set width  [microns [[$fifo getMaster] getWidth]]
  set height [microns [[$fifo getMaster] getHeight]]
  set y [snap [expr {[pin_height $tree link_data] - $height / 2.0}] $row_height]
  if {[microns [[$tree getBBox] xMax]] <= $middle_x} {
    set x [snap [expr {$spine_west + $macro_halo}] $site_width]
    set orient MY
  } else {
    set x [snap [expr {$spine_east - $macro_halo - $width}] $site_width]
    set orient R0
  }
  place_macro -macro_name [$fifo getName] -location [list $x $y] -orientation $orient
}

# ----------------------------------------------------------------------------
# Channel tables
# ----------------------------------------------------------------------------
# The frequency RAM sits against the west side just north of mid-height,
# beside the arbiter, and the phase RAM faces the phase stage from the east,
# starting above the frequency RAM so that their halos stay apart. Both must
# fit below the upper link FIFOs, whose height follows the partition's link
# pins, so the stack starts at mid-height and not above the row channel. The
# quarter-wave table stands on the west side above the upper link FIFOs, with
# the phasor fold and the mixer around it and the output registers north. If
# that leaves no room below the output registers, it stands between the
# frequency RAM and the upper west FIFO instead.
proc top_of {insts} {
  set top 0
  foreach inst $insts {
    set top [expr {max($top, [[$inst getBBox] yMax])}]
  }
  return [microns $top]
}

set table_y [snap_up [expr {$middle_y + $macro_halo}] $row_height]

set freq_ram [lindex [instances_of fakeram7_64x28] 0]
set x [snap [expr {$spine_west + $macro_halo}] $site_width]
place_macro -macro_name [$freq_ram getName] -location [list $x $table_y] -orientation MY

set phase_ram [lindex [instances_of fakeregfile_64x64] 0]
set width [microns [[$phase_ram getMaster] getWidth]]
set x [snap [expr {$spine_east - $macro_halo - $width}] $site_width]
set y [snap_up [expr {[top_of [list $freq_ram]] + 2 * $macro_halo}] $row_height]
place_macro -macro_name [$phase_ram getName] -location [list $x $y] -orientation R0

set sine_ram [lindex [instances_of fakeram7_256x32] 0]
set height [microns [[$sine_ram getMaster] getHeight]]
set x [snap [expr {$spine_west + $macro_halo}] $site_width]
set y [snap_up [expr {[top_of [instances_of fakeregfile_32x46]] + 2 * $macro_halo}] $row_height]
if {$y + $height + $macro_halo > $output_top - $output_depth} {
  set y [snap_up [expr {[top_of [list $freq_ram]] + 2 * $macro_halo}] $row_height]
}
place_macro -macro_name [$sine_ram getName] -location [list $x $y] -orientation MY

# ----------------------------------------------------------------------------
# Output registers
# ----------------------------------------------------------------------------
# The registers that drive the channel stream are kept in the north end of
# the spine, beside the chan_ pins, and the output stage follows them there.
set output_region [odb::dbRegion_create $block output_registers]
$output_region setRegionType INCLUSIVE
odb::dbBox_create $output_region [um $spine_west] [um [expr {$output_top - $output_depth}]] \
  [um $spine_east] [um $output_top]
set output_group [odb::dbGroup_create $output_region output_registers]

# A flop with only QN drives its port through an inverter, so each port's
# driver is followed back through single-input cells to its register
proc driver_chain {inst} {
  set chain [list $inst]
  while {![[$inst getMaster] isSequential]} {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} break
    set driver ""
    foreach other [[[lindex $inputs 0] getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} break
    set inst $driver
    lappend chain $inst
  }
  return $chain
}

set held 0
foreach bterm [$block getBTerms] {
  if {![string match chan_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach inst [driver_chain [$iterm getInst]] {
      $output_group addInst $inst
      if {[[$inst getMaster] isSequential]} {
        incr held
      }
    }
  }
}
if {!$held} {
  error "floorplan: no register found behind the chan_ outputs"
}
puts "floorplan: $held output registers held at the north edge"

# ----------------------------------------------------------------------------
# Antenna registers
# ----------------------------------------------------------------------------
# Each partition's antenna registers stand in the spine at the height of its
# antenna pins, between its link FIFO and the middle of the spine, so that
# the partition's antenna inputs see one short wire.
foreach tree [instances_of $partition_master] {
  set fifo ""
  foreach candidate [instances_of fakeregfile_32x46] {
    if {[writer_of $candidate wdata_in] eq $tree} {
      set fifo $candidate
    }
  }
  if {$fifo eq ""} {
    error "floorplan: no link FIFO found for [$tree getName]"
  }
  set fifo_box [$fifo getBBox]
  if {[microns [[$tree getBBox] xMax]] <= $middle_x} {
    set x0 [expr {[microns [$fifo_box xMax]] + $macro_halo}]
    set x1 $middle_x
  } else {
    set x0 $middle_x
    set x1 [expr {[microns [$fifo_box xMin]] - $macro_halo}]
  }
  set y [pin_height $tree ant_]
  set name antenna_registers_[$tree getName]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [um $x0] [um [expr {$y - $antenna_region_height / 2.0}]] \
    [um $x1] [um [expr {$y + $antenna_region_height / 2.0}]]
  set group [odb::dbGroup_create $region $name]
  set held 0
  foreach iterm [$tree getITerms] {
    if {![string match ant_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      if {![$other isOutputSignal]} continue
      foreach inst [driver_chain [$other getInst]] {
        $group addInst $inst
        if {[[$inst getMaster] isSequential]} {
          incr held
        }
      }
    }
  }
  if {$held != 33} {
    error "floorplan: $held registers found behind the antenna pins of [$tree getName], not 33"
  }
  puts [format "floorplan: %d antenna registers of %s held from x %.1f to %.1f um at y %.1f um" \
    $held [$tree getName] $x0 $x1 $y]
}

# The spine SRAMs, grown by their halos, must keep clear of each other and of
# the output region, which a move of the partition's link pins could break
set keepouts [list [list output_registers [um $spine_west] [um [expr {$output_top - $output_depth}]] \
  [um $spine_east] [um $output_top]]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq $partition_master} continue
  set box  [$inst getBBox]
  set halo [um $macro_halo]
  set grown [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  foreach other $keepouts {
    lassign $other other_name x0 y0 x1 y1
    if {[lindex $grown 1] < $x1 && $x0 < [lindex $grown 3] && [lindex $grown 2] < $y1 && $y0 < [lindex $grown 4]} {
      error "floorplan: [$inst getName] and its halo run into $other_name"
    }
  }
  lappend keepouts $grown
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
check_macros

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
swap_top_scan_flops scan_en

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
# Rows stop half a micron farther from the blocks than their halo, because a
# row in the halo above the frequency RAM was left without a via to any strap
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y [expr {$macro_halo + 0.5}]

source flow/$design/power.tcl
source flow/$design/pins.tcl

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Regions follow the spine's SRAMs and the AHB-Lite pins, south to north
set fifo_south_y0 $die_height
set fifo_south_y1 0.0
set fifo_north_y0 $die_height
set fifo_north_y1 0.0
foreach fifo [instances_of fakeregfile_32x46] {
  set y0 [microns [[$fifo getBBox] yMin]]
  set y1 [microns [[$fifo getBBox] yMax]]
  if {$y1 < $middle_y} {
    set fifo_south_y0 [expr {min($fifo_south_y0, $y0)}]
    set fifo_south_y1 [expr {max($fifo_south_y1, $y1)}]
  } else {
    set fifo_north_y0 [expr {min($fifo_north_y0, $y0)}]
    set fifo_north_y1 [expr {max($fifo_north_y1, $y1)}]
  }
}

set ahb_y {}
foreach bterm [$block getBTerms] {
  if {[regexp {^h(sel|addr|trans|write|size|wdata|ready|readyout|rdata|resp)\y} [$bterm getName]]} {
    set box [$bterm getBBox]
    lappend ahb_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
}
if {![llength $ahb_y]} {
  error "floorplan: no AHB-Lite pin found for the spare regions"
}
set ahb_y [expr {[tcl::mathop::+ {*}$ahb_y] / [llength $ahb_y]}]
set ahb_y0 [expr {$ahb_y - $spare_ahb_height / 2.0}]
set ahb_y1 [expr {$ahb_y + $spare_ahb_height / 2.0}]
set core_y0 $row_height
set fifo_gap [expr {2 * $macro_halo}]

set regions [list \
  [list antenna $spine_west $core_y0 $spine_east [expr {$fifo_south_y0 - $fifo_gap}] \
    [dict get $spare_groups antenna] dsp_clk 0] \
  [list fifo_south $spine_west [expr {$fifo_south_y0 - $fifo_gap}] $spine_east [expr {$fifo_south_y1 + $fifo_gap}] \
    [dict get $spare_groups fifo_south] dsp_clk $spare_write_holds] \
  [list ahb $spine_west $ahb_y0 $spine_east $ahb_y1 [dict get $spare_groups ahb] hclk 0] \
  [list phase $spine_west [microns [[$phase_ram getBBox] yMin]] [expr {[microns [[$phase_ram getBBox] xMin]] - $macro_halo}] \
    [microns [[$phase_ram getBBox] yMax]] [dict get $spare_groups phase] dsp_clk $spare_write_holds] \
  [list middle $spine_west [expr {$fifo_south_y1 + $fifo_gap}] $spine_east [expr {$fifo_north_y0 - $fifo_gap}] \
    [dict get $spare_groups middle] dsp_clk 0] \
  [list fifo_north $spine_west [expr {$fifo_north_y0 - $fifo_gap}] $spine_east [expr {$fifo_north_y1 + $fifo_gap}] \
    [dict get $spare_groups fifo_north] dsp_clk $spare_write_holds] \
  [list output $spine_west [expr {$fifo_north_y1 + $fifo_gap}] $spine_east [expr {$output_top - $output_depth}] \
    [dict get $spare_groups output] dsp_clk 0]]
place_spare_groups $regions $spare_mix $spare_flavour scan_en $out/spares.txt
global_connect
check_supplies

write_db  $out/floorplan.odb
write_def $out/floorplan.def
