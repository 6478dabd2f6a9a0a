# ============================================================================
# check_floorplan.tcl
# Placed split_tree against its floorplan and scan targets
# ============================================================================

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
set target_utilization 0.54
set least_utilization  0.40
set target_aspect      1.16
set aspect_tolerance   0.05
set sram_master        fakeram7_64x256
set sram_halo          2.0
set least_south_band   25.0
set sram_orientation   {4 MY 5 R0 6 MY}
set pin_layers         {M4 M6}
set top_routing_layer  M6
set chains             8
set pin_thirds {
  south  {ant_*}
  middle {dsp_clk rst_n link_*}
  north  {cfg_* stat_* scan_*}
}

set failures 0
proc fail {what text} {
  puts "FAIL $what: $text"
  incr ::failures
}
proc pass {what text} {
  puts "pass $what: $text"
}

# ----------------------------------------------------------------------------
# Design and flow settings
# ----------------------------------------------------------------------------
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$sram_master.lef
read_def $::env(DEF)
set settings [interp create]
$settings eval {source flow/split_tree/settings.tcl}
proc setting {name} { $::settings eval [list set $name] }

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

foreach {name value} [list utilization $target_utilization aspect $target_aspect \
    max_routing_layer $top_routing_layer scan_chains $chains sram_halo $sram_halo \
    pin_layers_horizontal $pin_layers] {
  if {[setting $name] != $value} {
    fail settings "$name is [setting $name], target $value"
  }
}
set columns [setting sram_columns]
if {[dict get $columns 4 orient] ne "MY" || [dict get $columns 5 orient] ne "R0" || [dict get $columns 6 orient] ne "MY"} {
  fail settings "SRAM orientations differ from stage 4 MY, stage 5 R0, stage 6 MY"
}

# ----------------------------------------------------------------------------
# Die aspect
# ----------------------------------------------------------------------------
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set aspect [expr {$die_width / $die_height}]
if {abs($aspect - $target_aspect) > $aspect_tolerance} {
  fail aspect [format "die %.2f x %.2f um is %.3f:1" $die_width $die_height $aspect]
} else {
  pass aspect [format "die %.2f x %.2f um is %.3f:1" $die_width $die_height $aspect]
}

# ----------------------------------------------------------------------------
# SRAM columns and orientation
# ----------------------------------------------------------------------------
set srams {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[$master getName] ne $sram_master} {
      fail macros "unexpected macro [$inst getName] ([$master getName])"
    }
    lappend srams $inst
  } elseif {![string match FILLER* [$master getName]]} {
    lappend cells $inst
  }
}
if {[llength $srams] != 6} {
  fail macros "[llength $srams] SRAMs, 6 planned"
}
set column_x {}
set northern {}
foreach inst $srams {
  set name [$inst getName]
  if {![regexp {stage_?\[?([0-9]+)} [string map {\\ {}} $name] -> stage] || ![dict exists $sram_orientation $stage]} {
    fail macros "$name has no history stage 4 to 6 in its path"
    continue
  }
  set orient [$inst getOrient]
  if {$orient ne [dict get $sram_orientation $stage]} {
    fail orientation "$name (stage $stage) is $orient, planned [dict get $sram_orientation $stage]"
  } else {
    pass orientation "$name (stage $stage) is $orient"
  }
  set box [$inst getBBox]
  dict lappend column_x $stage [$box xMin]
  if {[$box yMin] < [$core yMin] + round($least_south_band * $dbu)} {
    fail columns "$name leaves less than $least_south_band um along the south edge"
  }
  if {[$box yMax] >= [$core yMax] - round($sram_halo * $dbu)} {
    dict incr northern $stage
  }
}
if {[dict size $column_x] == 3} {
  set west   [lsort -unique [dict get $column_x 4]]
  set middle [lsort -unique [dict get $column_x 5]]
  set east   [lsort -unique [dict get $column_x 6]]
  if {[llength $west] != 1 || [llength $middle] != 1 || [llength $east] != 1 || !($west < $middle && $middle < $east)} {
    fail columns "stages 4, 5 and 6 do not stand in three columns, west to east"
  } elseif {$east > [$core xMin] + [$core dx] * 2 / 3} {
    fail columns "the east column is not in the western two thirds"
  } elseif {[dict size $northern] != 3} {
    fail columns "not every column stands against the north edge of the core"
  } else {
    pass columns "stage 4, 5 and 6 columns at x = [expr {$west / $dbu}], [expr {$middle / $dbu}], [expr {$east / $dbu}] um"
  }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
set halo [expr {round($sram_halo * $dbu)}]
set keepouts {}
foreach inst $srams {
  set box [$inst getBBox]
  lappend keepouts [list \
    [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]]
}
set intruders 0
set cell_area 0.0
foreach inst $cells {
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + double([$box getDX]) * [$box getDY]}]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      incr intruders
      if {$intruders <= 5} {
        puts "  [$inst getName] lies in an SRAM halo"
      }
    }
  }
}
if {$intruders} {
  fail keepout "$intruders cells inside SRAM halos"
} else {
  pass keepout "no cell inside the [format %.1f $sram_halo] um SRAM halos"
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# The keep-out area is the union of the halo boxes, measured on the grid of
# their edges.
set xs [lsort -integer -unique [concat {*}[lmap box $keepouts {list [lindex $box 0] [lindex $box 2]}]]]
set ys [lsort -integer -unique [concat {*}[lmap box $keepouts {list [lindex $box 1] [lindex $box 3]}]]]
set keepout_area 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
    set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
    foreach box $keepouts {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set keepout_area [expr {$keepout_area + double([lindex $xs $i+1] - [lindex $xs $i]) * ([lindex $ys $j+1] - [lindex $ys $j])}]
        break
      }
    }
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set sram_area 0.0
foreach inst $srams {
  set box [$inst getBBox]
  set sram_area [expr {$sram_area + double([$box getDX]) * [$box getDY]}]
}
set utilization [expr {$cell_area / ($core_area - $keepout_area)}]
set inclusive   [expr {($cell_area + $sram_area) / $core_area}]
set figures [format "%.1f %% of the core less SRAMs and halos (%.0f of %.0f um2), %.1f %% with the SRAMs" \
  [expr {100 * $utilization}] [expr {$cell_area / $dbu / $dbu}] [expr {($core_area - $keepout_area) / $dbu / $dbu}] [expr {100 * $inclusive}]]
if {$utilization > $target_utilization || $utilization < $least_utilization} {
  fail utilization $figures
} else {
  pass utilization $figures
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set third [expr {[$die dy] / 3.0}]
set misplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail pins "$name is not placed"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set where [expr {$y < $third ? "south" : ($y < 2 * $third ? "middle" : "north")}]
  set wanted ""
  dict for {part patterns} $pin_thirds {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set wanted $part }
    }
  }
  if {[$box xMax] != [$die xMax]} {
    fail pins "$name is not on the east edge"; incr misplaced
  } elseif {$layer ni $pin_layers} {
    fail pins "$name is on $layer"; incr misplaced
  } elseif {$wanted ne $where} {
    fail pins "$name is in the $where third, planned $wanted"; incr misplaced
  }
}
if {!$misplaced} {
  pass pins "every signal pin on the east edge, on [join $pin_layers /], in its third"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_routing_layer] getRoutingLevel]
set settings_level [[$tech findLayer [setting max_routing_layer]] getRoutingLevel]
set high 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { incr high }
    }
  }
}
if {$settings_level > $top_level || $high} {
  fail layers "routing reaches above $top_routing_layer ($high supply shapes)"
} else {
  pass layers "signals [setting min_routing_layer] to [setting max_routing_layer], grid up to $top_routing_layer"
}

# ----------------------------------------------------------------------------
# Scan flops and chains
# ----------------------------------------------------------------------------
set scan_flops {}
set plain 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set scan_flops [$inst getName] 0
  } elseif {[regexp {^(DFF|SDFL)} $master]} {
    incr plain
  }
}
if {$plain} {
  fail scan "$plain flops without scan"
}
# The next scan input or the chain's port, through the buffers and inverters
# that repair puts on a scan net, clock inverters among them on long wires
proc scan_next {net port {depth 0}} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} { return [list port $bterm] }
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { return [list flop [$iterm getInst]] }
  }
  if {$depth >= 6} { return {} }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set found [scan_next [$output getNet] $port [expr {$depth + 1}]]
        if {[llength $found]} { return $found }
      }
    }
  }
  return {}
}
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set head [$block findBTerm "scan_in\[$chain\]"]
  set tail [$block findBTerm "scan_out\[$chain\]"]
  if {$head eq "NULL" || $tail eq "NULL"} {
    fail chains "chain $chain has no scan ports"
    continue
  }
  set net [$head getNet]
  set length 0
  while {1} {
    set next [scan_next $net "scan_out\[$chain\]"]
    if {![llength $next]} {
      fail chains "chain $chain breaks at net [$net getName] after $length flops"
      break
    }
    lassign $next kind object
    if {$kind eq "port"} break
    if {[dict get $scan_flops [$object getName]]} {
      fail chains "[$object getName] is in two chains"
      break
    }
    dict set scan_flops [$object getName] 1
    incr length
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      fail chains "chain $chain ends at [$object getName]"
      break
    }
  }
  lappend lengths $length
}
set missing [llength [lsearch -all [dict values $scan_flops] 0]]
if {$missing} {
  fail chains "$missing scan flops on no chain"
}
if {[llength $lengths] == $chains && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail chains "lengths [join $lengths { }] differ by more than one"
}
if {!$plain && !$missing} {
  pass scan "[dict size $scan_flops] SDFH flops on $chains chains of [join $lengths { }]"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: pass"
