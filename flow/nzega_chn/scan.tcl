# ============================================================================
# scan.tcl
# nzega_chn scan swap, chains through the partitions, scan_en tree
# ============================================================================

# ----------------------------------------------------------------------------
# Synchronizer stages
# ----------------------------------------------------------------------------
# Stages are found by name (meta, held or q inside a u_*_sync instance). The
# reset synchronizers' first stages stay plain flops, and a level
# synchronizer's first stage is always followed in its chain by its second
# stage.
proc synchronizer_of {name} {
  if {[regexp {^(.*u_[a-z_]*_sync)\.(meta|held|q)[$]} $name -> module stage]} {
    return [list $module $stage]
  }
  return {}
}

# ----------------------------------------------------------------------------
# Swap the flops
# ----------------------------------------------------------------------------
# DFFHQN becomes the SDFH of the same drive and threshold. The reset
# synchronizers' second stages have an asynchronous clear that no scan flop
# has, so they keep their cell behind a scan mux (AO22 with an inverted
# scan_en). A second stage whose clear follows a scan flop during shift would
# lose its data, so only those cleared from a port (held by the tester) are
# muxed, and the rest are listed as left out.
proc swap_top_scan_flops {enable_port} {
  set block  [ord::get_db_block]
  set db     [ord::get_db]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0
  set muxed   0
  set ::scan_left_out {}
  set enable_inverted ""

  foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    set name [$inst getName]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $cell -> drive flavour]} {
      set twin [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
      set scan [odb::dbInst_create $block $twin ${name}_scan]
      foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
          [$scan findITerm $pin] connect $net
        }
      }
      [$scan findITerm SE] connect $enable
      lassign [$inst getLocation] x y
      # The twin takes the flop's place in a placement group too
      set group [$inst getGroup]
      odb::dbInst_destroy $inst
      $scan rename $name
      if {$group ne "NULL"} {
        $group addInst $scan
      }
      if {$x || $y} {
        $scan setLocation $x $y
        $scan setPlacementStatus PLACED
      }
      incr swapped
      continue
    }
    if {![string match DFFASRHQN* $cell]} continue

    lassign [synchronizer_of $name] module stage
    if {$stage ne "held"} {
      lappend ::scan_left_out $name
      continue
    }
    set clear [[$inst findITerm RESETN] getNet]
    if {[llength [$clear getBTerms]] == 0} {
      lappend ::scan_left_out $name
      continue
    }
    if {$enable_inverted eq ""} {
      set enable_inverted [odb::dbNet_create $block scan_en_inverted]
      set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_R] scan_en_inverter]
      [$inverter findITerm A] connect $enable
      [$inverter findITerm Y] connect $enable_inverted
    }
    set data [[$inst findITerm D] getNet]
    set muxed_data [odb::dbNet_create $block ${name}_scan_d]
    set mux [odb::dbInst_create $block [$db findMaster AO22x1_ASAP7_75t_R] ${name}_scan_mux]
    [$mux findITerm A1] connect $enable_inverted
    [$mux findITerm A2] connect $data
    [$mux findITerm B1] connect $enable
    [$mux findITerm Y]  connect $muxed_data
    [$inst findITerm D] disconnect
    [$inst findITerm D] connect $muxed_data
    set ::scan_mux($name) [$mux findITerm B2]
    incr muxed
  }

  foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[regexp {^(DFFH|DFFL|DH|DL)} $cell] && [$inst getName] ni $::scan_left_out && ![info exists ::scan_mux([$inst getName])]} {
      error "scan: [$inst getName] ($cell) is a storage cell without a scan twin"
    }
  }
  puts "scan: $swapped flops swapped to SDFH, $muxed reset synchronizer stages behind a scan mux"
  puts "scan: left out of the chains: [join $::scan_left_out {, }]"
}

# ----------------------------------------------------------------------------
# Scan cells of the top, by clock
# ----------------------------------------------------------------------------
# A scan cell is a list: instance, scan input iterm, scan output iterm, x, y.
proc clock_of {inst} {
  set pin [$inst findITerm CLK]
  set net [$pin getNet]
  set seen {}
  while {$net ne "NULL" && [lsearch $seen $net] < 0} {
    lappend seen $net
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} break
    set cell [$driver getInst]
    set input ""
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set input $iterm
      }
    }
    if {$input eq ""} break
    set net [$input getNet]
  }
  error "scan: no clock port found behind [$inst getName]"
}

proc scan_cells {clock} {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match SDFH* $cell]} {
      set input [$inst findITerm SI]
      set output [$inst findITerm QN]
    } elseif {[$block findInst ${name}_scan_mux] ne "NULL"} {
      set input [[$block findInst ${name}_scan_mux] findITerm B2]
      set output [$inst findITerm QN]
    } else {
      continue
    }
    if {[clock_of $inst] ne $clock} continue
    lassign [$inst getLocation] x y
    lappend cells [list $inst $input $output $x $y]
  }
  return $cells
}

# Serpentine over horizontal bands, the bands from south to north
proc serpentine {cells band} {
  set band_dbu [expr {round($band * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set keyed {}
  foreach cell $cells {
    lassign $cell inst input output x y
    set row [expr {$y / $band_dbu}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along [$inst getName] $cell]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lindex $entry 3
  }
}

# A level synchronizer's first stage moves to just ahead of its second
proc keep_synchronizers_together {ordered} {
  set firsts {}
  set rest {}
  foreach cell $ordered {
    lassign [synchronizer_of [[lindex $cell 0] getName]] module stage
    if {$stage eq "meta"} {
      dict set firsts $module $cell
    } else {
      lappend rest $cell
    }
  }
  set result {}
  foreach cell $rest {
    lassign [synchronizer_of [[lindex $cell 0] getName]] module stage
    if {$stage ne "" && [dict exists $firsts $module]} {
      lappend result [dict get $firsts $module]
      dict unset firsts $module
    }
    lappend result $cell
  }
  if {[dict size $firsts]} {
    error "scan: synchronizer first stages without their second: [dict keys $firsts]"
  }
  return $result
}

# ----------------------------------------------------------------------------
# Stitch the chains
# ----------------------------------------------------------------------------
# Chain k runs from scan_in[k] through chain k of every partition in the
# order given, then the top's dsp_clk segment, a lockup latch on dsp_clk and
# the top's hclk segment, and ends at scan_out[k]. The netlist already joins
# the partitions as the RTL names them, which is only checked here. The
# latch is transparent while dsp_clk is low, so the last dsp_clk flop's new
# value reaches the first hclk flop half a shift period after the edge that
# both clocks share in shift, and hold is safe whatever the two trees' skew.
proc connect_hop {from_net iterm} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    drop_unread_net $old
  }
  $iterm connect $from_net
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Whether net is source or is driven from it through buffers alone
proc reaches {source net} {
  while {$net ne "NULL" && $net ne $source} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  expr {$net ne "NULL"}
}

# Run boundaries for the chains; a boundary never falls right after a level
# synchronizer's first stage, so that no chain leaves it for another cell
proc chain_runs {cells chains} {
  set count [llength $cells]
  set runs {}
  set first 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set last [expr {($chain + 1) * $count / $chains - 1}]
    while {$last >= $first && $last < $count - 1 &&
           [lindex [synchronizer_of [[lindex $cells $last 0] getName]] 1] eq "meta"} {
      incr last
    }
    lappend runs [lrange $cells $first $last]
    set first [expr {$last + 1}]
  }
  return $runs
}

proc stitch_top_chains {chains band partitions in_prefix out_prefix latch_master buffer_master} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set dsp_runs  [chain_runs [keep_synchronizers_together [serpentine [scan_cells dsp_clk] $band]] $chains]
  set hclk_runs [chain_runs [keep_synchronizers_together [serpentine [scan_cells hclk] $band]] $chains]
  set dsp_net   [[$block findBTerm dsp_clk] getNet]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set dsp_run  [lindex $dsp_runs $chain]
    set hclk_run [lindex $hclk_runs $chain]

    # Partition segments, joined by synthesis
    set previous [[$block findBTerm "${in_prefix}\[$chain\]"] getNet]
    foreach name $partitions {
      set partition [$block findInst $name]
      set input [$partition findITerm "${in_prefix}\[$chain\]"]
      if {![reaches $previous [$input getNet]]} {
        error "scan: $name ${in_prefix}\[$chain\] is not driven by the previous chain segment"
      }
      set previous [output_net [$partition findITerm "${out_prefix}\[$chain\]"] "${name}_scan_out_$chain"]
    }

    # Top dsp_clk segment
    foreach cell $dsp_run {
      lassign $cell inst input output
      connect_hop $previous $input
      set previous [output_net $output "[$inst getName]_scan_qn"]
    }

    # Lockup latch where the chain leaves dsp_clk
    if {[llength $hclk_run]} {
      set latch [odb::dbInst_create $block [$db findMaster $latch_master] scan_lockup_$chain]
      [$latch findITerm CLK] connect $dsp_net
      [$latch findITerm D] connect $previous
      set previous [odb::dbNet_create $block scan_lockup_${chain}_q]
      [$latch findITerm Q] connect $previous
      set anchor [expr {[llength $dsp_run] ? [lindex $dsp_run end 0] : [lindex $hclk_run 0 0]}]
      $latch setLocation {*}[$anchor getLocation]
      $latch setPlacementStatus PLACED
    }

    # Top hclk segment
    foreach cell $hclk_run {
      lassign $cell inst input output
      connect_hop $previous $input
      set previous [output_net $output "[$inst getName]_scan_qn"]
    }

    # Chain tail: the port leaves its tie-off for a buffer
    set scan_out [$block findBTerm "${out_prefix}\[$chain\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    if {$old ne "NULL"} {
      drop_unread_net $old
    }
    set out_net [odb::dbNet_create $block "${out_prefix}_chain_$chain"]
    $scan_out connect $out_net
    set tail [odb::dbInst_create $block [$db findMaster $buffer_master] scan_tail_$chain]
    [$tail findITerm A] connect $previous
    [$tail findITerm Y] connect $out_net
    set box [[lindex [$scan_out getBPins] 0] getBBox]
    $tail setLocation [expr {[$box xMin] + 2 * [$block getDbUnitsPerMicron]}] [$box yMin]
    $tail setPlacementStatus PLACED
    puts [format "scan: chain %d holds %d partitions, then %d dsp_clk and %d hclk flops of the top" \
      $chain [llength $partitions] [llength $dsp_run] [llength $hclk_run]]
  }
}

proc drop_unread_net {net} {
  if {[llength [$net getBTerms]] > 0} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
    lappend drivers [$iterm getInst]
  }
  foreach driver $drivers {
    set other_outputs 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne $net && [$iterm getNet] ne "NULL"} {
        incr other_outputs
      }
    }
    if {!$other_outputs && ![[$driver getMaster] isBlock]} {
      odb::dbInst_destroy $driver
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# ----------------------------------------------------------------------------
# scan_en buffer tree
# ----------------------------------------------------------------------------
# scan_en is held constant by case analysis in both modes, so timing repair
# leaves it alone. Its loads are cut into groups of nearby pins, each driven
# by a buffer at its centre, and the group buffers are driven in turn by a
# second level fed from the port.
proc centre_of {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

proc drive_groups {net iterms group_size master prefix} {
  set block [ord::get_db_block]
  set band [expr {20 * [$block getDbUnitsPerMicron]}]
  set keyed {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $iterm]
  }
  set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
  set groups [expr {([llength $ordered] + $group_size - 1) / $group_size}]
  set inputs {}
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $ordered [expr {$group * [llength $ordered] / $groups}] \
      [expr {($group + 1) * [llength $ordered] / $groups - 1}]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$group]
    set group_net [odb::dbNet_create $block ${prefix}_${group}_net]
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $group_net
    }
    [$buffer findITerm Y] connect $group_net
    [$buffer findITerm A] connect $net
    $buffer setLocation {*}[centre_of $members]
    $buffer setPlacementStatus PLACED
    lappend inputs [$buffer findITerm A]
  }
  return $inputs
}

proc build_enable_tree {enable_port leaf_size branch_size master} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $enable_port] getNet]
  set loads [lmap iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set iterm
  }]
  set leaves [drive_groups $net $loads $leaf_size $master scan_en_leaf]
  set branches [drive_groups $net $leaves $branch_size $master scan_en_branch]
  puts "scan: scan_en drives [llength $branches] branch buffers, [llength $leaves] leaf buffers, [llength $loads] pins"
}
