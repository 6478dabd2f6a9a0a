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
# Scan ports in functional mode, idle there. The inputs feed u_tree0 on
# dsp_clk and keep the partition's own budget less the wire to it; the
# outputs leave the top's hclk flops and take the AHB budget.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 1.1]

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
reason = "lockup latch on dsp_clk, transparent while it is low, where each scan chain passes from its dsp_clk flops to its hclk flops"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, and the top's own segment ends each chain at scan_out; in the RTL scan_en only opens the clock gates and scan_out is tied low"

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
  ["M9", 45.372, 25.000],
  ["M9", 39.372, 19.000],
  ["M9", 51.372, 19.000],
  ["M9", 39.372, 31.000],
  ["M9", 51.372, 31.000],
  ["M9", 45.372, 75.000],
  ["M9", 39.372, 69.000],
  ["M9", 51.372, 69.000],
  ["M9", 39.372, 81.000],
  ["M9", 51.372, 81.000],
  ["M9", 45.372, 125.000],
  ["M9", 39.372, 119.000],
  ["M9", 51.372, 119.000],
  ["M9", 39.372, 131.000],
  ["M9", 51.372, 131.000],
  ["M9", 45.372, 175.000],
  ["M9", 39.372, 169.000],
  ["M9", 51.372, 169.000],
  ["M9", 39.372, 181.000],
  ["M9", 51.372, 181.000],
  ["M9", 45.372, 225.000],
  ["M9", 39.372, 219.000],
  ["M9", 51.372, 219.000],
  ["M9", 39.372, 231.000],
  ["M9", 51.372, 231.000],
  ["M9", 45.372, 275.000],
  ["M9", 39.372, 269.000],
  ["M9", 51.372, 269.000],
  ["M9", 39.372, 281.000],
  ["M9", 51.372, 281.000],
  ["M9", 95.372, 25.000],
  ["M9", 89.372, 19.000],
  ["M9", 101.372, 19.000],
  ["M9", 89.372, 31.000],
  ["M9", 101.372, 31.000],
  ["M9", 95.372, 75.000],
  ["M9", 89.372, 69.000],
  ["M9", 101.372, 69.000],
  ["M9", 89.372, 81.000],
  ["M9", 101.372, 81.000],
  ["M9", 95.372, 125.000],
  ["M9", 89.372, 119.000],
  ["M9", 101.372, 119.000],
  ["M9", 89.372, 131.000],
  ["M9", 101.372, 131.000],
  ["M9", 95.372, 175.000],
  ["M9", 89.372, 169.000],
  ["M9", 101.372, 169.000],
  ["M9", 89.372, 181.000],
  ["M9", 101.372, 181.000],
  ["M9", 95.372, 225.000],
  ["M9", 89.372, 219.000],
  ["M9", 101.372, 219.000],
  ["M9", 89.372, 231.000],
  ["M9", 101.372, 231.000],
  ["M9", 95.372, 275.000],
  ["M9", 89.372, 269.000],
  ["M9", 101.372, 269.000],
  ["M9", 89.372, 281.000],
  ["M9", 101.372, 281.000],
  ["M9", 145.372, 25.000],
  ["M9", 139.372, 19.000],
  ["M9", 151.372, 19.000],
  ["M9", 139.372, 31.000],
  ["M9", 151.372, 31.000],
  ["M9", 145.372, 75.000],
  ["M9", 139.372, 69.000],
  ["M9", 151.372, 69.000],
  ["M9", 139.372, 81.000],
  ["M9", 151.372, 81.000],
  ["M9", 145.372, 125.000],
  ["M9", 139.372, 119.000],
  ["M9", 151.372, 119.000],
  ["M9", 139.372, 131.000],
  ["M9", 151.372, 131.000],
  ["M9", 145.372, 175.000],
  ["M9", 139.372, 169.000],
  ["M9", 151.372, 169.000],
  ["M9", 139.372, 181.000],
  ["M9", 151.372, 181.000],
  ["M9", 145.372, 225.000],
  ["M9", 139.372, 219.000],
  ["M9", 151.372, 219.000],
  ["M9", 139.372, 231.000],
  ["M9", 151.372, 231.000],
  ["M9", 145.372, 275.000],
  ["M9", 139.372, 269.000],
  ["M9", 151.372, 269.000],
  ["M9", 139.372, 281.000],
  ["M9", 151.372, 281.000],
  ["M9", 170.372, 25.000],
  ["M9", 164.372, 19.000],
  ["M9", 176.372, 19.000],
  ["M9", 164.372, 31.000],
  ["M9", 176.372, 31.000],
  ["M9", 170.372, 75.000],
  ["M9", 164.372, 69.000],
  ["M9", 176.372, 69.000],
  ["M9", 164.372, 81.000],
  ["M9", 176.372, 81.000],
  ["M9", 170.372, 125.000],
  ["M9", 164.372, 119.000],
  ["M9", 176.372, 119.000],
  ["M9", 164.372, 131.000],
  ["M9", 176.372, 131.000],
  ["M9", 170.372, 175.000],
  ["M9", 164.372, 169.000],
  ["M9", 176.372, 169.000],
  ["M9", 164.372, 181.000],
  ["M9", 176.372, 181.000],
  ["M9", 170.372, 225.000],
  ["M9", 164.372, 219.000],
  ["M9", 176.372, 219.000],
  ["M9", 164.372, 231.000],
  ["M9", 176.372, 231.000],
  ["M9", 170.372, 275.000],
  ["M9", 164.372, 269.000],
  ["M9", 176.372, 269.000],
  ["M9", 164.372, 281.000],
  ["M9", 176.372, 281.000],
  ["M9", 195.372, 25.000],
  ["M9", 189.372, 19.000],
  ["M9", 201.372, 19.000],
  ["M9", 189.372, 31.000],
  ["M9", 201.372, 31.000],
  ["M9", 195.372, 75.000],
  ["M9", 189.372, 69.000],
  ["M9", 201.372, 69.000],
  ["M9", 189.372, 81.000],
  ["M9", 201.372, 81.000],
  ["M9", 195.372, 125.000],
  ["M9", 189.372, 119.000],
  ["M9", 201.372, 119.000],
  ["M9", 189.372, 131.000],
  ["M9", 201.372, 131.000],
  ["M9", 195.372, 175.000],
  ["M9", 189.372, 169.000],
  ["M9", 201.372, 169.000],
  ["M9", 189.372, 181.000],
  ["M9", 201.372, 181.000],
  ["M9", 195.372, 225.000],
  ["M9", 189.372, 219.000],
  ["M9", 201.372, 219.000],
  ["M9", 189.372, 231.000],
  ["M9", 201.372, 231.000],
  ["M9", 195.372, 275.000],
  ["M9", 189.372, 269.000],
  ["M9", 201.372, 269.000],
  ["M9", 189.372, 281.000],
  ["M9", 201.372, 281.000],
  ["M9", 220.372, 25.000],
  ["M9", 214.372, 19.000],
  ["M9", 226.372, 19.000],
  ["M9", 214.372, 31.000],
  ["M9", 226.372, 31.000],
  ["M9", 220.372, 75.000],
  ["M9", 214.372, 69.000],
  ["M9", 226.372, 69.000],
  ["M9", 214.372, 81.000],
  ["M9", 226.372, 81.000],
  ["M9", 220.372, 125.000],
  ["M9", 214.372, 119.000],
  ["M9", 226.372, 119.000],
  ["M9", 214.372, 131.000],
  ["M9", 226.372, 131.000],
  ["M9", 220.372, 175.000],
  ["M9", 214.372, 169.000],
  ["M9", 226.372, 169.000],
  ["M9", 214.372, 181.000],
  ["M9", 226.372, 181.000],
  ["M9", 220.372, 225.000],
  ["M9", 214.372, 219.000],
  ["M9", 226.372, 219.000],
  ["M9", 214.372, 231.000],
  ["M9", 226.372, 231.000],
  ["M9", 220.372, 275.000],
  ["M9", 214.372, 269.000],
  ["M9", 226.372, 269.000],
  ["M9", 214.372, 281.000],
  ["M9", 226.372, 281.000],
  ["M9", 245.372, 25.000],
  ["M9", 239.372, 19.000],
  ["M9", 251.372, 19.000],
  ["M9", 239.372, 31.000],
  ["M9", 251.372, 31.000],
  ["M9", 245.372, 75.000],
  ["M9", 239.372, 69.000],
  ["M9", 251.372, 69.000],
  ["M9", 239.372, 81.000],
  ["M9", 251.372, 81.000],
  ["M9", 245.372, 125.000],
  ["M9", 239.372, 119.000],
  ["M9", 251.372, 119.000],
  ["M9", 239.372, 131.000],
  ["M9", 251.372, 131.000],
  ["M9", 245.372, 175.000],
  ["M9", 239.372, 169.000],
  ["M9", 251.372, 169.000],
  ["M9", 239.372, 181.000],
  ["M9", 251.372, 181.000],
  ["M9", 245.372, 225.000],
  ["M9", 239.372, 219.000],
  ["M9", 251.372, 219.000],
  ["M9", 239.372, 231.000],
  ["M9", 251.372, 231.000],
  ["M9", 245.372, 275.000],
  ["M9", 239.372, 269.000],
  ["M9", 251.372, 269.000],
  ["M9", 239.372, 281.000],
  ["M9", 251.372, 281.000],
  ["M9", 295.372, 25.000],
  ["M9", 289.372, 19.000],
  ["M9", 301.372, 19.000],
  ["M9", 289.372, 31.000],
  ["M9", 301.372, 31.000],
  ["M9", 295.372, 75.000],
  ["M9", 289.372, 69.000],
  ["M9", 301.372, 69.000],
  ["M9", 289.372, 81.000],
  ["M9", 301.372, 81.000],
  ["M9", 295.372, 125.000],
  ["M9", 289.372, 119.000],
  ["M9", 301.372, 119.000],
  ["M9", 289.372, 131.000],
  ["M9", 301.372, 131.000],
  ["M9", 295.372, 175.000],
  ["M9", 289.372, 169.000],
  ["M9", 301.372, 169.000],
  ["M9", 289.372, 181.000],
  ["M9", 301.372, 181.000],
  ["M9", 295.372, 225.000],
  ["M9", 289.372, 219.000],
  ["M9", 301.372, 219.000],
  ["M9", 289.372, 231.000],
  ["M9", 301.372, 231.000],
  ["M9", 295.372, 275.000],
  ["M9", 289.372, 269.000],
  ["M9", 301.372, 269.000],
  ["M9", 289.372, 281.000],
  ["M9", 301.372, 281.000],
  ["M9", 345.372, 25.000],
  ["M9", 339.372, 19.000],
  ["M9", 351.372, 19.000],
  ["M9", 339.372, 31.000],
  ["M9", 351.372, 31.000],
  ["M9", 345.372, 75.000],
  ["M9", 339.372, 69.000],
  ["M9", 351.372, 69.000],
  ["M9", 339.372, 81.000],
  ["M9", 351.372, 81.000],
  ["M9", 345.372, 125.000],
  ["M9", 339.372, 119.000],
  ["M9", 351.372, 119.000],
  ["M9", 339.372, 131.000],
  ["M9", 351.372, 131.000],
  ["M9", 345.372, 175.000],
  ["M9", 339.372, 169.000],
  ["M9", 351.372, 169.000],
  ["M9", 339.372, 181.000],
  ["M9", 351.372, 181.000],
  ["M9", 345.372, 225.000],
  ["M9", 339.372, 219.000],
  ["M9", 351.372, 219.000],
  ["M9", 339.372, 231.000],
  ["M9", 351.372, 231.000],
  ["M9", 345.372, 275.000],
  ["M9", 339.372, 269.000],
  ["M9", 351.372, 269.000],
  ["M9", 339.372, 281.000],
  ["M9", 351.372, 281.000],
]
sources.VSS = [
  ["M9", 32.872, 50.000],
  ["M9", 26.872, 44.000],
  ["M9", 38.872, 44.000],
  ["M9", 26.872, 56.000],
  ["M9", 38.872, 56.000],
  ["M9", 32.872, 100.000],
  ["M9", 26.872, 94.000],
  ["M9", 38.872, 94.000],
  ["M9", 26.872, 106.000],
  ["M9", 38.872, 106.000],
  ["M9", 32.872, 150.000],
  ["M9", 26.872, 144.000],
  ["M9", 38.872, 144.000],
  ["M9", 26.872, 156.000],
  ["M9", 38.872, 156.000],
  ["M9", 32.872, 200.000],
  ["M9", 26.872, 194.000],
  ["M9", 38.872, 194.000],
  ["M9", 26.872, 206.000],
  ["M9", 38.872, 206.000],
  ["M9", 32.872, 250.000],
  ["M9", 26.872, 244.000],
  ["M9", 38.872, 244.000],
  ["M9", 26.872, 256.000],
  ["M9", 38.872, 256.000],
  ["M9", 32.872, 300.000],
  ["M9", 26.872, 294.000],
  ["M9", 38.872, 294.000],
  ["M9", 26.872, 306.000],
  ["M9", 38.872, 306.000],
  ["M9", 82.872, 50.000],
  ["M9", 76.872, 44.000],
  ["M9", 88.872, 44.000],
  ["M9", 76.872, 56.000],
  ["M9", 88.872, 56.000],
  ["M9", 82.872, 100.000],
  ["M9", 76.872, 94.000],
  ["M9", 88.872, 94.000],
  ["M9", 76.872, 106.000],
  ["M9", 88.872, 106.000],
  ["M9", 82.872, 150.000],
  ["M9", 76.872, 144.000],
  ["M9", 88.872, 144.000],
  ["M9", 76.872, 156.000],
  ["M9", 88.872, 156.000],
  ["M9", 82.872, 200.000],
  ["M9", 76.872, 194.000],
  ["M9", 88.872, 194.000],
  ["M9", 76.872, 206.000],
  ["M9", 88.872, 206.000],
  ["M9", 82.872, 250.000],
  ["M9", 76.872, 244.000],
  ["M9", 88.872, 244.000],
  ["M9", 76.872, 256.000],
  ["M9", 88.872, 256.000],
  ["M9", 82.872, 300.000],
  ["M9", 76.872, 294.000],
  ["M9", 88.872, 294.000],
  ["M9", 76.872, 306.000],
  ["M9", 88.872, 306.000],
  ["M9", 132.872, 50.000],
  ["M9", 126.872, 44.000],
  ["M9", 138.872, 44.000],
  ["M9", 126.872, 56.000],
  ["M9", 138.872, 56.000],
  ["M9", 132.872, 100.000],
  ["M9", 126.872, 94.000],
  ["M9", 138.872, 94.000],
  ["M9", 126.872, 106.000],
  ["M9", 138.872, 106.000],
  ["M9", 132.872, 150.000],
  ["M9", 126.872, 144.000],
  ["M9", 138.872, 144.000],
  ["M9", 126.872, 156.000],
  ["M9", 138.872, 156.000],
  ["M9", 132.872, 200.000],
  ["M9", 126.872, 194.000],
  ["M9", 138.872, 194.000],
  ["M9", 126.872, 206.000],
  ["M9", 138.872, 206.000],
  ["M9", 132.872, 250.000],
  ["M9", 126.872, 244.000],
  ["M9", 138.872, 244.000],
  ["M9", 126.872, 256.000],
  ["M9", 138.872, 256.000],
  ["M9", 132.872, 300.000],
  ["M9", 126.872, 294.000],
  ["M9", 138.872, 294.000],
  ["M9", 126.872, 306.000],
  ["M9", 138.872, 306.000],
  ["M9", 182.872, 50.000],
  ["M9", 176.872, 44.000],
  ["M9", 188.872, 44.000],
  ["M9", 176.872, 56.000],
  ["M9", 188.872, 56.000],
  ["M9", 182.872, 100.000],
  ["M9", 176.872, 94.000],
  ["M9", 188.872, 94.000],
  ["M9", 176.872, 106.000],
  ["M9", 188.872, 106.000],
  ["M9", 182.872, 150.000],
  ["M9", 176.872, 144.000],
  ["M9", 188.872, 144.000],
  ["M9", 176.872, 156.000],
  ["M9", 188.872, 156.000],
  ["M9", 182.872, 200.000],
  ["M9", 176.872, 194.000],
  ["M9", 188.872, 194.000],
  ["M9", 176.872, 206.000],
  ["M9", 188.872, 206.000],
  ["M9", 182.872, 250.000],
  ["M9", 176.872, 244.000],
  ["M9", 188.872, 244.000],
  ["M9", 176.872, 256.000],
  ["M9", 188.872, 256.000],
  ["M9", 182.872, 300.000],
  ["M9", 176.872, 294.000],
  ["M9", 188.872, 294.000],
  ["M9", 176.872, 306.000],
  ["M9", 188.872, 306.000],
  ["M9", 207.872, 50.000],
  ["M9", 201.872, 44.000],
  ["M9", 213.872, 44.000],
  ["M9", 201.872, 56.000],
  ["M9", 213.872, 56.000],
  ["M9", 207.872, 100.000],
  ["M9", 201.872, 94.000],
  ["M9", 213.872, 94.000],
  ["M9", 201.872, 106.000],
  ["M9", 213.872, 106.000],
  ["M9", 207.872, 150.000],
  ["M9", 201.872, 144.000],
  ["M9", 213.872, 144.000],
  ["M9", 201.872, 156.000],
  ["M9", 213.872, 156.000],
  ["M9", 207.872, 200.000],
  ["M9", 201.872, 194.000],
  ["M9", 213.872, 194.000],
  ["M9", 201.872, 206.000],
  ["M9", 213.872, 206.000],
  ["M9", 207.872, 250.000],
  ["M9", 201.872, 244.000],
  ["M9", 213.872, 244.000],
  ["M9", 201.872, 256.000],
  ["M9", 213.872, 256.000],
  ["M9", 207.872, 300.000],
  ["M9", 201.872, 294.000],
  ["M9", 213.872, 294.000],
  ["M9", 201.872, 306.000],
  ["M9", 213.872, 306.000],
  ["M9", 232.872, 50.000],
  ["M9", 226.872, 44.000],
  ["M9", 238.872, 44.000],
  ["M9", 226.872, 56.000],
  ["M9", 238.872, 56.000],
  ["M9", 232.872, 100.000],
  ["M9", 226.872, 94.000],
  ["M9", 238.872, 94.000],
  ["M9", 226.872, 106.000],
  ["M9", 238.872, 106.000],
  ["M9", 232.872, 150.000],
  ["M9", 226.872, 144.000],
  ["M9", 238.872, 144.000],
  ["M9", 226.872, 156.000],
  ["M9", 238.872, 156.000],
  ["M9", 232.872, 200.000],
  ["M9", 226.872, 194.000],
  ["M9", 238.872, 194.000],
  ["M9", 226.872, 206.000],
  ["M9", 238.872, 206.000],
  ["M9", 232.872, 250.000],
  ["M9", 226.872, 244.000],
  ["M9", 238.872, 244.000],
  ["M9", 226.872, 256.000],
  ["M9", 238.872, 256.000],
  ["M9", 232.872, 300.000],
  ["M9", 226.872, 294.000],
  ["M9", 238.872, 294.000],
  ["M9", 226.872, 306.000],
  ["M9", 238.872, 306.000],
  ["M9", 282.872, 50.000],
  ["M9", 276.872, 44.000],
  ["M9", 288.872, 44.000],
  ["M9", 276.872, 56.000],
  ["M9", 288.872, 56.000],
  ["M9", 282.872, 100.000],
  ["M9", 276.872, 94.000],
  ["M9", 288.872, 94.000],
  ["M9", 276.872, 106.000],
  ["M9", 288.872, 106.000],
  ["M9", 282.872, 150.000],
  ["M9", 276.872, 144.000],
  ["M9", 288.872, 144.000],
  ["M9", 276.872, 156.000],
  ["M9", 288.872, 156.000],
  ["M9", 282.872, 200.000],
  ["M9", 276.872, 194.000],
  ["M9", 288.872, 194.000],
  ["M9", 276.872, 206.000],
  ["M9", 288.872, 206.000],
  ["M9", 282.872, 250.000],
  ["M9", 276.872, 244.000],
  ["M9", 288.872, 244.000],
  ["M9", 276.872, 256.000],
  ["M9", 288.872, 256.000],
  ["M9", 282.872, 300.000],
  ["M9", 276.872, 294.000],
  ["M9", 288.872, 294.000],
  ["M9", 276.872, 306.000],
  ["M9", 288.872, 306.000],
  ["M9", 332.872, 50.000],
  ["M9", 326.872, 44.000],
  ["M9", 338.872, 44.000],
  ["M9", 326.872, 56.000],
  ["M9", 338.872, 56.000],
  ["M9", 332.872, 100.000],
  ["M9", 326.872, 94.000],
  ["M9", 338.872, 94.000],
  ["M9", 326.872, 106.000],
  ["M9", 338.872, 106.000],
  ["M9", 332.872, 150.000],
  ["M9", 326.872, 144.000],
  ["M9", 338.872, 144.000],
  ["M9", 326.872, 156.000],
  ["M9", 338.872, 156.000],
  ["M9", 332.872, 200.000],
  ["M9", 326.872, 194.000],
  ["M9", 338.872, 194.000],
  ["M9", 326.872, 206.000],
  ["M9", 338.872, 206.000],
  ["M9", 332.872, 250.000],
  ["M9", 326.872, 244.000],
  ["M9", 338.872, 244.000],
  ["M9", 326.872, 256.000],
  ["M9", 338.872, 256.000],
  ["M9", 332.872, 300.000],
  ["M9", 326.872, 294.000],
  ["M9", 338.872, 294.000],
  ["M9", 326.872, 306.000],
  ["M9", 338.872, 306.000],
]
