# ============================================================================
# nzega_chn.toml
# Sign-off configuration of the top level
# ============================================================================

include = "signoff/nzega_chn.limits.toml"
design = "designs/nzega_chn.json"

# The top's DRC reads four copies of the partition in each window
patience = 8

[vars]
build = "build"

[files]
synth = "$build/nzega_chn/synth.v"
def   = "$build/nzega_chn/final.def"
gds   = "$build/nzega_chn/final.gds"

# Partitions, by the views of their own build and its sign-off run
[[macro]]
name   = "split_tree"
lef    = "$build/split_tree/split_tree.lef"
gds    = "$build/split_tree/final.gds"
report = "$build/signoff/split_tree/report.json"
lib    = { slow = "$build/split_tree/split_tree_SS.lib", typical = "$build/split_tree/split_tree_TT.lib", fast = "$build/split_tree/split_tree_FF.lib" }

# Spine memories
[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/nzega_chn/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/nzega_chn/shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Scan ports in functional mode, idle there. The outputs leave the last
# partition's chain at the far end of the die, so they get less.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.2]

# Scan shift: every port has 40% of the 10 ns period from the tester
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ----------------------------------------------------------------------------
# Crossings between hclk and dsp_clk
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request"]
reason = "request level of the four-phase handshake, hclk to dsp_clk, into u_crossing.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.acknowledge"]
reason = "acknowledge level of the four-phase handshake, dsp_clk to hclk, into u_ahb.u_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.command_*"]
reason = "command held in hclk flops from before the request rises until the acknowledge is seen; the dsp_clk end captures it through a clock gate opened by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.ack_error", "u_crossing.ack_data"]
reason = "read data and error held in dsp_clk flops until the request falls; the hclk end takes them only behind the synchronized acknowledge"

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# The synchronizers assert at once and release after two cycles of their own
# clock. In shift mode test_mode bypasses them, which the reset scheme fails,
# so the functional entries are limited to func and shift has its own.
[[crossing]]
scheme = "reset"
from = ["dsp_rst_n"]
modes = ["func"]
reason = "asynchronous chip reset into the dsp_clk reset synchronizer u_dsp_reset_sync"

# hresetn is a synchronous reset in its own domain, timed by its port budget,
# so only its path into the dsp_clk domain is a crossing
[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_crossing.u_hclk_reset_sync.*"]
modes = ["func"]
reason = "AHB reset seen by the dsp_clk domain through u_crossing.u_hclk_reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "dsp_clk reset register seen by the hclk domain through u_ahb.u_dsp_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses u_ahb.u_dsp_reset_sync so that the tester controls the reset; the reset register is held released while the chains shift"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the AHB-Lite subordinate takes a transfer on htrans[1] alone (NONSEQ or SEQ), so IDLE and BUSY need no second bit"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch on hclk where each scan chain passes from its hclk flops to its dsp_clk flops"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; in the RTL scan_en only opens the clock gates"

# Activity for power: the sustained workload's measuring window
[power]
# Each partition draws its own sign-off power (run 10) through the top grid
macro_mw.split_tree = 65.6
workload = "test=workload"
from_ns  = "window_start_ns"
to_ns    = "window_end_ns"

# Supply feed points on the M9 bumps, each at its pad's centre and 6 um in
# from its corners, as the final stage lists them (power_sources.toml)
sources.VDD = [
  ["M9", 45.102, 25.000],
  ["M9", 39.102, 19.000],
  ["M9", 51.102, 19.000],
  ["M9", 39.102, 31.000],
  ["M9", 51.102, 31.000],
  ["M9", 45.102, 75.000],
  ["M9", 39.102, 69.000],
  ["M9", 51.102, 69.000],
  ["M9", 39.102, 81.000],
  ["M9", 51.102, 81.000],
  ["M9", 45.102, 125.000],
  ["M9", 39.102, 119.000],
  ["M9", 51.102, 119.000],
  ["M9", 39.102, 131.000],
  ["M9", 51.102, 131.000],
  ["M9", 45.102, 175.000],
  ["M9", 39.102, 169.000],
  ["M9", 51.102, 169.000],
  ["M9", 39.102, 181.000],
  ["M9", 51.102, 181.000],
  ["M9", 45.102, 225.000],
  ["M9", 39.102, 219.000],
  ["M9", 51.102, 219.000],
  ["M9", 39.102, 231.000],
  ["M9", 51.102, 231.000],
  ["M9", 45.102, 275.000],
  ["M9", 39.102, 269.000],
  ["M9", 51.102, 269.000],
  ["M9", 39.102, 281.000],
  ["M9", 51.102, 281.000],
  ["M9", 95.102, 25.000],
  ["M9", 89.102, 19.000],
  ["M9", 101.102, 19.000],
  ["M9", 89.102, 31.000],
  ["M9", 101.102, 31.000],
  ["M9", 95.102, 75.000],
  ["M9", 89.102, 69.000],
  ["M9", 101.102, 69.000],
  ["M9", 89.102, 81.000],
  ["M9", 101.102, 81.000],
  ["M9", 95.102, 125.000],
  ["M9", 89.102, 119.000],
  ["M9", 101.102, 119.000],
  ["M9", 89.102, 131.000],
  ["M9", 101.102, 131.000],
  ["M9", 95.102, 175.000],
  ["M9", 89.102, 169.000],
  ["M9", 101.102, 169.000],
  ["M9", 89.102, 181.000],
  ["M9", 101.102, 181.000],
  ["M9", 95.102, 225.000],
  ["M9", 89.102, 219.000],
  ["M9", 101.102, 219.000],
  ["M9", 89.102, 231.000],
  ["M9", 101.102, 231.000],
  ["M9", 95.102, 275.000],
  ["M9", 89.102, 269.000],
  ["M9", 101.102, 269.000],
  ["M9", 89.102, 281.000],
  ["M9", 101.102, 281.000],
  ["M9", 145.102, 25.000],
  ["M9", 139.102, 19.000],
  ["M9", 151.102, 19.000],
  ["M9", 139.102, 31.000],
  ["M9", 151.102, 31.000],
  ["M9", 145.102, 75.000],
  ["M9", 139.102, 69.000],
  ["M9", 151.102, 69.000],
  ["M9", 139.102, 81.000],
  ["M9", 151.102, 81.000],
  ["M9", 145.102, 125.000],
  ["M9", 139.102, 119.000],
  ["M9", 151.102, 119.000],
  ["M9", 139.102, 131.000],
  ["M9", 151.102, 131.000],
  ["M9", 145.102, 175.000],
  ["M9", 139.102, 169.000],
  ["M9", 151.102, 169.000],
  ["M9", 139.102, 181.000],
  ["M9", 151.102, 181.000],
  ["M9", 145.102, 225.000],
  ["M9", 139.102, 219.000],
  ["M9", 151.102, 219.000],
  ["M9", 139.102, 231.000],
  ["M9", 151.102, 231.000],
  ["M9", 145.102, 275.000],
  ["M9", 139.102, 269.000],
  ["M9", 151.102, 269.000],
  ["M9", 139.102, 281.000],
  ["M9", 151.102, 281.000],
  ["M9", 170.102, 25.000],
  ["M9", 164.102, 19.000],
  ["M9", 176.102, 19.000],
  ["M9", 164.102, 31.000],
  ["M9", 176.102, 31.000],
  ["M9", 170.102, 75.000],
  ["M9", 164.102, 69.000],
  ["M9", 176.102, 69.000],
  ["M9", 164.102, 81.000],
  ["M9", 176.102, 81.000],
  ["M9", 170.102, 125.000],
  ["M9", 164.102, 119.000],
  ["M9", 176.102, 119.000],
  ["M9", 164.102, 131.000],
  ["M9", 176.102, 131.000],
  ["M9", 170.102, 175.000],
  ["M9", 164.102, 169.000],
  ["M9", 176.102, 169.000],
  ["M9", 164.102, 181.000],
  ["M9", 176.102, 181.000],
  ["M9", 170.102, 225.000],
  ["M9", 164.102, 219.000],
  ["M9", 176.102, 219.000],
  ["M9", 164.102, 231.000],
  ["M9", 176.102, 231.000],
  ["M9", 170.102, 275.000],
  ["M9", 164.102, 269.000],
  ["M9", 176.102, 269.000],
  ["M9", 164.102, 281.000],
  ["M9", 176.102, 281.000],
  ["M9", 195.102, 25.000],
  ["M9", 189.102, 19.000],
  ["M9", 201.102, 19.000],
  ["M9", 189.102, 31.000],
  ["M9", 201.102, 31.000],
  ["M9", 195.102, 75.000],
  ["M9", 189.102, 69.000],
  ["M9", 201.102, 69.000],
  ["M9", 189.102, 81.000],
  ["M9", 201.102, 81.000],
  ["M9", 195.102, 125.000],
  ["M9", 189.102, 119.000],
  ["M9", 201.102, 119.000],
  ["M9", 189.102, 131.000],
  ["M9", 201.102, 131.000],
  ["M9", 195.102, 175.000],
  ["M9", 189.102, 169.000],
  ["M9", 201.102, 169.000],
  ["M9", 189.102, 181.000],
  ["M9", 201.102, 181.000],
  ["M9", 195.102, 225.000],
  ["M9", 189.102, 219.000],
  ["M9", 201.102, 219.000],
  ["M9", 189.102, 231.000],
  ["M9", 201.102, 231.000],
  ["M9", 195.102, 275.000],
  ["M9", 189.102, 269.000],
  ["M9", 201.102, 269.000],
  ["M9", 189.102, 281.000],
  ["M9", 201.102, 281.000],
  ["M9", 220.102, 25.000],
  ["M9", 214.102, 19.000],
  ["M9", 226.102, 19.000],
  ["M9", 214.102, 31.000],
  ["M9", 226.102, 31.000],
  ["M9", 220.102, 75.000],
  ["M9", 214.102, 69.000],
  ["M9", 226.102, 69.000],
  ["M9", 214.102, 81.000],
  ["M9", 226.102, 81.000],
  ["M9", 220.102, 125.000],
  ["M9", 214.102, 119.000],
  ["M9", 226.102, 119.000],
  ["M9", 214.102, 131.000],
  ["M9", 226.102, 131.000],
  ["M9", 220.102, 175.000],
  ["M9", 214.102, 169.000],
  ["M9", 226.102, 169.000],
  ["M9", 214.102, 181.000],
  ["M9", 226.102, 181.000],
  ["M9", 220.102, 225.000],
  ["M9", 214.102, 219.000],
  ["M9", 226.102, 219.000],
  ["M9", 214.102, 231.000],
  ["M9", 226.102, 231.000],
  ["M9", 220.102, 275.000],
  ["M9", 214.102, 269.000],
  ["M9", 226.102, 269.000],
  ["M9", 214.102, 281.000],
  ["M9", 226.102, 281.000],
  ["M9", 245.102, 25.000],
  ["M9", 239.102, 19.000],
  ["M9", 251.102, 19.000],
  ["M9", 239.102, 31.000],
  ["M9", 251.102, 31.000],
  ["M9", 245.102, 75.000],
  ["M9", 239.102, 69.000],
  ["M9", 251.102, 69.000],
  ["M9", 239.102, 81.000],
  ["M9", 251.102, 81.000],
  ["M9", 245.102, 125.000],
  ["M9", 239.102, 119.000],
  ["M9", 251.102, 119.000],
  ["M9", 239.102, 131.000],
  ["M9", 251.102, 131.000],
  ["M9", 245.102, 175.000],
  ["M9", 239.102, 169.000],
  ["M9", 251.102, 169.000],
  ["M9", 239.102, 181.000],
  ["M9", 251.102, 181.000],
  ["M9", 245.102, 225.000],
  ["M9", 239.102, 219.000],
  ["M9", 251.102, 219.000],
  ["M9", 239.102, 231.000],
  ["M9", 251.102, 231.000],
  ["M9", 245.102, 275.000],
  ["M9", 239.102, 269.000],
  ["M9", 251.102, 269.000],
  ["M9", 239.102, 281.000],
  ["M9", 251.102, 281.000],
  ["M9", 295.102, 25.000],
  ["M9", 289.102, 19.000],
  ["M9", 301.102, 19.000],
  ["M9", 289.102, 31.000],
  ["M9", 301.102, 31.000],
  ["M9", 295.102, 75.000],
  ["M9", 289.102, 69.000],
  ["M9", 301.102, 69.000],
  ["M9", 289.102, 81.000],
  ["M9", 301.102, 81.000],
  ["M9", 295.102, 125.000],
  ["M9", 289.102, 119.000],
  ["M9", 301.102, 119.000],
  ["M9", 289.102, 131.000],
  ["M9", 301.102, 131.000],
  ["M9", 295.102, 175.000],
  ["M9", 289.102, 169.000],
  ["M9", 301.102, 169.000],
  ["M9", 289.102, 181.000],
  ["M9", 301.102, 181.000],
  ["M9", 295.102, 225.000],
  ["M9", 289.102, 219.000],
  ["M9", 301.102, 219.000],
  ["M9", 289.102, 231.000],
  ["M9", 301.102, 231.000],
  ["M9", 295.102, 275.000],
  ["M9", 289.102, 269.000],
  ["M9", 301.102, 269.000],
  ["M9", 289.102, 281.000],
  ["M9", 301.102, 281.000],
  ["M9", 345.102, 25.000],
  ["M9", 339.102, 19.000],
  ["M9", 351.102, 19.000],
  ["M9", 339.102, 31.000],
  ["M9", 351.102, 31.000],
  ["M9", 345.102, 75.000],
  ["M9", 339.102, 69.000],
  ["M9", 351.102, 69.000],
  ["M9", 339.102, 81.000],
  ["M9", 351.102, 81.000],
  ["M9", 345.102, 125.000],
  ["M9", 339.102, 119.000],
  ["M9", 351.102, 119.000],
  ["M9", 339.102, 131.000],
  ["M9", 351.102, 131.000],
  ["M9", 345.102, 175.000],
  ["M9", 339.102, 169.000],
  ["M9", 351.102, 169.000],
  ["M9", 339.102, 181.000],
  ["M9", 351.102, 181.000],
  ["M9", 345.102, 225.000],
  ["M9", 339.102, 219.000],
  ["M9", 351.102, 219.000],
  ["M9", 339.102, 231.000],
  ["M9", 351.102, 231.000],
  ["M9", 345.102, 275.000],
  ["M9", 339.102, 269.000],
  ["M9", 351.102, 269.000],
  ["M9", 339.102, 281.000],
  ["M9", 351.102, 281.000],
]
sources.VSS = [
  ["M9", 32.602, 50.000],
  ["M9", 26.602, 44.000],
  ["M9", 38.602, 44.000],
  ["M9", 26.602, 56.000],
  ["M9", 38.602, 56.000],
  ["M9", 32.602, 100.000],
  ["M9", 26.602, 94.000],
  ["M9", 38.602, 94.000],
  ["M9", 26.602, 106.000],
  ["M9", 38.602, 106.000],
  ["M9", 32.602, 150.000],
  ["M9", 26.602, 144.000],
  ["M9", 38.602, 144.000],
  ["M9", 26.602, 156.000],
  ["M9", 38.602, 156.000],
  ["M9", 32.602, 200.000],
  ["M9", 26.602, 194.000],
  ["M9", 38.602, 194.000],
  ["M9", 26.602, 206.000],
  ["M9", 38.602, 206.000],
  ["M9", 32.602, 250.000],
  ["M9", 26.602, 244.000],
  ["M9", 38.602, 244.000],
  ["M9", 26.602, 256.000],
  ["M9", 38.602, 256.000],
  ["M9", 32.602, 300.000],
  ["M9", 26.602, 294.000],
  ["M9", 38.602, 294.000],
  ["M9", 26.602, 306.000],
  ["M9", 38.602, 306.000],
  ["M9", 82.602, 50.000],
  ["M9", 76.602, 44.000],
  ["M9", 88.602, 44.000],
  ["M9", 76.602, 56.000],
  ["M9", 88.602, 56.000],
  ["M9", 82.602, 100.000],
  ["M9", 76.602, 94.000],
  ["M9", 88.602, 94.000],
  ["M9", 76.602, 106.000],
  ["M9", 88.602, 106.000],
  ["M9", 82.602, 150.000],
  ["M9", 76.602, 144.000],
  ["M9", 88.602, 144.000],
  ["M9", 76.602, 156.000],
  ["M9", 88.602, 156.000],
  ["M9", 82.602, 200.000],
  ["M9", 76.602, 194.000],
  ["M9", 88.602, 194.000],
  ["M9", 76.602, 206.000],
  ["M9", 88.602, 206.000],
  ["M9", 82.602, 250.000],
  ["M9", 76.602, 244.000],
  ["M9", 88.602, 244.000],
  ["M9", 76.602, 256.000],
  ["M9", 88.602, 256.000],
  ["M9", 82.602, 300.000],
  ["M9", 76.602, 294.000],
  ["M9", 88.602, 294.000],
  ["M9", 76.602, 306.000],
  ["M9", 88.602, 306.000],
  ["M9", 132.602, 50.000],
  ["M9", 126.602, 44.000],
  ["M9", 138.602, 44.000],
  ["M9", 126.602, 56.000],
  ["M9", 138.602, 56.000],
  ["M9", 132.602, 100.000],
  ["M9", 126.602, 94.000],
  ["M9", 138.602, 94.000],
  ["M9", 126.602, 106.000],
  ["M9", 138.602, 106.000],
  ["M9", 132.602, 150.000],
  ["M9", 126.602, 144.000],
  ["M9", 138.602, 144.000],
  ["M9", 126.602, 156.000],
  ["M9", 138.602, 156.000],
  ["M9", 132.602, 200.000],
  ["M9", 126.602, 194.000],
  ["M9", 138.602, 194.000],
  ["M9", 126.602, 206.000],
  ["M9", 138.602, 206.000],
  ["M9", 132.602, 250.000],
  ["M9", 126.602, 244.000],
  ["M9", 138.602, 244.000],
  ["M9", 126.602, 256.000],
  ["M9", 138.602, 256.000],
  ["M9", 132.602, 300.000],
  ["M9", 126.602, 294.000],
  ["M9", 138.602, 294.000],
  ["M9", 126.602, 306.000],
  ["M9", 138.602, 306.000],
  ["M9", 182.602, 50.000],
  ["M9", 176.602, 44.000],
  ["M9", 188.602, 44.000],
  ["M9", 176.602, 56.000],
  ["M9", 188.602, 56.000],
  ["M9", 182.602, 100.000],
  ["M9", 176.602, 94.000],
  ["M9", 188.602, 94.000],
  ["M9", 176.602, 106.000],
  ["M9", 188.602, 106.000],
  ["M9", 182.602, 150.000],
  ["M9", 176.602, 144.000],
  ["M9", 188.602, 144.000],
  ["M9", 176.602, 156.000],
  ["M9", 188.602, 156.000],
  ["M9", 182.602, 200.000],
  ["M9", 176.602, 194.000],
  ["M9", 188.602, 194.000],
  ["M9", 176.602, 206.000],
  ["M9", 188.602, 206.000],
  ["M9", 182.602, 250.000],
  ["M9", 176.602, 244.000],
  ["M9", 188.602, 244.000],
  ["M9", 176.602, 256.000],
  ["M9", 188.602, 256.000],
  ["M9", 182.602, 300.000],
  ["M9", 176.602, 294.000],
  ["M9", 188.602, 294.000],
  ["M9", 176.602, 306.000],
  ["M9", 188.602, 306.000],
  ["M9", 207.602, 50.000],
  ["M9", 201.602, 44.000],
  ["M9", 213.602, 44.000],
  ["M9", 201.602, 56.000],
  ["M9", 213.602, 56.000],
  ["M9", 207.602, 100.000],
  ["M9", 201.602, 94.000],
  ["M9", 213.602, 94.000],
  ["M9", 201.602, 106.000],
  ["M9", 213.602, 106.000],
  ["M9", 207.602, 150.000],
  ["M9", 201.602, 144.000],
  ["M9", 213.602, 144.000],
  ["M9", 201.602, 156.000],
  ["M9", 213.602, 156.000],
  ["M9", 207.602, 200.000],
  ["M9", 201.602, 194.000],
  ["M9", 213.602, 194.000],
  ["M9", 201.602, 206.000],
  ["M9", 213.602, 206.000],
  ["M9", 207.602, 250.000],
  ["M9", 201.602, 244.000],
  ["M9", 213.602, 244.000],
  ["M9", 201.602, 256.000],
  ["M9", 213.602, 256.000],
  ["M9", 207.602, 300.000],
  ["M9", 201.602, 294.000],
  ["M9", 213.602, 294.000],
  ["M9", 201.602, 306.000],
  ["M9", 213.602, 306.000],
  ["M9", 232.602, 50.000],
  ["M9", 226.602, 44.000],
  ["M9", 238.602, 44.000],
  ["M9", 226.602, 56.000],
  ["M9", 238.602, 56.000],
  ["M9", 232.602, 100.000],
  ["M9", 226.602, 94.000],
  ["M9", 238.602, 94.000],
  ["M9", 226.602, 106.000],
  ["M9", 238.602, 106.000],
  ["M9", 232.602, 150.000],
  ["M9", 226.602, 144.000],
  ["M9", 238.602, 144.000],
  ["M9", 226.602, 156.000],
  ["M9", 238.602, 156.000],
  ["M9", 232.602, 200.000],
  ["M9", 226.602, 194.000],
  ["M9", 238.602, 194.000],
  ["M9", 226.602, 206.000],
  ["M9", 238.602, 206.000],
  ["M9", 232.602, 250.000],
  ["M9", 226.602, 244.000],
  ["M9", 238.602, 244.000],
  ["M9", 226.602, 256.000],
  ["M9", 238.602, 256.000],
  ["M9", 232.602, 300.000],
  ["M9", 226.602, 294.000],
  ["M9", 238.602, 294.000],
  ["M9", 226.602, 306.000],
  ["M9", 238.602, 306.000],
  ["M9", 282.602, 50.000],
  ["M9", 276.602, 44.000],
  ["M9", 288.602, 44.000],
  ["M9", 276.602, 56.000],
  ["M9", 288.602, 56.000],
  ["M9", 282.602, 100.000],
  ["M9", 276.602, 94.000],
  ["M9", 288.602, 94.000],
  ["M9", 276.602, 106.000],
  ["M9", 288.602, 106.000],
  ["M9", 282.602, 150.000],
  ["M9", 276.602, 144.000],
  ["M9", 288.602, 144.000],
  ["M9", 276.602, 156.000],
  ["M9", 288.602, 156.000],
  ["M9", 282.602, 200.000],
  ["M9", 276.602, 194.000],
  ["M9", 288.602, 194.000],
  ["M9", 276.602, 206.000],
  ["M9", 288.602, 206.000],
  ["M9", 282.602, 250.000],
  ["M9", 276.602, 244.000],
  ["M9", 288.602, 244.000],
  ["M9", 276.602, 256.000],
  ["M9", 288.602, 256.000],
  ["M9", 282.602, 300.000],
  ["M9", 276.602, 294.000],
  ["M9", 288.602, 294.000],
  ["M9", 276.602, 306.000],
  ["M9", 288.602, 306.000],
  ["M9", 332.602, 50.000],
  ["M9", 326.602, 44.000],
  ["M9", 338.602, 44.000],
  ["M9", 326.602, 56.000],
  ["M9", 338.602, 56.000],
  ["M9", 332.602, 100.000],
  ["M9", 326.602, 94.000],
  ["M9", 338.602, 94.000],
  ["M9", 326.602, 106.000],
  ["M9", 338.602, 106.000],
  ["M9", 332.602, 150.000],
  ["M9", 326.602, 144.000],
  ["M9", 338.602, 144.000],
  ["M9", 326.602, 156.000],
  ["M9", 338.602, 156.000],
  ["M9", 332.602, 200.000],
  ["M9", 326.602, 194.000],
  ["M9", 338.602, 194.000],
  ["M9", 326.602, 206.000],
  ["M9", 338.602, 206.000],
  ["M9", 332.602, 250.000],
  ["M9", 326.602, 244.000],
  ["M9", 338.602, 244.000],
  ["M9", 326.602, 256.000],
  ["M9", 338.602, 256.000],
  ["M9", 332.602, 300.000],
  ["M9", 326.602, 294.000],
  ["M9", 338.602, 294.000],
  ["M9", 326.602, 306.000],
  ["M9", 338.602, 306.000],
]
