# ============================================================================
# floorplan.tcl
# split_tree floorplan, pins, grid and scan swap
# ============================================================================

set design  split_tree
set out     $::env(STAGE_DIR)
source flow/$design/settings.tcl
source flow/common/platform.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl

read_verilog $::env(NETLIST)
link_design $design
read_sdc $flow_sdc
read_wire_parasitics
restrict_cells

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { expr {round($value * $::dbu)} }

# ----------------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------------
# Cell area after the scan swap, grown for placement and the clock tree, at the
# target utilization, plus the SRAM columns with their halos.
set cell_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $sram_master} {
    lappend srams $inst
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

set sram [$db findMaster $sram_master]
set sram_width  [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]
set column_x [list 0.0 \
  [expr {$sram_width + $pin_channel}] \
  [expr {2 * $sram_width + $pin_channel + 2 * $sram_halo}]]
set block_width  [expr {[lindex $column_x 2] + $sram_width + $sram_halo}]
set block_height [expr {2 * $sram_height + 3 * $sram_halo}]
set keepout [expr {($sram_width + $sram_halo + [lindex $column_x 2] - [lindex $column_x 1] + $sram_width + 2 * $sram_halo) * $block_height}]

set core_area [expr {$cell_area * (1 + $growth) / $utilization + $keepout}]
set core_width  [expr {sqrt($core_area * $aspect)}]
set core_height [expr {$core_width / $aspect}]
set core_width  [expr {max($core_width, $block_width + $min_east_strip, ($block_height + $min_south_band) * $aspect)}]
set core_height [expr {$core_width / $aspect}]

# Rows pair up under the followpin rails, sites are 54 nm wide
set row_height 0.27
set site_width 0.054
set core_height [expr {2 * $row_height * ceil($core_height / (2 * $row_height))}]
set core_width  [expr {$site_width * ceil($core_width / $site_width)}]

# The outline is frozen since RTL freeze. The sizing above only reports
# the core that the netlist would ask for.
puts [format "floorplan: the netlist asks for a core of %.3f x %.3f um, the frozen core is %.3f x %.3f um" \
  $core_width $core_height {*}$frozen_core]
lassign $frozen_core core_width core_height
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

puts [format "floorplan: cells %.1f um2, SRAM keep-out %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $keepout $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# SRAM columns
# ----------------------------------------------------------------------------
# Each macro is found by its stage and bank in the instance path. Bank A goes
# north, against the core's top edge.
proc sram_place {name} {
  if {![regexp {stage_?\[?([0-9]+)} [string map {\\ {}} $name] -> stage]} {
    error "floorplan: no stage in SRAM instance $name"
  }
  if {![regexp {bank_?\[?([ab01])} [string tolower [string map {\\ {}} $name]] -> bank]} {
    error "floorplan: no bank in SRAM instance $name"
  }
  list $stage [expr {$bank in {a 0} ? 0 : 1}]
}

set core_top [expr {$core_margin + $core_height}]
set placed {}
foreach inst $srams {
  lassign [sram_place [$inst getName]] stage bank
  if {![dict exists $sram_columns $stage]} {
    error "floorplan: stage $stage has no SRAM column"
  }
  if {[dict exists $placed $stage,$bank]} {
    error "floorplan: two SRAMs for stage $stage bank $bank"
  }
  dict set placed $stage,$bank [$inst getName]
  set column [dict get $sram_columns $stage column]
  set orient [dict get $sram_columns $stage orient]
  set x [expr {$core_margin + [lindex $column_x $column]}]
  set y [expr {$core_top - ($bank + 1) * $sram_height - $bank * 2 * $sram_halo}]
  set x [expr {$core_margin + $site_width * round(($x - $core_margin) / $site_width)}]
  set y [expr {$core_margin + $row_height * floor(($y - $core_margin) / $row_height)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  puts "floorplan: [$inst getName] stage $stage bank $bank at ($x, $y) $orient"
}
if {[dict size $placed] != 2 * [dict size $sram_columns]} {
  error "floorplan: [dict size $placed] SRAMs placed, [expr {2 * [dict size $sram_columns]}] planned"
}

# ----------------------------------------------------------------------------
# Rows, taps and routing layers
# ----------------------------------------------------------------------------
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $sram_halo -halo_width_y $sram_halo
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Pins, east edge
# ----------------------------------------------------------------------------
set third [expr {$die_height / 3}]
set regions [dict create \
  south  [format "right:%.3f-%.3f" $core_margin $third] \
  middle [format "right:%.3f-%.3f" $third [expr {2 * $third}]] \
  north  [format "right:%.3f-%.3f" [expr {2 * $third}] [expr {$die_height - $core_margin}]]]
dict for {group patterns} $pin_groups {
  set names {}
  foreach pattern $patterns {
    if {$pattern eq $clock_pin} continue
    set ports [get_ports $pattern]
    if {![llength $ports]} {
      error "floorplan: pin pattern $pattern matches no port"
    }
    foreach port $ports { lappend names [get_full_name $port] }
  }
  set_io_pin_constraint -pin_names $names -region [dict get $regions $group]
}

# The clock pin sits at mid-height, where the top's trunk arrives
set clock_y [expr {$row_height * round($die_height / 2 / $row_height)}]
place_pin -pin_name $clock_pin -layer [lindex $pin_layers_horizontal 0] \
  -location [list $die_width $clock_y] -pin_size {0.4 0.024} -force_to_die_boundary
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layer_vertical \
  -exclude left:* -exclude top:* -exclude bottom:*

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The SRAM rails run east-west on M4; vertical M5 straps pick them up
define_pdn_grid -name sram -macro -cells $sram_master -halo [lrepeat 4 $sram_halo] -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch $macro_strap_pitch -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
pdngen

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Regions are taken from the placed SRAM columns, west to east
set columns {}
set block_y0 $core_top
set block_y1 0.0
foreach inst $srams {
  set box [$inst getBBox]
  lappend columns [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  set block_y0 [expr {min($block_y0, [$box yMin] / double($dbu))}]
  set block_y1 [expr {max($block_y1, [$box yMax] / double($dbu))}]
}
set columns [lsort -real -index 0 [lsort -unique $columns]]
set block_x1   [lindex $columns end 1]
set channel_x0 [expr {[lindex $columns 0 1] + $sram_halo}]
set channel_x1 [expr {[lindex $columns 1 0] - $sram_halo}]
set face_x0    [expr {$block_x1 + $sram_halo}]
set face_x1    [expr {$face_x0 + $spare_face_width}]
set core_x1    [expr {$core_margin + $core_width}]
set core_y1    [expr {$core_margin + $core_height}]

set regions [list \
  [list control $face_x1 $core_margin $core_x1 $core_y1 [dict get $spare_groups control] $clock_port 0] \
  [list write_channel $channel_x0 $block_y0 $channel_x1 $block_y1 [dict get $spare_groups write_channel] \
    $clock_port $spare_write_holds] \
  [list write_face $face_x0 $block_y0 $face_x1 $block_y1 [dict get $spare_groups write_face] \
    $clock_port $spare_write_holds] \
  [list south $core_margin $core_margin $face_x1 [expr {$block_y0 - $sram_halo}] [dict get $spare_groups south] \
    $clock_port 0]]
place_spare_groups $regions $spare_mix $spare_flavour $scan_enable $out/spares.txt

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
swap_scan_flops $scan_enable
global_connect

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db  $out/floorplan.odb
write_def $out/floorplan.def
