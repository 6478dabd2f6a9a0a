# ============================================================================
# write_netlist.tcl
# Gate netlist of a level from its final database
# ============================================================================

read_db $::env(DATABASE)

# Fill, taps and other cells without signal pins stay out of the netlist
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals [lmap mterm [$master getMTerms] {
      expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
    }]
    if {![llength $signals]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
puts "netlist: $::env(NETLIST), without [llength $physical] physical-only cell types"
