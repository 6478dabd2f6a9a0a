# ============================================================================
# flat_design.tcl
# Both levels of nzega_chn linked flat with parasitics
# ============================================================================

set mode       $::env(MODE)
set corner     $::env(CORNER)
set report_dir $::env(REPORT_DIR)
set partitions {u_tree0 u_tree1 u_tree2 u_tree3}

# Netlists and parasitics, with CORNER in a path standing for the corner
set top_netlist  $::env(TOP_NETLIST)
set tree_netlist $::env(TREE_NETLIST)
set top_spef     [string map [list CORNER $corner] $::env(TOP_SPEF)]
set tree_spef    [string map [list CORNER $corner] $::env(TREE_SPEF)]
set sdc          constraints/nzega_chn/$mode.sdc
set macro_sdc    [expr {[info exists ::env(FLAT_MACRO_SDC)] ? $::env(FLAT_MACRO_SDC) : "constraints/nzega_chn/flat_macros.sdc"}]

if {![info exists label]} {
  set label "flat $mode $corner"
}
foreach file [list $top_netlist $tree_netlist $top_spef $tree_spef $sdc $macro_sdc] {
  if {![file exists $file]} {
    puts "FAIL $label: cannot run, missing $file"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Timing views of the corner
# ----------------------------------------------------------------------------
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set stamps {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123}
foreach vt {RVT LVT SLVT} {
  foreach {group stamp} $stamps {
    set file [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.lib*]
    if {[llength $file] != 1} {
      puts "FAIL $label: cannot run, no $group $vt library at $corner"
      exit 1
    }
    read_liberty [lindex $file 0]
  }
}

# The SRAMs have a single typical view, derated below
foreach macro {fakeram7_64x256 fakeregfile_32x46 fakeregfile_64x64 fakeram7_64x28 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}

# ----------------------------------------------------------------------------
# Both levels, linked flat, with each partition's parasitics by instance
# ----------------------------------------------------------------------------
read_verilog $tree_netlist
read_verilog $top_netlist
link_design -hier nzega_chn

proc read_parasitics {} {
  read_spef $::top_spef
  foreach instance $::partitions {
    read_spef -path $instance $::tree_spef
  }
}
read_parasitics

# The constraints see the built tree. The top's name only the spine's SRAMs,
# so the derates of every SRAM follow them. The parasitics are read again
# after them, because a load set later is otherwise timed wrongly.
set ::clock_tree_built 1
read_sdc $sdc
read_sdc $macro_sdc
read_parasitics
