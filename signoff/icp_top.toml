# ===========================================================================
# icp_top.toml : sign-off configuration of the top level
# ===========================================================================

include = ["signoff/icp_top.limits.toml", "signoff/icp_top.power.toml"]
design  = "designs/icp_top.json"

# The top holds four tiles and the flat netlist is about 117,000 cells:
# every tool gets four times its standard time-out
patience = 4

# clk_lite is clk divided by two outside the block, rising edges aligned
related_clocks = [["clk", "clk_lite"]]

# Flow outputs
[files]
synth = "build/icp_top/synth.v"
odb   = "build/icp_top/final.odb"
gds   = "build/icp_top/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/icp_top.sdc", "constraints/icp_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/icp_top.sdc", "constraints/icp_top_shift.sdc"]

# Port budgets beyond the locked functional ones. Scan ports are budgeted
# 0.2 ns outside against the clock of their chain in both modes. In shift
# the stream and AXI4-Lite ports keep their functional budgets, which the
# shift clocks only relax.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
input_ns  = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[timing.port]]
name      = ["s_axis_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.555]

[[timing.port]]
name      = ["s_axil_*", "irq"]
modes     = ["shift"]
input_ns  = [0.0, 0.9]
output_ns = [0.0, 1.0]

# The bump feed points are the power grid stage's, committed so that a
# clean checkout reads them; the rebuilt check holds the copy to the grid.
[[rebuilt]]
committed = "signoff/icp_top.power.toml"
built     = "build/icp_top/power_sources.toml"

# Hardened tile, four copies
[[macro]]
name = "icp_tile"
lef  = "build/icp_tile/icp_tile.lef"
gds  = "build/icp_tile/final.gds"
lib  = { slow = "build/icp_tile/icp_tile_slow.lib", typical = "build/icp_tile/icp_tile_typical.lib", fast = "build/icp_tile/icp_tile_fast.lib" }

# Scan RAM, and the banks inside the tile
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/sram/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/sram/fakeram_256x64.v"]

# Scan
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement, so only the final netlist has them"

# Reset
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the tester drives the reset directly"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
reason = "outside pin, asserted asynchronously and released through one synchronizer per clock"

# Structure
[[allow]]
what   = "unread_input"
names  = ["s_axis_tdata[48]", "s_axis_tdata[49]", "s_axis_tdata[50]", "s_axis_tdata[51]",
          "s_axis_tdata[52]", "s_axis_tdata[53]", "s_axis_tdata[54]", "s_axis_tdata[55]",
          "s_axis_tdata[56]", "s_axis_tdata[57]", "s_axis_tdata[58]", "s_axis_tdata[59]",
          "s_axis_tdata[60]", "s_axis_tdata[61]", "s_axis_tdata[62]", "s_axis_tdata[63]"]
reason = "bits 63 to 48 of a stream beat are ignored by the beat format"

[[allow]]
what   = "unread_input"
names  = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "the registers are 32 bits wide at word addresses, and the register file ignores address bits 1:0 (Interface, section 5.1 Access)"

[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), so bit 0 of each response is 0"

# The flow's DRC deck measures neither the gaps at wire ends on M2 and M3
# nor the width of long wide wires on M4 and M5; this deck does, on the
# whole GDS (signoff/decks/metal_edges.drc says how).
[decks]
own = ["signoff/decks/metal_edges.drc"]
