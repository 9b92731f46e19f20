# Search tile (hardened partition, four instances at the top)

kind = "block"
kit  = "asap7"

# Planned size: twice the tile estimate of 25,000 cells
cells = 50000

# Share of the 2.5% static drop budget; the top holds the other 2.0%
[limits]
ir_drop_pct = 0.5

# Tiles route on M1 to M5 only; M6 and M7 above them belong to the top
[routing]
top_layer        = "M5"
top_supply_layer = "M5"

# Estimated SRAM power for IR analysis (the macros are abstract)
[power]
macro_mw.fakeram_256x64 = 4.0

# Core clock, functional mode: 900 MHz at SS with OCV
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.033]

# Scan shift: 100 MHz on the same clock port
[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.033]

# Any other clock
[[timing.clock]]
name           = "*"
uncertainty_ns = [0.008, 0.033]

# Outline at RTL freeze: 52% utilization gives about 14,160 um2, which any
# reshape toward the die's 2.2:1 keeps
[[goal]]
figure = "die_area_um2"
min    = 13750
max    = 14600
