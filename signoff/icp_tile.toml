# ===========================================================================
# icp_tile.toml : sign-off configuration of the search tile
# ===========================================================================

include = ["signoff/icp_tile.limits.toml", "signoff/icp_tile.budgets.toml"]
design  = "designs/icp_tile.json"

# Flow outputs
[files]
synth = "build/icp_tile/synth.v"
odb   = "build/icp_tile/final.odb"
gds   = "build/icp_tile/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/icp_tile.sdc", "constraints/icp_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/icp_tile.sdc", "constraints/icp_tile_shift.sdc"]

# Banks, and the top's scan RAM that the bench around the tile holds
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/sram/fakeram_256x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/sram/fakeram_256x128.v"]

# Tile bench at the tile's own ports
# Its case files lie in tests/cases/tile, inside the data folder that the
# design's bench already names, since [[extra_bench]] takes no data key.
[[extra_bench]]
top       = "tile_tb"
files     = ["tests/tile/tile_tb.sv"]
timescale = "1ns/1ps"
plusargs  = [
  "+tile=0 +release=100 +gap=0 +seed=1",
  "+tile=1 +release=100 +gap=0 +seed=2",
  "+tile=3 +release=100 +gap=0 +seed=3",
  "+tile=0 +release=3 +gap=0 +seed=4",
  "+tile=1 +release=3 +gap=0 +seed=5",
  "+tile=2 +release=3 +gap=0 +seed=6",
  "+tile=1 +release=50 +gap=40 +seed=7",
  "+tile=2 +release=50 +gap=40 +seed=8",
  "+tile=3 +release=50 +gap=40 +seed=9",
]

# Scan
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement, so only the final netlist has them"

# The tile has no reset synchronizer to bypass, since its reset comes from a
# top register. scan_mode is a port only so that every level has the same
# test interface.
[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "no reset synchronizer in the tile, so test mode has nothing to bypass"

[[allow]]
what   = "unread_input"
names  = ["bcast_in[48]", "bcast_in[49]", "bcast_in[50]", "bcast_in[51]",
          "bcast_in[52]", "bcast_in[53]", "bcast_in[54]", "bcast_in[55]",
          "bcast_in[56]", "bcast_in[57]", "bcast_in[58]", "bcast_in[59]",
          "bcast_in[60]", "bcast_in[61]", "bcast_in[62]", "bcast_in[63]"]
reason = "payload bits 63 to 48 are zero in every broadcast word: {16'b0, z, y, x} for map nodes and queries, and fields up to bit 43 in a configuration word"

# The flow's DRC deck measures neither the gaps at wire ends on M2 and M3
# nor the width of long wide wires on M4 and M5; this deck does, on the
# whole GDS (signoff/decks/metal_edges.drc says how).
[decks]
own = ["signoff/decks/metal_edges.drc"]
