# ============================================================================
# nzega_chn.toml
# Sign-off configuration of the top level
# ============================================================================

include = "signoff/nzega_chn.limits.toml"
design = "designs/nzega_chn.json"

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
workload = "test=workload"
from_ns  = "window_start_ns"
to_ns    = "window_end_ns"

# Supply feed points on the M9 bumps, each at its pad's centre and 6 um in
# from its corners, as the final stage lists them (power_sources.toml)
sources.VDD = [
  ["M9", 17.500, 25.000],
  ["M9", 11.500, 19.000],
  ["M9", 23.500, 19.000],
  ["M9", 11.500, 31.000],
  ["M9", 23.500, 31.000],
  ["M9", 17.500, 75.000],
  ["M9", 11.500, 69.000],
  ["M9", 23.500, 69.000],
  ["M9", 11.500, 81.000],
  ["M9", 23.500, 81.000],
  ["M9", 17.500, 125.000],
  ["M9", 11.500, 119.000],
  ["M9", 23.500, 119.000],
  ["M9", 11.500, 131.000],
  ["M9", 23.500, 131.000],
  ["M9", 17.500, 175.000],
  ["M9", 11.500, 169.000],
  ["M9", 23.500, 169.000],
  ["M9", 11.500, 181.000],
  ["M9", 23.500, 181.000],
  ["M9", 17.500, 225.000],
  ["M9", 11.500, 219.000],
  ["M9", 23.500, 219.000],
  ["M9", 11.500, 231.000],
  ["M9", 23.500, 231.000],
  ["M9", 17.500, 275.000],
  ["M9", 11.500, 269.000],
  ["M9", 23.500, 269.000],
  ["M9", 11.500, 281.000],
  ["M9", 23.500, 281.000],
  ["M9", 67.500, 25.000],
  ["M9", 61.500, 19.000],
  ["M9", 73.500, 19.000],
  ["M9", 61.500, 31.000],
  ["M9", 73.500, 31.000],
  ["M9", 67.500, 75.000],
  ["M9", 61.500, 69.000],
  ["M9", 73.500, 69.000],
  ["M9", 61.500, 81.000],
  ["M9", 73.500, 81.000],
  ["M9", 67.500, 125.000],
  ["M9", 61.500, 119.000],
  ["M9", 73.500, 119.000],
  ["M9", 61.500, 131.000],
  ["M9", 73.500, 131.000],
  ["M9", 67.500, 175.000],
  ["M9", 61.500, 169.000],
  ["M9", 73.500, 169.000],
  ["M9", 61.500, 181.000],
  ["M9", 73.500, 181.000],
  ["M9", 67.500, 225.000],
  ["M9", 61.500, 219.000],
  ["M9", 73.500, 219.000],
  ["M9", 61.500, 231.000],
  ["M9", 73.500, 231.000],
  ["M9", 67.500, 275.000],
  ["M9", 61.500, 269.000],
  ["M9", 73.500, 269.000],
  ["M9", 61.500, 281.000],
  ["M9", 73.500, 281.000],
  ["M9", 117.500, 25.000],
  ["M9", 111.500, 19.000],
  ["M9", 123.500, 19.000],
  ["M9", 111.500, 31.000],
  ["M9", 123.500, 31.000],
  ["M9", 117.500, 75.000],
  ["M9", 111.500, 69.000],
  ["M9", 123.500, 69.000],
  ["M9", 111.500, 81.000],
  ["M9", 123.500, 81.000],
  ["M9", 117.500, 125.000],
  ["M9", 111.500, 119.000],
  ["M9", 123.500, 119.000],
  ["M9", 111.500, 131.000],
  ["M9", 123.500, 131.000],
  ["M9", 117.500, 175.000],
  ["M9", 111.500, 169.000],
  ["M9", 123.500, 169.000],
  ["M9", 111.500, 181.000],
  ["M9", 123.500, 181.000],
  ["M9", 117.500, 225.000],
  ["M9", 111.500, 219.000],
  ["M9", 123.500, 219.000],
  ["M9", 111.500, 231.000],
  ["M9", 123.500, 231.000],
  ["M9", 117.500, 275.000],
  ["M9", 111.500, 269.000],
  ["M9", 123.500, 269.000],
  ["M9", 111.500, 281.000],
  ["M9", 123.500, 281.000],
  ["M9", 167.500, 25.000],
  ["M9", 161.500, 19.000],
  ["M9", 173.500, 19.000],
  ["M9", 161.500, 31.000],
  ["M9", 173.500, 31.000],
  ["M9", 167.500, 75.000],
  ["M9", 161.500, 69.000],
  ["M9", 173.500, 69.000],
  ["M9", 161.500, 81.000],
  ["M9", 173.500, 81.000],
  ["M9", 167.500, 125.000],
  ["M9", 161.500, 119.000],
  ["M9", 173.500, 119.000],
  ["M9", 161.500, 131.000],
  ["M9", 173.500, 131.000],
  ["M9", 167.500, 175.000],
  ["M9", 161.500, 169.000],
  ["M9", 173.500, 169.000],
  ["M9", 161.500, 181.000],
  ["M9", 173.500, 181.000],
  ["M9", 167.500, 225.000],
  ["M9", 161.500, 219.000],
  ["M9", 173.500, 219.000],
  ["M9", 161.500, 231.000],
  ["M9", 173.500, 231.000],
  ["M9", 167.500, 275.000],
  ["M9", 161.500, 269.000],
  ["M9", 173.500, 269.000],
  ["M9", 161.500, 281.000],
  ["M9", 173.500, 281.000],
  ["M9", 217.500, 25.000],
  ["M9", 211.500, 19.000],
  ["M9", 223.500, 19.000],
  ["M9", 211.500, 31.000],
  ["M9", 223.500, 31.000],
  ["M9", 217.500, 75.000],
  ["M9", 211.500, 69.000],
  ["M9", 223.500, 69.000],
  ["M9", 211.500, 81.000],
  ["M9", 223.500, 81.000],
  ["M9", 217.500, 125.000],
  ["M9", 211.500, 119.000],
  ["M9", 223.500, 119.000],
  ["M9", 211.500, 131.000],
  ["M9", 223.500, 131.000],
  ["M9", 217.500, 175.000],
  ["M9", 211.500, 169.000],
  ["M9", 223.500, 169.000],
  ["M9", 211.500, 181.000],
  ["M9", 223.500, 181.000],
  ["M9", 217.500, 225.000],
  ["M9", 211.500, 219.000],
  ["M9", 223.500, 219.000],
  ["M9", 211.500, 231.000],
  ["M9", 223.500, 231.000],
  ["M9", 217.500, 275.000],
  ["M9", 211.500, 269.000],
  ["M9", 223.500, 269.000],
  ["M9", 211.500, 281.000],
  ["M9", 223.500, 281.000],
  ["M9", 267.500, 25.000],
  ["M9", 261.500, 19.000],
  ["M9", 273.500, 19.000],
  ["M9", 261.500, 31.000],
  ["M9", 273.500, 31.000],
  ["M9", 267.500, 75.000],
  ["M9", 261.500, 69.000],
  ["M9", 273.500, 69.000],
  ["M9", 261.500, 81.000],
  ["M9", 273.500, 81.000],
  ["M9", 267.500, 125.000],
  ["M9", 261.500, 119.000],
  ["M9", 273.500, 119.000],
  ["M9", 261.500, 131.000],
  ["M9", 273.500, 131.000],
  ["M9", 267.500, 175.000],
  ["M9", 261.500, 169.000],
  ["M9", 273.500, 169.000],
  ["M9", 261.500, 181.000],
  ["M9", 273.500, 181.000],
  ["M9", 267.500, 225.000],
  ["M9", 261.500, 219.000],
  ["M9", 273.500, 219.000],
  ["M9", 261.500, 231.000],
  ["M9", 273.500, 231.000],
  ["M9", 267.500, 275.000],
  ["M9", 261.500, 269.000],
  ["M9", 273.500, 269.000],
  ["M9", 261.500, 281.000],
  ["M9", 273.500, 281.000],
  ["M9", 317.500, 25.000],
  ["M9", 311.500, 19.000],
  ["M9", 323.500, 19.000],
  ["M9", 311.500, 31.000],
  ["M9", 323.500, 31.000],
  ["M9", 317.500, 75.000],
  ["M9", 311.500, 69.000],
  ["M9", 323.500, 69.000],
  ["M9", 311.500, 81.000],
  ["M9", 323.500, 81.000],
  ["M9", 317.500, 125.000],
  ["M9", 311.500, 119.000],
  ["M9", 323.500, 119.000],
  ["M9", 311.500, 131.000],
  ["M9", 323.500, 131.000],
  ["M9", 317.500, 175.000],
  ["M9", 311.500, 169.000],
  ["M9", 323.500, 169.000],
  ["M9", 311.500, 181.000],
  ["M9", 323.500, 181.000],
  ["M9", 317.500, 225.000],
  ["M9", 311.500, 219.000],
  ["M9", 323.500, 219.000],
  ["M9", 311.500, 231.000],
  ["M9", 323.500, 231.000],
  ["M9", 317.500, 275.000],
  ["M9", 311.500, 269.000],
  ["M9", 323.500, 269.000],
  ["M9", 311.500, 281.000],
  ["M9", 323.500, 281.000],
  ["M9", 367.500, 25.000],
  ["M9", 361.500, 19.000],
  ["M9", 373.500, 19.000],
  ["M9", 361.500, 31.000],
  ["M9", 373.500, 31.000],
  ["M9", 367.500, 75.000],
  ["M9", 361.500, 69.000],
  ["M9", 373.500, 69.000],
  ["M9", 361.500, 81.000],
  ["M9", 373.500, 81.000],
  ["M9", 367.500, 125.000],
  ["M9", 361.500, 119.000],
  ["M9", 373.500, 119.000],
  ["M9", 361.500, 131.000],
  ["M9", 373.500, 131.000],
  ["M9", 367.500, 175.000],
  ["M9", 361.500, 169.000],
  ["M9", 373.500, 169.000],
  ["M9", 361.500, 181.000],
  ["M9", 373.500, 181.000],
  ["M9", 367.500, 225.000],
  ["M9", 361.500, 219.000],
  ["M9", 373.500, 219.000],
  ["M9", 361.500, 231.000],
  ["M9", 373.500, 231.000],
  ["M9", 367.500, 275.000],
  ["M9", 361.500, 269.000],
  ["M9", 373.500, 269.000],
  ["M9", 361.500, 281.000],
  ["M9", 373.500, 281.000],
]
sources.VSS = [
  ["M9", 30.000, 50.000],
  ["M9", 24.000, 44.000],
  ["M9", 36.000, 44.000],
  ["M9", 24.000, 56.000],
  ["M9", 36.000, 56.000],
  ["M9", 30.000, 100.000],
  ["M9", 24.000, 94.000],
  ["M9", 36.000, 94.000],
  ["M9", 24.000, 106.000],
  ["M9", 36.000, 106.000],
  ["M9", 30.000, 150.000],
  ["M9", 24.000, 144.000],
  ["M9", 36.000, 144.000],
  ["M9", 24.000, 156.000],
  ["M9", 36.000, 156.000],
  ["M9", 30.000, 200.000],
  ["M9", 24.000, 194.000],
  ["M9", 36.000, 194.000],
  ["M9", 24.000, 206.000],
  ["M9", 36.000, 206.000],
  ["M9", 30.000, 250.000],
  ["M9", 24.000, 244.000],
  ["M9", 36.000, 244.000],
  ["M9", 24.000, 256.000],
  ["M9", 36.000, 256.000],
  ["M9", 30.000, 300.000],
  ["M9", 24.000, 294.000],
  ["M9", 36.000, 294.000],
  ["M9", 24.000, 306.000],
  ["M9", 36.000, 306.000],
  ["M9", 80.000, 50.000],
  ["M9", 74.000, 44.000],
  ["M9", 86.000, 44.000],
  ["M9", 74.000, 56.000],
  ["M9", 86.000, 56.000],
  ["M9", 80.000, 100.000],
  ["M9", 74.000, 94.000],
  ["M9", 86.000, 94.000],
  ["M9", 74.000, 106.000],
  ["M9", 86.000, 106.000],
  ["M9", 80.000, 150.000],
  ["M9", 74.000, 144.000],
  ["M9", 86.000, 144.000],
  ["M9", 74.000, 156.000],
  ["M9", 86.000, 156.000],
  ["M9", 80.000, 200.000],
  ["M9", 74.000, 194.000],
  ["M9", 86.000, 194.000],
  ["M9", 74.000, 206.000],
  ["M9", 86.000, 206.000],
  ["M9", 80.000, 250.000],
  ["M9", 74.000, 244.000],
  ["M9", 86.000, 244.000],
  ["M9", 74.000, 256.000],
  ["M9", 86.000, 256.000],
  ["M9", 80.000, 300.000],
  ["M9", 74.000, 294.000],
  ["M9", 86.000, 294.000],
  ["M9", 74.000, 306.000],
  ["M9", 86.000, 306.000],
  ["M9", 130.000, 50.000],
  ["M9", 124.000, 44.000],
  ["M9", 136.000, 44.000],
  ["M9", 124.000, 56.000],
  ["M9", 136.000, 56.000],
  ["M9", 130.000, 100.000],
  ["M9", 124.000, 94.000],
  ["M9", 136.000, 94.000],
  ["M9", 124.000, 106.000],
  ["M9", 136.000, 106.000],
  ["M9", 130.000, 150.000],
  ["M9", 124.000, 144.000],
  ["M9", 136.000, 144.000],
  ["M9", 124.000, 156.000],
  ["M9", 136.000, 156.000],
  ["M9", 130.000, 200.000],
  ["M9", 124.000, 194.000],
  ["M9", 136.000, 194.000],
  ["M9", 124.000, 206.000],
  ["M9", 136.000, 206.000],
  ["M9", 130.000, 250.000],
  ["M9", 124.000, 244.000],
  ["M9", 136.000, 244.000],
  ["M9", 124.000, 256.000],
  ["M9", 136.000, 256.000],
  ["M9", 130.000, 300.000],
  ["M9", 124.000, 294.000],
  ["M9", 136.000, 294.000],
  ["M9", 124.000, 306.000],
  ["M9", 136.000, 306.000],
  ["M9", 180.000, 50.000],
  ["M9", 174.000, 44.000],
  ["M9", 186.000, 44.000],
  ["M9", 174.000, 56.000],
  ["M9", 186.000, 56.000],
  ["M9", 180.000, 100.000],
  ["M9", 174.000, 94.000],
  ["M9", 186.000, 94.000],
  ["M9", 174.000, 106.000],
  ["M9", 186.000, 106.000],
  ["M9", 180.000, 150.000],
  ["M9", 174.000, 144.000],
  ["M9", 186.000, 144.000],
  ["M9", 174.000, 156.000],
  ["M9", 186.000, 156.000],
  ["M9", 180.000, 200.000],
  ["M9", 174.000, 194.000],
  ["M9", 186.000, 194.000],
  ["M9", 174.000, 206.000],
  ["M9", 186.000, 206.000],
  ["M9", 180.000, 250.000],
  ["M9", 174.000, 244.000],
  ["M9", 186.000, 244.000],
  ["M9", 174.000, 256.000],
  ["M9", 186.000, 256.000],
  ["M9", 180.000, 300.000],
  ["M9", 174.000, 294.000],
  ["M9", 186.000, 294.000],
  ["M9", 174.000, 306.000],
  ["M9", 186.000, 306.000],
  ["M9", 230.000, 50.000],
  ["M9", 224.000, 44.000],
  ["M9", 236.000, 44.000],
  ["M9", 224.000, 56.000],
  ["M9", 236.000, 56.000],
  ["M9", 230.000, 100.000],
  ["M9", 224.000, 94.000],
  ["M9", 236.000, 94.000],
  ["M9", 224.000, 106.000],
  ["M9", 236.000, 106.000],
  ["M9", 230.000, 150.000],
  ["M9", 224.000, 144.000],
  ["M9", 236.000, 144.000],
  ["M9", 224.000, 156.000],
  ["M9", 236.000, 156.000],
  ["M9", 230.000, 200.000],
  ["M9", 224.000, 194.000],
  ["M9", 236.000, 194.000],
  ["M9", 224.000, 206.000],
  ["M9", 236.000, 206.000],
  ["M9", 230.000, 250.000],
  ["M9", 224.000, 244.000],
  ["M9", 236.000, 244.000],
  ["M9", 224.000, 256.000],
  ["M9", 236.000, 256.000],
  ["M9", 230.000, 300.000],
  ["M9", 224.000, 294.000],
  ["M9", 236.000, 294.000],
  ["M9", 224.000, 306.000],
  ["M9", 236.000, 306.000],
  ["M9", 280.000, 50.000],
  ["M9", 274.000, 44.000],
  ["M9", 286.000, 44.000],
  ["M9", 274.000, 56.000],
  ["M9", 286.000, 56.000],
  ["M9", 280.000, 100.000],
  ["M9", 274.000, 94.000],
  ["M9", 286.000, 94.000],
  ["M9", 274.000, 106.000],
  ["M9", 286.000, 106.000],
  ["M9", 280.000, 150.000],
  ["M9", 274.000, 144.000],
  ["M9", 286.000, 144.000],
  ["M9", 274.000, 156.000],
  ["M9", 286.000, 156.000],
  ["M9", 280.000, 200.000],
  ["M9", 274.000, 194.000],
  ["M9", 286.000, 194.000],
  ["M9", 274.000, 206.000],
  ["M9", 286.000, 206.000],
  ["M9", 280.000, 250.000],
  ["M9", 274.000, 244.000],
  ["M9", 286.000, 244.000],
  ["M9", 274.000, 256.000],
  ["M9", 286.000, 256.000],
  ["M9", 280.000, 300.000],
  ["M9", 274.000, 294.000],
  ["M9", 286.000, 294.000],
  ["M9", 274.000, 306.000],
  ["M9", 286.000, 306.000],
  ["M9", 330.000, 50.000],
  ["M9", 324.000, 44.000],
  ["M9", 336.000, 44.000],
  ["M9", 324.000, 56.000],
  ["M9", 336.000, 56.000],
  ["M9", 330.000, 100.000],
  ["M9", 324.000, 94.000],
  ["M9", 336.000, 94.000],
  ["M9", 324.000, 106.000],
  ["M9", 336.000, 106.000],
  ["M9", 330.000, 150.000],
  ["M9", 324.000, 144.000],
  ["M9", 336.000, 144.000],
  ["M9", 324.000, 156.000],
  ["M9", 336.000, 156.000],
  ["M9", 330.000, 200.000],
  ["M9", 324.000, 194.000],
  ["M9", 336.000, 194.000],
  ["M9", 324.000, 206.000],
  ["M9", 336.000, 206.000],
  ["M9", 330.000, 250.000],
  ["M9", 324.000, 244.000],
  ["M9", 336.000, 244.000],
  ["M9", 324.000, 256.000],
  ["M9", 336.000, 256.000],
  ["M9", 330.000, 300.000],
  ["M9", 324.000, 294.000],
  ["M9", 336.000, 294.000],
  ["M9", 324.000, 306.000],
  ["M9", 336.000, 306.000],
  ["M9", 380.000, 50.000],
  ["M9", 374.000, 44.000],
  ["M9", 386.000, 44.000],
  ["M9", 374.000, 56.000],
  ["M9", 386.000, 56.000],
  ["M9", 380.000, 100.000],
  ["M9", 374.000, 94.000],
  ["M9", 386.000, 94.000],
  ["M9", 374.000, 106.000],
  ["M9", 386.000, 106.000],
  ["M9", 380.000, 150.000],
  ["M9", 374.000, 144.000],
  ["M9", 386.000, 144.000],
  ["M9", 374.000, 156.000],
  ["M9", 386.000, 156.000],
  ["M9", 380.000, 200.000],
  ["M9", 374.000, 194.000],
  ["M9", 386.000, 194.000],
  ["M9", 374.000, 206.000],
  ["M9", 386.000, 206.000],
  ["M9", 380.000, 250.000],
  ["M9", 374.000, 244.000],
  ["M9", 386.000, 244.000],
  ["M9", 374.000, 256.000],
  ["M9", 386.000, 256.000],
  ["M9", 380.000, 300.000],
  ["M9", 374.000, 294.000],
  ["M9", 386.000, 294.000],
  ["M9", 374.000, 306.000],
  ["M9", 386.000, 306.000],
]
