# ============================================================================
# image.tcl
# Layout picture of the placed nzega_chn
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach ram {fakeregfile_32x46 fakeregfile_64x64 fakeram7_64x28 fakeram7_256x32} {
  read_lef $platform/lef/$ram.lef
}
read_lef $::env(TREE_LEF)
read_def $::env(DEF_FILE)

# Supply wires would hide the cells, and above 0.25 um a pixel the cells
# are not drawn at all. The routed layout is drawn coarser, for its wires.
set resolution 0.25
if {[info exists ::env(RESOLUTION)]} {
  set resolution $::env(RESOLUTION)
}
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE_FILE)
