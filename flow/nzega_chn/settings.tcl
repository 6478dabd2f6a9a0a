# ============================================================================
# settings.tcl
# nzega_chn floorplan, grid and placement settings
# ============================================================================

set macros {fakeregfile_32x46 fakeregfile_64x64 fakeram7_64x28 fakeram7_256x32}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set partition_master split_tree
set spine_width      30.0
set edge_channel      6.0
set row_channel      12.0
set macro_halo        2.0
set site             asap7sc7p5t
set site_width        0.054
set row_height        0.27
set output_depth     20.0

# Clock latency held in the partition's timing views, which are written from
# the placed partition before its tree is built
set partition_view_latency 0.0

# Slot of each partition: column, row and orientation. Antennas 0 to 3 run
# west to east along the south edge, so the outer antennas feed the lower row
# and the inner ones climb the spine.
set partition_slots {
  u_tree0 {west  south R0}
  u_tree1 {west  north R0}
  u_tree2 {east  north MY}
  u_tree3 {east  south MY}
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_layer_horizontal M4
set pin_layer_vertical   M5
set pin_spacing          0.144
set clock_clearance      2.0
set west_pin_band       28.0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set min_routing_layer M2
set max_routing_layer M7

# ----------------------------------------------------------------------------
# Taps, grid and bumps
# ----------------------------------------------------------------------------
set tap_master   TAPCELL_ASAP7_75t_R
set tap_distance 25
set mesh_pitch   25.0
set mesh_offset   5.0
set mesh_width    1.6
set bump_pitch   50.0
set bump_size    16.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set placement_density 0.60
set placement_seed    3
