# Nzega-CHN partition split_tree: the specification's limits

kind = "block"
kit = "asap7"
cells = 52000                     # twice the partition's planned 26,000

[limits]
ir_drop_pct = 1.0                 # partition share of 3% per rail, from its own pins

[routing]
top_layer = "M6"

[power]
corner = "SS"
macro_mw = { fakeram7_64x256 = 3.0 }

# Clocks, functional mode
[[timing.clock]]
name = ["dsp_clk"]
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

# Clocks, 1.2 GHz speed grade: the same layout with dsp_clk at 833.3 ps
[[timing.clock]]
name = ["dsp_clk"]
modes = ["fast"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.027]

# Clocks, scan shift
[[timing.clock]]
name = ["dsp_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Outline at RTL freeze: 174.4 x 150.7 um at 54% partition utilization
[[goal]]
figure = "die_area_um2"
max = 26300

# Release 1.1: power of the standard cells and clock tree at the sustained
# workload (1.0: 28.6 mW); the SRAMs' power is fixed and left out
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 25.0
