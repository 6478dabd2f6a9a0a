# ============================================================================
# scan.tcl
# Scan flop swap and chain stitching on the database
# ============================================================================

# ----------------------------------------------------------------------------
# Swap every DFFHQN for the SDFH of the same drive and threshold
# ----------------------------------------------------------------------------
proc swap_scan_flops {enable_port} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $cell -> drive flavour]} continue
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
    if {$twin eq "NULL"} {
      error "no scan twin for [$inst getName] ($cell)"
    }
    # The scan twin has more pins, so a new cell takes over the connections
    set name [$inst getName]
    set scan [odb::dbInst_create $block $twin ${name}_scan]
    foreach pin {CLK D QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
  }
  foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[regexp {^(DFF|DH|DL)} $cell]} {
      error "[$inst getName] ($cell) is a storage cell without a scan twin"
    }
  }
  puts "scan: $swapped flops swapped to SDFH"
  return $swapped
}

# ----------------------------------------------------------------------------
# Stitch chains by location
# ----------------------------------------------------------------------------
# Flops are ordered in a serpentine over horizontal bands, and the order is cut
# into equal runs. Every SDFH has only QN, so each hop inverts the shifted data;
# the tester's patterns allow for the inversion count of each chain.
proc stitch_scan_chains {chains band in_prefix out_prefix buffer_master} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
  set count [llength $flops]
  if {$count < $chains} {
    error "scan: $count flops for $chains chains"
  }

  set band_dbu [expr {round($band * [$block getDbUnitsPerMicron])}]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $band_dbu}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along [$inst getName] $inst]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]]

  set buffer [[ord::get_db] findMaster $buffer_master]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last  [expr {($chain + 1) * $count / $chains - 1}]
    set scan_in  [[$block findBTerm "${in_prefix}\[$chain\]"] getNet]
    set scan_out [$block findBTerm "${out_prefix}\[$chain\]"]

    # Chain head
    set previous $scan_in
    for {set index $first} {$index <= $last} {incr index} {
      set inst [lindex $ordered $index 3]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        [$inst findITerm QN] connect $previous
      }
    }

    # Chain tail: the port leaves its tie-off for a buffer from the last flop
    set old [$scan_out getNet]
    $scan_out disconnect
    set out_net [odb::dbNet_create $block "${out_prefix}_chain_$chain"]
    $scan_out connect $out_net
    if {$old ne "NULL"} {
      drop_unread_net $old
    }
    set tail [odb::dbInst_create $block $buffer "scan_tail_$chain"]
    [$tail findITerm A] connect $previous
    [$tail findITerm Y] connect $out_net
    set tail_inst [lindex $ordered $last 3]
    $tail setLocation {*}[$tail_inst getLocation]
    $tail setPlacementStatus PLACED
    puts "scan: chain $chain holds [expr {$last - $first + 1}] flops"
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
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
}
