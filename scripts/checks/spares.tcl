# ============================================================================
# spares.tcl
# Spare cell amount, kinds, ties and flop distance
# ============================================================================

set level    $::env(LEVEL)
set def_file $::env(DEF)
set target   $::env(SPARE_TARGET)

set failures 0
proc verdict {good item text} {
  if {$good} {
    puts "PASS $item $::level: $text"
  } else {
    puts "FAIL $item $::level: $text"
    incr ::failures
  }
}

proc cannot_run {text} {
  puts "FAIL spare_area $::level: cannot run, $text"
  exit 1
}

# The first few offenders, and how many there are
proc listing {items} {
  set text [join [lrange $items 0 4] "; "]
  if {[llength $items] > 5} {
    append text "; and [expr {[llength $items] - 5}] more"
  }
  return $text
}

foreach file [concat [list $def_file flow/$level/settings.tcl] $::env(LEFS)] {
  if {![file exists $file]} {
    cannot_run "missing $file"
  }
}

# ----------------------------------------------------------------------------
# Mix of a group, as the floorplan places it
# ----------------------------------------------------------------------------
set settings [interp create]
$settings eval [list source flow/$level/settings.tcl]
if {![$settings eval {info exists spare_mix}]} {
  cannot_run "no spare_mix in flow/$level/settings.tcl"
}
set mix [$settings eval {set spare_mix}]
foreach role {flop tielo tiehi} {
  if {![dict exists $mix $role]} {
    cannot_run "the spare mix in flow/$level/settings.tcl has no $role"
  }
}
set hold_cell [lindex [dict values [dict filter $mix key hold_*]] 0]

# ----------------------------------------------------------------------------
# Views and database
# ----------------------------------------------------------------------------
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um2 {area} {
  expr {$area / double($::dbu) / $::dbu}
}

proc area {inst} {
  set master [$inst getMaster]
  expr {double([$master getWidth]) * [$master getHeight]}
}

# ----------------------------------------------------------------------------
# Cell census
# ----------------------------------------------------------------------------
set cell_area    0.0
set spare_area   0.0
set spare_cells  0
set groups       [dict create]
set functional   {}
set spare_flops  {}
set misnamed     {}
set revision     0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell   [$master getName]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $cell]} continue
  set cell_area [expr {$cell_area + [area $inst]}]
  set name [$inst getName]

  if {[string match spare_* $name]} {
    if {![regexp {^spare_([0-9]{2})_([a-z0-9_]+)$} $name -> group role]} {
      lappend misnamed $name
      continue
    }
    set spare_area [expr {$spare_area + [area $inst]}]
    incr spare_cells
    dict set groups $group $role $inst
    if {$role eq "flop"} {
      lappend spare_flops $inst
    }
  } elseif {[regexp {^(SDFH|DFF)} $cell]} {
    lappend functional $inst
  } elseif {[string match *u_revision* $name]} {
    incr revision
  }
}
if {$cell_area == 0} {
  cannot_run "no standard cells in $def_file"
}

# ----------------------------------------------------------------------------
# Amount
# ----------------------------------------------------------------------------
set share [expr {100.0 * $spare_area / $cell_area}]
set amount [format "%.2f um2 in %d groups, %.2f %% of %.1f um2 of standard cells (taps and fill aside), target %s %%" \
  [um2 $spare_area] [dict size $groups] $share [um2 $cell_area] $target]
if {![dict size $groups]} {
  verdict 0 spare_area "no spare cells in [file tail $def_file]; $amount"
} else {
  verdict [expr {$share >= $target}] spare_area $amount
}
if {[llength $misnamed]} {
  verdict 0 spare_names "[llength $misnamed] cells named spare_ but not spare_<NN>_<role>: [listing $misnamed]"
}
if {$revision} {
  puts "INFO spare_area $level: $revision revision tie cells (u_revision) counted as functional cells"
}

# ----------------------------------------------------------------------------
# Kinds
# ----------------------------------------------------------------------------
set kinds [dict create]
dict for {group roles} $groups {
  dict for {role inst} $roles {
    set master [[$inst getMaster] getName]
    set key [list [regsub {_[0-9]+$} $role {}] $master]
    if {![dict exists $kinds $key]} {
      dict set kinds $key {0 0.0}
    }
    lassign [dict get $kinds $key] count area
    dict set kinds $key [list [incr count] [expr {$area + [area $inst]}]]
  }
}
foreach key [lsort [dict keys $kinds]] {
  lassign $key kind master
  lassign [dict get $kinds $key] count area
  puts [format "INFO spare_kind %s: %-6s %-20s %4d cells %8.3f um2" $level $kind $master $count [um2 $area]]
}

# Every group holds the whole mix in LVT or RVT, and no other role than
# the extra hold buffers beside SRAM write ports
set missing  {}
set wrong    {}
set slvt     {}
set unplaced {}
set holds    [llength [dict keys [dict filter $mix key hold_*]]]
dict for {group roles} $groups {
  foreach role [dict keys $mix] {
    if {![dict exists $roles $role]} {
      lappend missing "group $group has no $role"
    }
  }
  dict for {role inst} $roles {
    set master [[$inst getMaster] getName]
    if {[dict exists $mix $role]} {
      set cell [dict get $mix $role]
    } elseif {[regexp {^hold_([0-9]+)$} $role -> number] && $number >= $holds} {
      set cell $hold_cell
    } else {
      lappend wrong "[$inst getName] is no role of the mix"
      continue
    }
    if {[string match *_ASAP7_75t_SL $master]} {
      lappend slvt "[$inst getName] $master"
    } elseif {![regexp "^${cell}_ASAP7_75t_(R|L)\$" $master]} {
      lappend wrong "[$inst getName] is $master, not $cell"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend unplaced "[$inst getName] [$inst getPlacementStatus]"
    }
  }
}
if {[dict size $groups]} {
  verdict [expr {![llength $missing] && ![llength $wrong]}] spare_mix \
    [expr {[llength $missing] + [llength $wrong] ? [listing [concat $missing $wrong]] : \
      "every group holds [join [dict keys $mix] {, }]"}]
  verdict [expr {![llength $slvt]}] spare_vt \
    [expr {[llength $slvt] ? "[llength $slvt] spares on SLVT: [listing $slvt]" : "no spare on SLVT"}]
  verdict [expr {![llength $unplaced]}] spare_placement \
    [expr {[llength $unplaced] ? "[llength $unplaced] spares not fixed: [listing $unplaced]" : \
      "every spare placed FIXED"}]
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
# The driver of a net through cells of the pattern, as {kind name inversions
# cell} with kind port, pin or none. A pin's name is instance/pin.
proc driver_through {net pattern} {
  set inversions 0
  for {set depth 0} {$net ne "NULL" && $depth < 200} {incr depth} {
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inversions]
      }
    }
    if {[llength $drivers] != 1} {
      return [list none "" $inversions]
    }
    set inst [[lindex $drivers 0] getInst]
    set cell [[$inst getMaster] getName]
    if {![regexp $pattern $cell]} {
      return [list pin [$inst getName]/[[[lindex $drivers 0] getMTerm] getName] $inversions $cell]
    }
    incr inversions [regexp {INV} $cell]
    set next NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  return [list none "" $inversions]
}

# The loads of a net through cells of the pattern, as {kind name cell}
proc loads_through {net pattern} {
  set loads {}
  set queue [list $net]
  while {[llength $queue] && [llength $loads] < 1000} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads [list port [$bterm getName] ""]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[regexp $pattern $cell]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      } else {
        lappend loads [list pin [$inst getName]/[[$iterm getMTerm] getName] $cell]
      }
    }
  }
  return $loads
}

proc partition {cell} {
  set master [[ord::get_db] findMaster $cell]
  expr {$master ne "NULL" && [$master isBlock]}
}

set clock_ports {dsp_clk hclk}
set problems {}
dict for {group roles} $groups {
  set low_name spare_${group}_low
  set low [$block findNet $low_name]
  if {$low eq "NULL"} {
    lappend problems "no net $low_name"
  } else {
    set drivers {}
    foreach iterm [$low getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [[$iterm getInst] getName]
      }
    }
    if {$drivers ne "spare_${group}_tielo"} {
      lappend problems "$low_name is driven by [expr {[llength $drivers] ? [join $drivers {, }] : "nothing"}],\
        not spare_${group}_tielo"
    }
  }

  dict for {role inst} $roles {
    set name [$inst getName]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set pin [$mterm getName]
      set net [$iterm getNet]
      set net_name [expr {$net eq "NULL" ? "nothing" : [$net getName]}]

      if {[$iterm isOutputSignal]} {
        if {$role in {tielo flop}} continue
        set others [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        if {$others} {
          lappend problems "$name/$pin drives $net_name, not left open"
        }
        continue
      }

      if {$role ne "flop" || $pin ni {SI SE CLK}} {
        if {$net_name ne $low_name} {
          lappend problems "$name/$pin is on $net_name, not $low_name"
        }
        continue
      }

      # Scan enable through its buffer tree, which may hold inverter pairs
      if {$pin eq "SE"} {
        lassign [driver_through $net {^(BUF|INV|HB)}] kind driver inversions
        if {$kind ne "port" || $driver ne "scan_en" || $inversions % 2} {
          lappend problems "$name/SE is on $net_name, not on the scan_en tree"
        }
      }

      # Clock through buffers and inverters only, so from an ungated leaf
      if {$pin eq "CLK"} {
        lassign [driver_through $net {^(BUF|CKINV|INV|HB)}] kind driver inversions
        if {$kind ne "port" || $driver ni $clock_ports || $inversions % 2} {
          lappend problems "$name/CLK is on $net_name, not on an ungated leaf of [join $clock_ports { or }]\
            (reached [expr {$driver eq "" ? "no driver" : $driver}])"
        }
      }

      # Scan input from the chain, which may hold hold buffers and may come
      # from a partition's scan output
      if {$pin eq "SI"} {
        lassign [driver_through $net {^(BUF|INV|HB)}] kind driver inversions cell
        set chained [expr {($kind eq "port" && [string match scan_in* $driver]) ||
          ($kind eq "pin" && [regexp {^(SDFH|DFF|DLL|DHL)} $cell]) ||
          ($kind eq "pin" && [partition $cell] && [string match */scan_out* $driver])}]
        if {!$chained} {
          lappend problems "$name/SI is on $net_name, not in a scan chain"
        }
      }
    }

    # Scan output into the chain
    if {$role eq "flop"} {
      set output [$inst findITerm QN]
      set chained 0
      if {$output ne "NULL"} {
        foreach load [loads_through [$output getNet] {^(BUF|INV|HB)}] {
          lassign $load kind load_name cell
          if {($kind eq "port" && [string match scan_out* $load_name]) ||
              ([string match SDFH* $cell] && [string match */SI $load_name]) || [regexp {^(DLL|DHL)} $cell] ||
              ($kind eq "pin" && [partition $cell] && [string match */scan_in* $load_name])} {
            set chained 1
          }
        }
      }
      if {!$chained} {
        lappend problems "$name/QN feeds no scan input or scan output"
      }
    }
  }
}
if {[dict size $groups]} {
  verdict [expr {![llength $problems]}] spare_connection \
    [expr {[llength $problems] ? "[llength $problems] faults: [listing $problems]" : \
      "inputs tied to their group's tie-low net, flops on a clock leaf, scan_en and a chain, outputs open"}]
}

# ----------------------------------------------------------------------------
# Distance from each functional flop to the nearest spare flop
# ----------------------------------------------------------------------------
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set worst ""
set percentile ""
set worst_flop ""
if {![llength $functional] || ![llength $spare_flops]} {
  verdict 0 spare_distance "cannot measure, [llength $functional] functional flops and [llength $spare_flops] spare flops"
} else {
  set spare_points [lmap inst $spare_flops { centre $inst }]
  set distances {}
  foreach inst $functional {
    lassign [centre $inst] x y
    set nearest [lmap point $spare_points { expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])} }]
    lappend distances [list [expr {[tcl::mathfunc::min {*}$nearest] / double($dbu)}] [$inst getName]]
  }
  set distances  [lsort -real -index 0 $distances]
  set worst      [lindex $distances end 0]
  set worst_flop [string map {\\ {}} [lindex $distances end 1]]
  set percentile [lindex $distances [expr {int(ceil(0.95 * [llength $distances])) - 1}] 0]
  puts [format "INFO spare_distance %s: %d functional flops to the nearest of %d spare flops, worst %.1f um (%s), 95th percentile %.1f um" \
    $level [llength $functional] [llength $spare_flops] $worst $worst_flop $percentile]
}

# ----------------------------------------------------------------------------
# Figures for the release record
# ----------------------------------------------------------------------------
if {[info exists ::env(SPARES_OUT)]} {
  file mkdir [file dirname $::env(SPARES_OUT)]
  set channel [open $::env(SPARES_OUT) w]
  puts $channel "level=$level"
  puts $channel "def=$def_file"
  puts $channel "groups=[dict size $groups]"
  puts $channel "spare_cells=$spare_cells"
  puts $channel [format "spare_area_um2=%.3f" [um2 $spare_area]]
  puts $channel [format "cell_area_um2=%.3f" [um2 $cell_area]]
  puts $channel [format "spare_share_pct=%.3f" $share]
  puts $channel "target_pct=$target"
  puts $channel "functional_flops=[llength $functional]"
  puts $channel "spare_flops=[llength $spare_flops]"
  puts $channel "distance_worst_um=[expr {$worst eq "" ? "" : [format %.1f $worst]}]"
  puts $channel "distance_p95_um=[expr {$percentile eq "" ? "" : [format %.1f $percentile]}]"
  puts $channel "distance_worst_flop=$worst_flop"
  foreach key [lsort [dict keys $kinds]] {
    lassign $key kind master
    lassign [dict get $kinds $key] count area
    puts $channel [format "kind_%s_%s=%d cells %.3f um2" $kind $master $count [um2 $area]]
  }
  puts $channel "failed=$failures"
  close $channel
}

puts "spares $level: [file tail $def_file], $failures failed"
if {$failures} {
  exit 1
}
