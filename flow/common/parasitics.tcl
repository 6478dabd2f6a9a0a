# ============================================================================
# parasitics.tcl
# Extraction with sign-off's extractor from a layout session
# ============================================================================

# The layout tool's own extraction put the top's partition clock pins 5.4 to
# 6.1 ps earlier than sign-off's on run 53, which ate the guard under the
# insertion limit. Stages that aim the clock or judge the last repair
# therefore write the DEF and extract it as sign-off does.
proc extract_as_signoff {name lefs} {
  global out
  set def  $out/$name.extract.def
  set spef $out/$name.spef
  write_def $def
  set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
  set ::env(EXTRACT_LEFS) $lefs
  set ::env(EXTRACT_DEF)  $def
  set ::env(EXTRACT_SPEF) $spef
  file delete $spef
  if {[catch {exec $openroad -exit -no_init -no_splash -threads 1 flow/common/extract.tcl > $out/$name.extract.log 2>@1} message]} {
    error "extraction of $name failed, see $out/$name.extract.log: $message"
  }
  if {![file exists $spef] || [file size $spef] == 0} {
    error "extraction of $name wrote no parasitics, see $out/$name.extract.log"
  }
  file delete $def
  return $spef
}
