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

# Nets from each port through its buffers, up to the first other cell
proc port_buffer_nets {ports} {
  set block [ord::get_db_block]
  set nets {}
  foreach port $ports {
    set net [$block findNet [get_full_name $port]]
    while {$net ne "NULL"} {
      lappend nets [$net getName]
      set next NULL
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
          set next [[[$iterm getInst] findITerm Y] getNet]
        }
      }
      set net $next
    }
  }
  return $nets
}

# The hold buffers give the most delay for their area, so hold repair may use
# them despite their fractional drive, as at the top. The nets of the ports
# in keep_ports are left to a second pass with buffers alone, because a delay
# cell loses twice as much of its SS delay at FF and the antenna inputs must
# meet setup at SS and hold at FF within a narrow window.
proc repair_hold_with_delay_cells {margin keep_ports} {
  set delay_cells {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}
  set kept [get_nets [port_buffer_nets $keep_ports]]
  set_dont_touch $kept
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $delay_cells
  unset_dont_touch $kept
  repair_timing -hold -hold_margin $margin
}

proc read_wire_parasitics {} {
  global platform
  source $platform/setRC.tcl
}
