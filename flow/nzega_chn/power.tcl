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
# Rails and M5/M6 straps repeat the partition grid in the spine and channels,
# and stop at the partitions, which hold these layers. M7 crosses the whole
# die, and M8/M9 form the mesh under the bumps.

# The mesh is centred on the spine, with a VDD strap up its middle and a
# VSS strap on either side
set mesh_offset [expr {fmod($die_width / 2 - $mesh_pitch / 2, $mesh_pitch)}]

define_pdn_grid -name die -voltage_domains CORE
add_pdn_stripe -grid die -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid die -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid die -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid die -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid die -layer M7 -width 0.544 -spacing [expr {$m7_pitch / 2 - 0.544}] \
  -pitch $m7_pitch -offset 2.000
add_pdn_stripe -grid die -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid die -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset $mesh_offset

# Vias above M6 get explicit cut pitches, because the default arrays break
# the kit's V6 and V8 spacing rules.
add_pdn_connect -grid die -layers {M1 M2}
add_pdn_connect -grid die -layers {M2 M5}
add_pdn_connect -grid die -layers {M5 M6}
add_pdn_connect -grid die -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid die -layers {M7 M8}
add_pdn_connect -grid die -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Partitions and SRAMs
# ----------------------------------------------------------------------------
# The halo keeps the spine's M5 and M6 straps clear of the partitions' own
# metal at their edges
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_master \
  -halo [list $partition_grid_halo $partition_grid_halo $partition_grid_halo $partition_grid_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# The die grid's M5 stops at an SRAM's halo, so each SRAM carries M5 straps
# of its own across its M4 rails up to the spine's M6. They are wider and
# twice as dense as the partition's, because a link FIFO draws about
# 12 mA through them and the thin ones lost much of the drop.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $macros \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_stripe -grid srams -layer M5 -width $macro_strap_width -spacing 0.072 -pitch $macro_strap_pitch -offset 0.5
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------
# Each rail has a bump on every second M9 strap of its own, every bump_pitch
# up the strap, and the VSS rows sit half a pitch off the VDD rows. A bump is
# a square supply pin on M9, clear of the other rail's straps.
proc strap_centres {net layer_name} {
  set centres {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  lsort -integer -unique $centres
}

proc add_bump {net x y} {
  set bterm [$::block findBTerm [$net getName]]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net [$net getName]]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
  }
  set half [expr {[um $::bump_size] / 2}]
  set layer [[ord::get_db_tech] findLayer M9]
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  $pin setPlacementStatus FIRM

  # The pad's metal, which the pin shape alone does not draw
  set wire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $wire $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}] STRIPE
}

# Columns are counted from the strap nearest the spine centre, so that the
# bump array lands on the spine, which draws most of the current through its
# SRAMs. Over the spine and half a mesh pitch either side every strap gets
# bumps, elsewhere every second one.
set half         [expr {[um $bump_size] / 2}]
set stride       [expr {round($bump_pitch / $mesh_pitch)}]
set spine_centre [expr {[um $die_width] / 2}]
set dense_reach  [um [expr {$spine_width / 2 + $mesh_pitch / 2}]]
set bumps        0
foreach net {VDD VSS} first_y [list [expr {$bump_pitch / 2.0}] $bump_pitch] {
  set straps [lmap x [strap_centres [$block findNet $net] M9] {
    if {$x - $half < 0 || $x + $half > [um $die_width]} continue
    set x
  }]
  set anchor 0
  foreach x $straps index [lsearch -all $straps *] {
    if {abs($x - $spine_centre) < abs([lindex $straps $anchor] - $spine_centre)} { set anchor $index }
  }
  foreach x $straps index [lsearch -all $straps *] {
    if {($index - $anchor) % $stride != 0 && abs($x - $spine_centre) > $dense_reach} continue
    for {set y $first_y} {$y + $bump_size / 2.0 < $die_height} {set y [expr {$y + $bump_pitch}]} {
      add_bump [$block findNet $net] $x [um $y]
      incr bumps
    }
  }
}
puts "power: $bumps bumps on M9"
