# ============================================================================
# views.tcl
# nzega_chn abstract, timing view and parasitics of one corner
# ============================================================================

set design  nzega_chn
set out     $::env(STAGE_DIR)
set corner  $::env(CORNER)
source flow/$design/settings.tcl
source flow/common/platform.tcl

# The partitions enter by the abstract and the timing view of this corner
read_lef $::env(TREE_LEF)
read_liberty [regsub {_SS\.lib$} $::env(TREE_LIB) _${corner}.lib]

read_db $out/final.odb

# ----------------------------------------------------------------------------
# Constraints without port drivers
# ----------------------------------------------------------------------------
source flow/common/sdc_copy.tcl
set copy [open $out/views_func_$corner.sdc w]
puts $copy [sdc_without_drivers constraints/$design/func.sdc]
close $copy

set ::clock_tree_built 1
read_sdc $out/views_func_$corner.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics of the final layout
# ----------------------------------------------------------------------------
# ASAP7 has one set of extraction rules, so every corner reads the same
# parasitics. Each session extracts its own to stay independent of the others.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/views_$corner.spef
read_spef $out/views_$corner.spef
# The constraints are read again on the extracted tree, which gives them
# their reference register (and the top its chip offset), and the
# parasitics once more after them
read_sdc $out/views_func_$corner.sdc
set_propagated_clock [all_clocks]
read_spef $out/views_$corner.spef

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(TIMING_VIEW)

# Published latency of the top's own registers and SRAM clock pins, and the
# arrival at the partitions' clock pins, early and late derates applied. The
# mean is that of the registers' early and late arrivals, as the partition
# gives its own. The SRAMs count at every pin that their Liberty marks as a
# clock, because the register query gives a register file's read clock alone.
set sinks {}
set registers {}
foreach pin [all_registers -clock dsp_clk -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {$master eq $partition_master || $master in $macros} continue
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  lappend sinks $early $late
  lappend registers $early $late
}
foreach name $macros {
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $name" *] -filter "is_clock==1"] {
    lappend sinks [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
  }
}
set pins [get_pins u_tree*/dsp_clk]
set pin_early [lmap pin $pins { get_property $pin arrival_min_rise }]
set pin_late  [lmap pin $pins { get_property $pin arrival_max_rise }]
set channel [open $out/latency.txt a]
puts $channel [format "%-6s %8.1f %8.1f %8.1f %8.1f %8.1f" $corner \
  [tcl::mathfunc::min {*}$sinks] [tcl::mathfunc::max {*}$sinks] \
  [expr {[tcl::mathop::+ {*}$registers] / double([llength $registers])}] \
  [tcl::mathfunc::min {*}$pin_early] [tcl::mathfunc::max {*}$pin_late]]
close $channel

if {[info exists ::env(ABSTRACT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
}
