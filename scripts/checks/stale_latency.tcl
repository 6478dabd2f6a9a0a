# ============================================================================
# stale_latency.tcl
# Copies of the partition views with an older latency
# ============================================================================

# Every published latency figure, in the views and in latency.txt, is moved
# by the same amount, as if the views stayed from a tree of another depth.
lassign $argv shift out_dir latency_file
set views [lrange $argv 3 end]
file mkdir $out_dir

proc moved {value} {
  format %.1f [expr {$value + $::shift}]
}

foreach view $views {
  set channel [open $view]
  set text [read $channel]
  close $channel
  set pattern {(/\* dsp_clk latency at \S+, ps: min )([-0-9.]+)( max )([-0-9.]+)( mean )([-0-9.]+)([^*]*\*/)}
  if {![regexp $pattern $text -> head low middle high tail mean end]} {
    puts stderr "stale_latency: no latency line in $view"
    exit 1
  }
  regsub $pattern $text "$head[moved $low]$middle[moved $high]$tail[moved $mean]$end" text
  set channel [open $out_dir/[file tail $view] w]
  puts -nonewline $channel $text
  close $channel
}

set channel [open $latency_file]
set lines {}
foreach line [split [string trimright [read $channel]] \n] {
  if {[llength $line] >= 4 && [string is double -strict [lindex $line 1]]} {
    set rest [lrange $line 4 end]
    lassign $line corner low high mean
    set line [format "%-6s %8s %8s %8s" $corner [moved $low] [moved $high] [moved $mean]]
    foreach value $rest {
      append line [format " %13s" $value]
    }
  }
  lappend lines $line
}
close $channel
set channel [open $out_dir/[file tail $latency_file] w]
puts $channel [join $lines \n]
close $channel
