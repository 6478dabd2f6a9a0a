# ============================================================================
# adders.tcl
# Full adders on port paths, replaced by plain gates
# ============================================================================

# The ASAP7 full adder carries an arc from its CON output to its SN output
# beside its input arcs. The timer follows it, but the timing model that the
# hand-off views are written with leaves out every path through it, so a
# port whose worst path takes it is optimistic in the view: run 50's top
# views gave chan_ready 8.9 ps (SS) and 5.5 ps (TT) more setup slack than the
# layout, through an adder of the output stage's skid count. Each full adder
# on a path from an input port or to an output port is therefore replaced by
# gates of the same function with input-to-output arcs only (CON = !MAJ,
# SN = !(A ^ B ^ CI)), of its own threshold voltage, where it stands. The
# adders inside the design keep their cell. The caller routes the new nets.

proc port_path_adders {} {
  set clocks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clocks [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clocks} {
      lappend inputs $port
    }
  }
  set names {}
  foreach cell [concat [get_fanout -from $inputs -only_cells] [get_fanin -to [all_outputs] -only_cells]] {
    set name [get_full_name $cell]
    if {$name ne "" && [string match FA* [get_property $cell ref_name]]} {
      lappend names $name
    }
  }
  lsort -unique $names
}

proc replace_port_path_adders {} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set names [port_path_adders]
  foreach name $names {
    set adder [$block findInst $name]
    if {![regexp {^FAx1_ASAP7_75t_(R|L|SL)$} [[$adder getMaster] getName] -> vt]} {
      error "adders: $name is a [[$adder getMaster] getName], which has no replacement here"
    }
    set nets [dict create]
    foreach pin {A B CI CON SN} {
      dict set nets $pin [[$adder findITerm $pin] getNet]
    }
    lassign [$adder getLocation] x y
    set orient [$adder getOrient]
    set touched [lmap pin {A B CI CON SN} { dict get $nets $pin }]
    odb::dbInst_destroy $adder

    # Each new cell: master, name, {pin net} pairs
    set cells {}
    if {[dict get $nets CON] ne "NULL"} {
      set majority [odb::dbNet_create $block ${name}_maj_y]
      lappend cells [list MAJx2 ${name}_maj [list A [dict get $nets A] B [dict get $nets B] C [dict get $nets CI] Y $majority]]
      lappend cells [list INVx1 ${name}_con [list A $majority Y [dict get $nets CON]]]
    }
    if {[dict get $nets SN] ne "NULL"} {
      set half [odb::dbNet_create $block ${name}_xnor_y]
      lappend cells [list XNOR2x2 ${name}_xnor [list A [dict get $nets A] B [dict get $nets B] Y $half]]
      lappend cells [list XOR2x2 ${name}_sn [list A $half B [dict get $nets CI] Y [dict get $nets SN]]]
    }
    foreach cell $cells {
      lassign $cell master_name cell_name pins
      set master [$db findMaster ${master_name}_ASAP7_75t_$vt]
      if {$master eq "NULL"} {
        error "adders: no master ${master_name}_ASAP7_75t_$vt"
      }
      set inst [odb::dbInst_create $block $master $cell_name]
      dict for {pin net} $pins {
        [$inst findITerm $pin] connect $net
      }
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    # The wires of the adder's nets end on pins that are gone
    foreach net $touched {
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "adders: [llength $names] full adders on port paths replaced by gates: [join $names { }]"
  return [llength $names]
}
