# ============================================================================
# platform.tcl
# ASAP7 views and wire parasitics
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------
# One corner, SS unless the stage names another, or several for the repair
# steps, each then a corner of its own in the session.
if {![info exists corners]} {
  if {![info exists corner]} {
    set corner SS
  }
  set corners [list $corner]
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach view_corner $corners {
  set scope [expr {[llength $corners] > 1 ? [list -corner $view_corner] : {}}]
  foreach vt {RVT LVT SLVT} {
    read_liberty {*}$scope $lib_dir/asap7sc7p5t_INVBUF_${vt}_${view_corner}_nldm_220122.lib.gz
    read_liberty {*}$scope $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${view_corner}_nldm_211120.lib.gz
    read_liberty {*}$scope $lib_dir/asap7sc7p5t_AO_${vt}_${view_corner}_nldm_211120.lib.gz
    read_liberty {*}$scope $lib_dir/asap7sc7p5t_OA_${vt}_${view_corner}_nldm_211120.lib.gz
    read_liberty {*}$scope $lib_dir/asap7sc7p5t_SEQ_${vt}_${view_corner}_nldm_220123.lib
  }
  # The SRAMs have one typical view, which serves every corner
  foreach macro $macros {
    read_liberty {*}$scope $lib_dir/$macro.lib
  }
}

# ----------------------------------------------------------------------------
# Cells kept out of the layout
# ----------------------------------------------------------------------------
proc restrict_cells {} {
  # Weak fractional drives and the Q-output flops, which have no scan twin
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}
}

proc read_wire_parasitics {} {
  global platform
  source $platform/setRC.tcl
}
