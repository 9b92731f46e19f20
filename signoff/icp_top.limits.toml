# Top level: spine, scan memory, transform, accumulate, solver, registers

kind = "block"
kit  = "asap7"

# Planned size of the top's own logic: twice the estimate of about 50,000
# cells, corrected at first synthesis from 17,000 (solver about 20,000)
cells = 100000

# Share of the 2.5% static drop budget; each tile holds the other 0.5%
[limits]
ir_drop_pct = 2.0

# The top routes signals on M1 to M7; M8 and M9 carry power
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Estimated SRAM power for IR analysis (the macros are abstract)
[power]
macro_mw.fakeram_256x128 = 6.0

# Core clock, functional mode: 900 MHz at SS with OCV
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.033]

# AXI4-Lite clock, functional mode: 450 MHz, divided synchronously from clk
[[timing.clock]]
name           = ["clk_lite"]
modes          = ["func"]
period_ns      = 2.222
uncertainty_ns = [0.008, 0.033]

# Scan shift: 100 MHz on both clock ports
[[timing.clock]]
name           = ["clk", "clk_lite"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.033]

# Any other clock
[[timing.clock]]
name           = "*"
uncertainty_ns = [0.008, 0.033]

# AXI4-Stream: TDATA, TVALID and TLAST in, TREADY out
[[timing.port]]
name      = ["s_axis_*"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.555]

# AXI4-Lite and interrupt, against the AXI4-Lite clock
[[timing.port]]
name      = ["s_axil_*", "irq"]
modes     = ["func"]
input_ns  = [0.0, 0.9]
output_ns = [0.0, 1.0]

# Drive and load at every port
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Sustained search throughput over whole iterations (bench figure)
[[goal]]
figure = "bench_cycles_per_correspondence"
max    = 12.0

# Outline at RTL freeze: four tiles at 52% utilization, the spine a fifth
# of the height, the west strip and one channel, about 2.2:1 (88,000 to
# 89,000 um2 of bounding box, notch included)
[[goal]]
figure = "die_area_um2"
min    = 86300
max    = 91700
