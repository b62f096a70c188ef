# ----------------------------------------------------------------------
# kanpur_sst.common.toml : macros, scan and crossings of the block
# ----------------------------------------------------------------------

# ======================================================================
# Scan port budgets (40% of the scan period each way)
# ======================================================================

[[timing.port]]
name      = ["scan_in*", "scan_out*", "scan_en"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The chain ends carry no functional data outside shift; they are timed
# on the core tree with a nominal 100 ps outside.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func", "bypass"]
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]

# ======================================================================
# Macros
# ======================================================================

# The carry table's macro stands in table_256x64.toml, or in the
# derivative's own configuration.
[[macro]]
name  = "fakeregfile_128x64"
model = ["views/fakeregfile_128x64.sv"]

[[macro]]
name  = "channel_pll"
lef   = "views/channel_pll.lef"
lib   = { slow = "views/channel_pll_ss.lib", typical = "views/channel_pll_tt.lib", fast = "views/channel_pll_ff.lib" }
model = ["views/channel_pll_model.sv"]

# ======================================================================
# Scan, added in the layout
# ======================================================================

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan and the chains are stitched after global placement"

# ======================================================================
# Structure
# ======================================================================

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[allow]]
what   = "unread_input"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_wdata[6]", "axi_wdata[7]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "byte-address bits 1:0 are ignored, and no register of the map has write data in these bits"

# ======================================================================
# Clock-domain crossings
# ======================================================================

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ctrl_rst_n", "ref_rst_n"]
reason = "each reset port enters three-stage synchronizers on the clocks it resets; ref_rst_n also joins the core and control resets in functional mode"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clock_reset.pll_ready_q", "u_ctrl_regs.request", "u_pll.lock", "u_pll_control.acknowledge", "u_pll_control.lock_lost"]
reason = "the PLL-ready flag, the four-phase request and acknowledge, the asynchronous lock output and the lock-lost flag each enter a three-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ctrl_regs.request_fb_div", "u_ctrl_regs.request_bw_sel", "u_ctrl_regs.request_enable", "u_ctrl_regs.request_clear_lost"]
reason = "held PLL request data, stable while the request is high and captured on the synchronized request edge"

[[crossing]]
scheme = "static"
from   = ["pll_bypass"]
reason = "pll_bypass changes only while the core and control resets are asserted"

# Which reference-domain register ends a chain follows the placement:
# pll_enable in release 1.2.1, a bit of pll_fb_div in the 1.28 GHz grade.
[[crossing]]
scheme = "other"
from   = ["u_pll_control.pll_*"]
to     = ["scan_out"]
reason = "a chain end carries no functional data outside shift mode; in shift every register runs on the scan clock"
