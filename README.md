# Chacora-ICP registration engine

Chacora-ICP is the scan-to-map registration engine of an automotive
localization SoC. It aligns a lidar scan of up to 2,048 points with a local
map of up to 2,048 points by iterative closest point. The map is held as an
implicit kd-tree, searched by 12 walkers in four hardened tiles, and the
rigid update is solved by Horn's quaternion method with Jacobi rotations in
32-bit fixed point. The block is built in ASAP7 for 900 MHz at the slow
corner, as a top level `icp_top` with four instances of the tile `icp_tile`.

![icp_top after its clock trees, commit bc51291 (runs/top_global_route.rst)](runs/icp_top_cts.png)

## Status

The design is **not signed off**. The RTL was frozen at commit 62bf309
(doc/plan.rst, section 5.4): the placed tile is at 52.4% utilization in
a 168.048 x 84.240 um outline, and the die is 412.128 x 216.000 um. One
change followed, for a reason from the top's global routing report: the
solver returns the pose one word a cycle and keeps its own copy of it
(commit 0cfed27, design review R26; the solve takes 3,450 cycles).

The tile is signed off: its whole `signoff run` gave SIGNOFF PASS (27
checks) on the routed tile at commit bb86e3c, with the figures recorded in
runs/signoff.csv, and its GDS, abstract and per-corner timing views are
built by make (runs/icp_tile_final.png).

The top is not routed. Its global routing overflow went from 247,908 to
136,650 with the sums port, to 92,995 with the pose word port, and to 696
once the register file, control and transform moved into the west strip
(two-iteration runs, runs/top_global_route.rst). A first, dirty pass let
681 units through to detailed routing, which was stopped in its first
iteration (97,874 violations at 80% after 35 minutes). An experiment with
12 um between the RAMs of each column took the overflow to 166, and that
gap is now in the floorplan. Built by make from commit 47b483e, the trees
read +17.8 ps setup and +6.5 ps hold (estimates), and the global routing
stage stopped at 88 units of overflow against its limit of 0
(runs/top_global_route.rst). The top has no detailed routing, GDS or
whole sign-off run yet, and flat timing of both levels has not run, since
it needs the top's extracted parasitics. Open items, with figures, are
listed in `signoff/pending`. `make ci` passed all twelve steps from a
fresh clone at commit 8deeeef (top mutants 26 of 30 and 18 of 20 there).

Figures below name their runs. Power, IR drop and the SRAM timing rest on
the abstract SRAM models and the estimated SRAM power, so they are
estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 900 MHz at SS with 5% OCV | tile +20.0 ps setup, +8.4 ps hold (sign-off, routed, extracted) | runs/signoff.csv (tile, commit bb86e3c) |
| | | top -6.7 ps setup, +10.0 ps hold after repair at global routing with 681 overflow (estimate, not routed) | runs/top_global_route.rst (commit da9dae2) |
| Throughput | at most 12 cycles per correspondence | 11.04 (bench workload, 2,048 x 2,048, visit limit 32) | bench, commit 0cfed27 |
| Solve | at most 4,000 cycles | 3,450 cycles | bench, commit 0cfed27 |
| Tile size | about 25,000 cells | 23,840 cells at synthesis (3 walkers) | runs/signoff.csv |
| Top size | about 17,000 cells | about 49,800 cells at synthesis, solver about 20,000 (open) | runs/top_first_placement.rst |
| Tile utilization | 52% at RTL freeze | 52.4% at placement | doc/plan.rst 5.4 |
| Outline | about 2.2:1 with the east notch | 412.1 x 216.0 um, 1.91:1 (open) | doc/plan.rst 5.4 |
| Channels between tiles | at most 12 um | 11.66 um | flow/check_rules.py |
| Static IR drop | 0.5% tile, 2.0% top | tile passes sign-off's ir check (estimate); top 3.2% by the flow's own estimate, sign-off not run (open) | tile sign-off, runs/top_placement_tile_views.rst |
| SLVT share | at most 25% of cells | tile 0.7% of logic cells (final netlist), top 1.1% at placement | runs/own_checks_seen_failing.rst |
| Clock balance | clk_lite within 30 ps of clk | 9.8 ps after the trees (estimate); tile registers 6.2 ps after the top's | runs/top_global_route.rst (commit bc51291) |
| Bus latencies | broadcast 3, result 3, map write 5 | 2, 2 and 4 on every bit | flow/check_bus_latency.py |
| DRC and LVS (tile) | clean | pass | runs/signoff.csv (tile) |
| Coverage | 90% of lines and branches | top 99.6% lines, 98.8% branches; tile passes | signoff coverage, commit 0cfed27 |
| Mutants | 26 of 30 and 14 of 20 | tile 26 of 30 and 19 of 20, top 26 of 30 and 18 of 20 | runs/bench_mutants.rst |

## Documents

The specification is in doc/: `plan.rst` (units, clocking, budgets,
floorplan, power and scan), `interface.rst` (ports, buses and registers),
`specification.rst` (function, fixed-point formats and the solver),
`bus_plan.rst`, `integration.rst` and `design_review.rst`. Run records and
the table of runs are in runs/.

## Building and testing

The project needs the installed `signoff` command (the project's
sign-off), Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus
Verilog, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. `make` rebuilds every result from the committed files.

| Command | What it does |
|---|---|
| `make ci` |the test command: lock, design, bench and coverage at both levels, mutants, the tile's flow through placement, early sign-off of both levels, the floorplan and scan rule check |
| `make tile-place`, `make tile-handoff` | the tile through placement, or to GDS, LEF and Liberty (one corner a session) |
| `make top-place`, `make top-cts`, `make top-grt`, `make top-route`, `make top-gds` | the top's stages on the tile's views; `top-grt` stops with its congestion report when global routing overflows |
| `make signoff` | both levels rebuilt, `signoff run` on each and the project's own checks; it stops at the top's global routing today |
| `make top-grt TOP_GRT_OVERFLOW_LIMIT=N`, `make top-route TOP_DRT_END_ITER=K` | a run known to be dirty: let N units of global routing overflow through, stop detailed routing after iteration K |
| `make check-bus-latency`, `make check-scan-shift`, `make check-xprop-elaborated` | register count on the spine buses, scan shift through every chain, four-state reset simulation |
| `make check-flat-timing`, `make check-clocks`, `make check-slvt` | flat timing of both levels in OpenSTA (setup at SS, hold at SS and FF, both modes), clock balance and skew per group, SLVT share |
| `python3 -m model.selfcheck` | the reference model against brute force and the kd-tree rules |

Own checks stand beside the sign-off command, and each was seen to fail
on a bad input (runs/tile_checks_seen_failing.rst,
runs/own_checks_seen_failing.rst). The four-state reset simulation
fails at compile in Icarus 13 (`make check-xprop`), which cannot build
some of the RTL's SystemVerilog, so the same bench runs on the RTL as
elaborated by Yosys (`make check-xprop-elaborated`). Flat timing leaves
`scan_en` free in shift mode, because OpenSTA passes no clock edge
through a clock gate whose test enable is held at 1; it then times a
superset of the shift paths. Flat timing and the clock check need the
top's routed netlist and SPEF, so they fail today.
