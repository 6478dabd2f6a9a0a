# ============================================================================
# flat_macros.sdc
# SRAM derates for flat timing across both levels
# ============================================================================
# Read after the mode's constraints in flat timing, which links the
# partitions' history SRAMs beside the spine's. Every SRAM has a typical view
# only, so its arcs carry 10% each way at both levels.

set typical_macros {*/fakeram7_64x256 */fakeregfile_32x46 */fakeregfile_64x64 */fakeram7_64x28 */fakeram7_256x32}
set_timing_derate -cell_delay -early 0.90 [get_lib_cells $typical_macros]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells $typical_macros]
