# ============================================================================
# flat_timing.tcl
# Flat timing of nzega_chn across both levels
# ============================================================================

source scripts/checks/flat_design.tcl

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
file mkdir $report_dir
set base $report_dir/${mode}_${corner}

# Unannotated nets would be timed as ideal wires
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial]} {
  puts "FAIL $label: cannot run, the parasitic annotation report was not understood"
  exit 1
}
incr unannotated $partial

set setup [worst_slack -max]
set hold  [worst_slack -min]
set tns   [total_negative_slack -max]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $base.setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $base.hold.rpt
set annotation_file [open $base.annotation.rpt w]
puts $annotation_file $annotation
close $annotation_file

set figures [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %s drivers without parasitics" $setup $tns $hold $unannotated]
if {$setup >= 0 && $hold >= 0 && $unannotated == 0} {
  puts "PASS $label: $figures"
} else {
  puts "FAIL $label: $figures"
  exit 1
}
