# ============================================================================
# power.tcl
# nzega_chn power grid, partition and SRAM connections, bumps
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Die grid
# ----------------------------------------------------------------------------
# Rails and M5 straps repeat the partition grid in the spine and channels,
# and stop at the partitions, which hold these layers. M6 there is denser
# than in the partition, because it carries the spine SRAMs' current to M7.
# M7 crosses the whole die, and M8/M9 carry nothing but the supply, VDD and
# VSS interleaved.

# The mesh is centred on the spine, with a VDD M9 strap on its centre line
set mesh_offset [expr {fmod($die_width / 2 - $mesh_pitch / 2, $mesh_pitch)}]

define_pdn_grid -name die -voltage_domains CORE
add_pdn_stripe -grid die -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid die -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid die -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid die -layer M6 -width 0.288 -spacing [expr {$m6_pitch / 2 - 0.288}] \
  -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid die -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
  -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid die -layer M8 -width $m8_width -spacing [expr {$mesh_pitch / 2 - $m8_width}] \
  -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4 - $m8_width / 2}]
add_pdn_stripe -grid die -layer M9 -width $m9_width -spacing [expr {$mesh_pitch / 2 - $m9_width}] \
  -pitch $mesh_pitch -offset $mesh_offset

# M7 is as wide as the kit's bar via from M6, so every V6 spans the strap as
# the deck requires. The bars get a pitch of 80 nm, because the via rule's
# own 66 nm leaves them 34 nm apart against the deck's 45. V7 is drawn
# below, after the grid.
add_pdn_connect -grid die -layers {M1 M2}
add_pdn_connect -grid die -layers {M2 M5}
add_pdn_connect -grid die -layers {M5 M6}
add_pdn_connect -grid die -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid die -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Partitions and SRAMs
# ----------------------------------------------------------------------------
# The halo keeps the spine's M5 and M6 straps clear of the partitions' own
# metal at their edges
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_master \
  -halo [list $partition_grid_halo $partition_grid_halo $partition_grid_halo $partition_grid_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# The die grid's M5 stops at an SRAM's halo, so each SRAM carries M5 straps
# of its own across its M4 rails up to the spine's M6. They are wider and
# denser than the partition's, because a link FIFO draws about 12 mA.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $macros \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_stripe -grid srams -layer M5 -width $macro_strap_width -spacing 0.072 -pitch $macro_strap_pitch -offset 0.5
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# V7 tabs
# ----------------------------------------------------------------------------
# The deck accepts a V7 only where its side lies on a side of the M8 above
# it, which a horizontal M8 strap has nowhere along its length. So where an
# M7 strap crosses an M8 strap of its net, the M8 strap gets a tab as wide as
# the M7 strap on each edge, with a column of cuts along each side of the
# tab. The strap and its two tabs stay within M8's 2 um width.
proc net_boxes {net layer_name} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

set tech     [ord::get_db_tech]
set width    [um $m7_width]
set height   [um $v7_tab_height]
set cut      [um 0.032]
set tab_via  [odb::dbVia_create $block v7_tab]
odb::dbBox_create $tab_via [$tech findLayer M7] 0 0 $width $height
odb::dbBox_create $tab_via [$tech findLayer M8] 0 0 $width $height
for {set y 0} {$y + $cut <= $height} {incr y [um $v7_cut_pitch]} {
  odb::dbBox_create $tab_via [$tech findLayer V7] 0 $y $cut [expr {$y + $cut}]
  odb::dbBox_create $tab_via [$tech findLayer V7] [expr {$width - $cut}] $y $width [expr {$y + $cut}]
}

set tabs 0
foreach net_name {VDD VSS} {
  set net   [$block findNet $net_name]
  set wire  [odb::dbSWire_create $net ROUTED]
  set m7    [net_boxes $net M7]
  foreach strap [net_boxes $net M8] {
    lassign $strap x0 y0 x1 y1
    foreach column $m7 {
      lassign $column cx0 cy0 cx1 cy1
      if {$cx1 - $cx0 != $width || $cx0 < $x0 || $cx1 > $x1} continue
      foreach tab_y [list $y1 [expr {$y0 - $height}]] {
        if {$tab_y < 0 || $tab_y + $height > [um $die_height] || $cy0 > $tab_y || $cy1 < $tab_y + $height} continue
        odb::dbSBox_create $wire $tab_via $cx0 $tab_y STRIPE
        incr tabs
      }
    }
  }
}
puts "power: $tabs V7 tabs"

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------
# Bump sites form a checkerboard at bump_pitch, centred on the spine, VDD on
# the even sites and VSS on the odd ones, each centred on an M9 strap of its
# own rail. A 16 um pad would cover the other rail's straps, so a bump is
# drawn as its supply pin on its own straps within the pad's footprint, and
# the drop analysis feeds it at points along that metal.
proc strap_centres {net layer_name} {
  lsort -integer -unique [lmap box [net_boxes $net $layer_name] {
    expr {([lindex $box 0] + [lindex $box 2]) / 2}
  }]
}

proc nearest {values target} {
  set best [lindex $values 0]
  foreach value $values {
    if {abs($value - $target) < abs($best - $target)} { set best $value }
  }
  return $best
}

set half       [um [expr {$bump_size / 2}]]
set pitch      [um $bump_pitch]
set strap_half [um [expr {$m9_width / 2}]]
set centres    [dict create VDD [strap_centres [$block findNet VDD] M9] VSS [strap_centres [$block findNet VSS] M9]]
set anchor     [dict create VDD [nearest [dict get $centres VDD] [um [expr {$die_width / 2}]]]]
dict set anchor VSS [nearest [dict get $centres VSS] [expr {[dict get $anchor VDD] + [um [expr {$mesh_pitch / 2}]]}]]

# Columns reach as far as a pad fits in the die; rows are an even number,
# centred, so that both rails get the same number of bumps
set reach   [expr {int(floor(([dict get $anchor VDD] - $half) / double($pitch)))}]
set columns [expr {2 * $reach + 1}]
set rows    [expr {2 * int(floor(([um $die_height] / 2.0 - $half) / $pitch + 0.5))}]
set bottom  [expr {round([um $die_height] / 2.0 - ($rows - 1) * $pitch / 2.0)}]

set points [dict create VDD {} VSS {}]
set bumps  [dict create VDD 0 VSS 0]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net_name [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set net      [$block findNet $net_name]
    set x        [expr {[dict get $anchor $net_name] + ($column - $reach) * $pitch}]
    set y        [expr {$bottom + $row * $pitch}]
    if {$x - $half < 0 || $x + $half > [um $die_width]} continue

    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
      set bterm [odb::dbBTerm_create $net $net_name]
      $bterm setSigType [$net getSigType]
      $bterm setIoType INOUT
      $bterm setSpecial
    }
    set pin [odb::dbBPin_create $bterm]
    foreach strap [dict get $centres $net_name] {
      if {$strap - $strap_half < $x - $half || $strap + $strap_half > $x + $half} continue
      odb::dbBox_create $pin [$tech findLayer M9] [expr {$strap - $strap_half}] [expr {$y - $half}] \
        [expr {$strap + $strap_half}] [expr {$y + $half}]
      foreach offset $bump_feed_offsets {
        dict lappend points $net_name [format {["M9", %.3f, %.3f]} [microns $strap] [microns [expr {$y + [um $offset]}]]]
      }
    }
    $pin setPlacementStatus FIRM
    dict incr bumps $net_name
  }
}
puts "power: [dict get $bumps VDD] VDD and [dict get $bumps VSS] VSS bumps on M9,\
  [llength [dict get $points VDD]] and [llength [dict get $points VSS]] feed points"
if {[dict get $bumps VDD] != [dict get $bumps VSS]} {
  error "power: the rails have [dict get $bumps VDD] and [dict get $bumps VSS] bumps"
}

# Feed points for the drop analysis, which the sign-off configuration
# includes from its committed copy
set channel [open $out/bumps.toml w]
puts $channel "# Generated by flow/nzega_chn/power.tcl (make floorplan-nzega_chn); do not edit."
puts $channel "# The bump feed points on M9, [dict get $bumps VDD] bumps a rail."
puts $channel "\n\[power\]"
foreach net_name {VDD VSS} {
  puts $channel "sources.$net_name = \[\n  [join [dict get $points $net_name] ",\n  "],\n\]"
}
close $channel
