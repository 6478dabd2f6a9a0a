# ============================================================================
# split_tree.toml
# Sign-off configuration of the tree partition
# ============================================================================

include = "signoff/split_tree.limits.toml"
design = "designs/split_tree.json"

[vars]
build = "build"

[files]
synth = "$build/split_tree/synth.v"
def   = "$build/split_tree/final.def"
gds   = "$build/split_tree/final.gds"

# History banks
[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

# Scan, added by the layout flow
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; in the RTL scan_en only opens the clock gates"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/split_tree/func.sdc"]

[[mode]]
name = "fast"
sdc  = ["constraints/split_tree/fast.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/split_tree/shift.sdc"]

# Port budgets, functional mode (Partition port budgets, section 3)
[[timing.port]]
name = ["ant_*"]
modes = ["func"]
input_ns = [0.0, 0.31]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.56]

[[timing.port]]
name = ["cfg_valid", "cfg_write", "cfg_addr*", "cfg_wdata*"]
modes = ["func"]
input_ns = [0.0, 0.505]

[[timing.port]]
name = ["cfg_rdata*"]
modes = ["func"]
output_ns = [0.0, 0.555]

[[timing.port]]
name = ["link_ready"]
modes = ["func"]
input_ns = [0.0, 0.195]

[[timing.port]]
name = ["link_valid", "link_data*"]
modes = ["func"]
output_ns = [-0.02, 0.595]

[[timing.port]]
name = ["stat_*"]
modes = ["func"]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.51]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [-0.03, 0.57]

# Port budgets, 1.2 GHz speed grade (split_tree clock latency and budgets, section 11)
[[timing.port]]
name = ["ant_*"]
modes = ["fast"]
input_ns = [0.0, 0.265]

[[timing.port]]
name = ["rst_n"]
modes = ["fast"]
input_ns = [0.0, 0.505]

[[timing.port]]
name = ["cfg_valid", "cfg_write", "cfg_addr*", "cfg_wdata*"]
modes = ["fast"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["cfg_rdata*"]
modes = ["fast"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["link_ready"]
modes = ["fast"]
input_ns = [0.0, 0.185]

[[timing.port]]
name = ["link_valid", "link_data*"]
modes = ["fast"]
output_ns = [-0.02, 0.58]

[[timing.port]]
name = ["stat_*"]
modes = ["fast"]
output_ns = [0.0, 0.57]

[[timing.port]]
name = ["scan_en"]
modes = ["fast"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["scan_in*"]
modes = ["fast"]
input_ns = [0.0, 0.49]

[[timing.port]]
name = ["scan_out*"]
modes = ["fast"]
output_ns = [-0.03, 0.515]

# Port budgets, scan shift (Partition port budgets, section 4)
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drive and load, every port and mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
