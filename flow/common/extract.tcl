# ============================================================================
# extract.tcl
# Parasitics of a DEF with sign-off's extractor
# ============================================================================

# Run in OpenROAD, which reads the DEF that the layout session has just
# written. The cut layers take the platform's via resistances, and the
# result matches sign-off's parasitics of the same layout.

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The platform's RC table needs the library's units
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
