# Nzega-CHN top level: the specification's limits

kind = "block"
kit = "asap7"
cells = 32000                     # twice the top's planned 16,000

[limits]
ir_drop_pct = 2.0                 # top share of 3% per rail; the partitions hold 1.0%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw = { fakeregfile_32x46 = 1.5, fakeram7_64x28 = 1.5, fakeregfile_64x64 = 1.5, fakeram7_256x32 = 1.5 }

# Clocks, functional mode
[[timing.clock]]
name = ["dsp_clk"]
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# Clocks, 1.2 GHz speed grade: the same layout with dsp_clk at 833.3 ps
[[timing.clock]]
name = ["dsp_clk"]
modes = ["fast"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["hclk"]
modes = ["fast"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# Clocks, scan shift
[[timing.clock]]
name = ["dsp_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# Port budgets, functional mode
[[timing.port]]
name = ["ant*"]
modes = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = ["chan_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# Port budgets, 1.2 GHz speed grade: the chip's delays are absolute
[[timing.port]]
name = ["ant*"]
modes = ["fast"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = ["chan_*"]
modes = ["fast"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["h*"]
modes = ["fast"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# Drive and load, every port and mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Sustained output rate: one sample per cycle is 1.125 Gsps
[[goal]]
figure = "bench_output_samples_per_kcycle"
min = 1000

# Outline at RTL freeze: 392.0 x 326.4 um, 1.2:1, partitions 2x2 around the spine
[[goal]]
figure = "die_area_um2"
max = 128000

# Release 1.1: power of the top's own standard cells and clock trees (1.0:
# 6.7 mW), and of the whole design with each partition at its own sign-off
# power (1.0: 320.4 mW)
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 6.8

[[goal]]
figure = "power_mw"
max = 307
