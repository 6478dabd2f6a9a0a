# ============================================================================
# nzega_chn.toml
# Sign-off configuration of the top level
# ============================================================================

include = ["signoff/nzega_chn.limits.toml", "signoff/nzega_chn_bumps.toml"]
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
name = "fast"
sdc  = ["constraints/nzega_chn/fast.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/nzega_chn/shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Scan ports in the functional modes, idle there. The inputs feed u_tree0 on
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

# The same in the 1.2 GHz speed grade
[[timing.port]]
name = ["scan_in*"]
modes = ["fast"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = ["scan_out*"]
modes = ["fast"]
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
from = ["u_ahb.reset_confirm"]
reason = "the hclk end's confirmation that it sees the dsp_clk reset with no request raised, hclk to dsp_clk, into u_confirm_sync"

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
# so the functional entries are limited to func and fast, and shift has its
# own.
[[crossing]]
scheme = "reset"
from = ["dsp_rst_n"]
modes = ["func", "fast"]
reason = "asynchronous chip reset into the reset synchronizers u_dsp_reset_sync on dsp_clk and u_ahb.u_dsp_reset_sync on hclk"

# hresetn is a synchronous reset in its own domain, timed by its port budget,
# so only its path into the dsp_clk domain is a crossing
[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_crossing.u_hclk_reset_sync.*"]
modes = ["func", "fast"]
reason = "AHB reset seen by the dsp_clk domain through u_crossing.u_hclk_reset_sync"

[[crossing]]
scheme = "reset"
from = ["crossing_open"]
modes = ["func", "fast"]
reason = "the dsp_clk end's open register, which follows the reset register, seen by the hclk domain through u_ahb.u_crossing_open_sync"

[[crossing]]
scheme = "other"
from = ["crossing_open"]
modes = ["shift"]
reason = "test_mode bypasses u_ahb.u_crossing_open_sync so that the tester controls the reset; the open register is held while the chains shift"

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

# Activity for power: the sustained workload's measuring window. The bump
# feed points (sources) come from the floorplan, in the included bump list.
# Each partition is charged its own sign-off power, read from its report.
[power]
workload = "test=workload"
from_ns  = "window_start_ns"
to_ns    = "window_end_ns"
