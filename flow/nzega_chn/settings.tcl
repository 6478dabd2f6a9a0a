# ============================================================================
# settings.tcl
# nzega_chn floorplan, grid and placement settings
# ============================================================================

set macros {fakeregfile_32x46 fakeregfile_64x64 fakeram7_64x28 fakeram7_256x32}

# The layout is built and repaired in the 1.2 GHz grade, whose constraints
# ask at least as much as those of func at every path: a shorter period, and
# the partition's port budgets of that grade
set flow_mode fast
set flow_sdc  constraints/nzega_chn/$flow_mode.sdc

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
set antenna_region_height 10.0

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
set pin_spacing          0.096
set clock_clearance      2.0
set west_pin_band       28.0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set min_routing_layer M2
set max_routing_layer M7
set trunk_top_layer   M6

# ----------------------------------------------------------------------------
# Taps, grid and bumps
# ----------------------------------------------------------------------------
set tap_master          TAPCELL_ASAP7_75t_R
set tap_distance        25
set partition_grid_halo  1.0

# Die straps from M6 up (widths in um; pitches are those of a VDD and VSS
# pair)
set m6_pitch             2.16
set m7_width             0.288
set m7_pitch             2.16
set m7_offset            0.396
set m8_width             1.6
set m9_width             2.0
set mesh_pitch           6.0
set v7_tab_height        0.2
set v7_cut_pitch         0.078

# SRAM grid
set macro_strap_pitch    1.08
set macro_strap_width    0.216

# Bumps: checkerboard sites and feed points along the strap (um from the
# bump's centre)
set bump_pitch          24.0
set bump_size           16.0
set bump_feed_offsets   {-6 -3 0 3 6}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Each group holds what a small change of control logic takes, in RVT. Groups
# beside SRAM write ports carry two more hold buffers.
set spare_mix {
  flop    SDFHx1
  inv_0   INVx1
  inv_1   INVx1
  buf     BUFx2
  nand2   NAND2x1
  nor2    NOR2x1
  xor2    XOR2x1
  aoi22   AOI22x1
  oai22   OAI22x1
  hold_0  HB1xp67
  hold_1  HB1xp67
  tielo   TIELOx1
  tiehi   TIEHIx1
}
set spare_flavour     R
set spare_write_holds 2

# Groups by region of the spine, south to north. The AHB-Lite end gets hclk
# flops, the rest dsp_clk. The link FIFOs and the phase RAM are written
# every cycle, so their write ports get the groups with more hold buffers.
set spare_groups {
  antenna     2
  fifo_south  2
  middle     12
  ahb         4
  phase       2
  fifo_north  2
  output      7
}
set spare_ahb_height 24.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Each chain passes the partitions in the order below, then the top's own
# segment, and ends at the west edge.
set scan_chains          8
set scan_band            10.0
set partition_order      {u_tree0 u_tree1 u_tree2 u_tree3}
set lockup_master        DLLx1_ASAP7_75t_R
set scan_buffer          BUFx2_ASAP7_75t_R
set scan_en_buffer       BUFx4_ASAP7_75t_R
set scan_en_leaf_size    24
set scan_en_branch_size  12

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set placement_density 0.60
set placement_seed    3

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Mean insertion delay of the dsp_clk sinks at SS, late derate included
set clock_target           555.0
# Limit on the insertion delay to every register and SRAM clock pin, and
# the margin kept below it. The ECO leaves a branch untrimmed within a
# quarter of a delay stage (about 9 ps) of its aim, so the margin is wider.
set clock_limit            595.0
set clock_guard             10.0
# A partition trim came out 6 ps later on extraction than on the global
# route's estimate (run 58)
set clock_trim_shortfall     5.0
set clock_root_buffer      BUFx12f_ASAP7_75t_R
set clock_buffers          {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_cluster_size     20
set clock_cluster_diameter 40
set clock_max_skew         40
set clock_trunk_buffer     BUFx12f_ASAP7_75t_R
# Each north and south run drives two partition clock pins of 7 fF each,
# which a BUFx12f leaves at a 38 ps edge at SS
set clock_branch_buffer    BUFx24_ASAP7_75t_R
set clock_trunk_step       90.0
set clock_delay_buffer     BUFx4_ASAP7_75t_R
set clock_delay_guess      35.0
set clock_root_sizes       {BUFx12f_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R
                            BUFx5_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_R
                            BUFx2_ASAP7_75t_R}
set clock_macro_buffer     BUFx4_ASAP7_75t_R
# Placement and global-route estimates of the partition pins' transition
# read 0 to 1.5 ps slower than extraction (runs 37 and 42)
set clock_transition_margin 0.0
set fifo_master            fakeregfile_32x46
set fifo_lead              30.0

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
set area_per_period      10
set hold_margin          5.0
set hold_buffer_percent  8
set eco_hold_margin      3.0
set eco_setup_margin     5.0
# Three rounds may trim the clock and a fourth only repairs, because a trim
# in the last round went unmeasured and left hold at -0.1 ps (run 72)
set eco_rounds           4

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------
set route_iterations 64
set fill_masters     {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                      FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
