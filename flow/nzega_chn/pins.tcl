# ============================================================================
# pins.tcl
# nzega_chn pin placement by edge and order
# ============================================================================

# Port names that match the patterns, grouped in pattern order
proc ports_matching {args} {
  set found {}
  foreach pattern $args {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
    if {![llength $names]} {
      error "pins: no port matches $pattern"
    }
    lappend found {*}[lsort -dictionary $names]
  }
  return $found
}

proc span {low high} {
  format "%.3f-%.3f" $low $high
}

# ----------------------------------------------------------------------------
# Clock and reset, middle of the south edge
# ----------------------------------------------------------------------------
set_io_pin_constraint -pin_names {dsp_clk dsp_rst_n} -group -order \
  -region bottom:[span [expr {$middle_x - $clock_clearance}] [expr {$middle_x + $clock_clearance}]]

# ----------------------------------------------------------------------------
# Antennas, south edge of the spine, west to east
# ----------------------------------------------------------------------------
set band [expr {($spine_width - 2 * $clock_clearance) / 4.0}]
set band_west [list $spine_west [expr {$spine_west + $band}] \
  [expr {$middle_x + $clock_clearance}] [expr {$middle_x + $clock_clearance + $band}]]
foreach antenna {0 1 2 3} west $band_west {
  set names [ports_matching ant${antenna}_valid ant${antenna}_i* ant${antenna}_q*]
  set_io_pin_constraint -pin_names $names -group -order \
    -region bottom:[span [expr {$west + $pin_spacing}] [expr {$west + $band - $pin_spacing}]]
}

# ----------------------------------------------------------------------------
# Channel stream, north edge of the spine
# ----------------------------------------------------------------------------
set names [ports_matching chan_valid chan_id* {chan_i\[*} chan_q* chan_ready]
set_io_pin_constraint -pin_names $names -group -order \
  -region top:[span [expr {$spine_west + $clock_clearance}] [expr {$spine_east - $clock_clearance}]]

# ----------------------------------------------------------------------------
# AHB-Lite and test, west edge, centred on the row channel
# ----------------------------------------------------------------------------
set names [ports_matching scan_out* scan_in* scan_en test_mode hresetn hclk hsel hready \
  htrans* hwrite hsize* haddr* hwdata* hreadyout hresp hrdata*]
set_io_pin_constraint -pin_names $names -group -order \
  -region left:[span [expr {$middle_y - $west_pin_band / 2.0}] [expr {$middle_y + $west_pin_band / 2.0}]]

# ----------------------------------------------------------------------------
# Supply straps on the pin layers
# ----------------------------------------------------------------------------
# Pins on the south and north edges keep off the grid's M5 straps, which
# reach both edges in the spine.
set excluded {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $pin_layer_vertical} continue
      set low  [expr {[microns [$box xMin]] - $pin_spacing}]
      set high [expr {[microns [$box xMax]] + $pin_spacing}]
      if {[$box yMin] <= 0} {
        lappend excluded bottom:[span $low $high]
      }
      if {[$box yMax] >= [um $die_height]} {
        lappend excluded top:[span $low $high]
      }
    }
  }
}

set exclusions {}
foreach interval [lsort -unique $excluded] {
  lappend exclusions -exclude $interval
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -min_distance $pin_spacing -corner_avoidance 0 {*}$exclusions
