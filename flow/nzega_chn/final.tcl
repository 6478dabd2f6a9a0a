# ============================================================================
# final.tcl
# nzega_chn final database and DEF
# ============================================================================

set design  nzega_chn
set out     $::env(STAGE_DIR)
source flow/$design/settings.tcl
source flow/$design/corners.tcl

read_db $out/eco.odb
write_db  $out/final.odb
write_def $out/final.def
