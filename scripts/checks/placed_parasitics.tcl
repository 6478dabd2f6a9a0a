# ============================================================================
# placed_parasitics.tcl
# Placement estimate of a level's parasitics, for the flat dry run
# ============================================================================

# Timing views first, which also set the units of the parasitics file
foreach library $::env(LIBS) {
  read_liberty $library
}
read_db $::env(DATABASE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $::env(SPEF)
