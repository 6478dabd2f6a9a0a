# ============================================================================
# settings.tcl
# split_tree flow settings, stage by stage
# ============================================================================

set macros {fakeram7_64x256}

# Synthesis, placement and sizing aim at the 1.125 GHz grade, which fills
# the specification's utilization. The 1.2 GHz grade (mode fast) is then met
# by threshold voltage and pin swaps, which change no area, and the ECO
# repairs in it. Its constraints ask at least as much as those of func at
# every path.
set flow_sdc  constraints/split_tree/func.sdc
set grade_sdc constraints/split_tree/fast.sdc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Utilization counts standard cells over the core less the SRAMs and their
# halos. Growth covers what taps, placement, repair, the clock tree and hold
# buffers add to the synthesized cells, as measured on the routed partition
# (13.0%), with half a point more so that the routed figure stays under 54%.
# The core aspect is the one at which the top's die comes out at 1.2:1.
set utilization     0.54
set growth          0.135
set aspect          1.16
set core_margin     1.08

# Core frozen at RTL freeze, from the routed cell area of run 10
set frozen_core     {172.206 148.500}
set site            asap7sc7p5t

# ----------------------------------------------------------------------------
# SRAM columns, north-west
# ----------------------------------------------------------------------------
set sram_master     fakeram7_64x256
set sram_halo       2.0
set pin_channel     20.0
set min_east_strip  20.0
set min_south_band  25.0

# Column of each history stage, west to east, and its orientation. MY turns
# the pin wall of the LEF (west) to the east.
set sram_columns {
  4 {column 0 orient MY}
  5 {column 1 orient R0}
  6 {column 2 orient MY}
}

# ----------------------------------------------------------------------------
# Pins, east edge
# ----------------------------------------------------------------------------
set pin_layers_horizontal {M4 M6}
set pin_layer_vertical     M5
set pin_groups {
  south  {ant_valid ant_i[*] ant_q[*]}
  middle {dsp_clk rst_n link_valid link_data[*] link_ready}
  north  {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] cfg_rdata[*] stat_drop[*] stat_slip scan_en scan_in[*] scan_out[*]}
}
set clock_pin       dsp_clk

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set min_routing_layer M2
set max_routing_layer M6

# ----------------------------------------------------------------------------
# Taps and power grid
# ----------------------------------------------------------------------------
set tap_master      TAPCELL_ASAP7_75t_R
set tap_distance    25
set strap_pitch     5.4
set macro_strap_pitch 2.16

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains     8
set scan_enable     scan_en
set scan_band       10.8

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

# Groups by region: the east strip holds the select map, merge, schedule and
# the last stage's control, the SRAM faces hold the write ports, and the
# south band holds the adder trees of the flop stages
set spare_groups {
  control       8
  write_channel 2
  write_face    2
  south         6
}
set spare_face_width 10.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set placement_density 0.62
set placement_seed    1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# LVT buffers and M5 wires aim the partition latency at the planned 250 ps at
# SS. Times are in ps.
set clock_port             dsp_clk
set clock_wire_layer       M5
set clock_buffers          {BUFx12_ASAP7_75t_L}
set clock_root_buffer      BUFx12_ASAP7_75t_L
set clock_macro_buffer     BUFx12_ASAP7_75t_L
set clock_macro_levels_up  1
set clock_port_buffer      BUFx12_ASAP7_75t_L
set clock_max_skew         25
set clock_cluster_size     24
set clock_cluster_diameter 20

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
set setup_margin 10
set hold_margin  8

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------
set route_adjustment   0.25
set route_setup_margin 5
set route_iterations   64
set fill_cells         {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                        FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------
set eco_setup_margin 12
set eco_hold_margin  3
