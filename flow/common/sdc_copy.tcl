# ============================================================================
# sdc_copy.tcl
# Constraints copy without port drivers, for timing views
# ============================================================================

# The timing model would count the driving cell of the clock port into every
# arc, so a view is written from a copy of the constraints without them. A
# mode's file reads the shared functional constraints beside it, which the
# copy takes in at that line.
proc sdc_without_drivers {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set lines {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*source \[file join \[file dirname \[info script\]\] (\S+)\]\s*$} $line - name]} {
      set channel [open [file join [file dirname $file] $name]]
      lappend lines {*}[split [read $channel] "\n"]
      close $channel
    } else {
      lappend lines $line
    }
  }
  set kept {}
  foreach line $lines {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
      if {[string match {*\\} $line]} {
        error "views: a set_driving_cell line runs on, which this copy cannot drop"
      }
      continue
    }
    lappend kept $line
  }
  if {[llength $kept] == [llength $lines]} {
    error "views: the constraints hold no set_driving_cell line to drop"
  }
  join $kept "\n"
}
