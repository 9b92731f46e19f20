# Chacora-ICP registration engine

Chacora-ICP is the scan-to-map registration engine of an automotive
localization SoC. It aligns a lidar scan of up to 2,048 points with a local
map of up to 2,048 points by iterative closest point. The map is held as an
implicit kd-tree, searched by 12 walkers in four hardened tiles, and the
rigid update is solved by Horn's quaternion method with Jacobi rotations in
32-bit fixed point. The block is built in ASAP7 for 900 MHz at the slow
corner, as a top level `icp_top` with four instances of the tile `icp_tile`.

![icp_top, dirty first route stopped after one iteration, flow of commit 6148547 (runs/top_first_signoff.rst)](runs/icp_top_final.png)

## Status

The design is **not signed off**. The RTL was frozen at commit 62bf309
(doc/plan.rst, section 5.4): the placed tile is at 52.4% utilization in
a 168.048 x 84.240 um outline, and the die is 412.128 x 216.000 um. One
change followed, for a reason from the top's global routing report: the
solver returns the pose one word a cycle and keeps its own copy of it
(commit 0cfed27, design review R26; the solve takes 3,450 cycles).

The tile is signed off: its whole `signoff run` gave SIGNOFF PASS (27
checks) on the routed tile at commit bb86e3c, with the figures recorded in
runs/signoff.csv, and again (28 checks) on the current RTL at commit
5dc5228 (runs/top_first_signoff.rst), and its GDS, abstract and per-corner timing views are
built by make (runs/icp_tile_final.png).

The top has been taken to GDS once, as a dirty first pass, and its whole
`signoff run` gave SIGNOFF FAIL (20 checks passed; runs/top_first_signoff.rst).
Built from the flow of commit 6148547, global routing let 15 units of
overflow through after repair (limit 20 for that run) and detailed routing
was stopped after its first iteration, with 47,379 violations in its report.
A run to the end fell from 71,314 to 39,218 violations in three iterations
and could not end in the session; most of what remained lies at the result
merge, where the clock tree stage adds hold and clock buffers
(runs/top_global_route.rst, sections 7 to 9). Most of those hold buffers
served scan chains that hopped between clock branches; the flow now keeps
each chain's links within a clock net, which through the clock trees cut
them from 4,503 to 1,414 (section 10; not yet routed). On that dirty layout, setup
is -50.4 ps and hold -8.5 ps (sign-off and the flat timing check agree),
the static drop is 2.59% on VDD and 4.17% on VSS beside the notch, and
routing, DRC and LVS fail with the route. The bench passes on the final
netlist (gatesim 22 of 22). Open items, with figures, are listed in
`signoff/pending`. `make ci` passed all twelve steps from a fresh clone at
commit 8deeeef (top mutants 26 of 30 and 18 of 20 there, the same in the
whole top run).

Figures below name their runs. Power, IR drop and the SRAM timing rest on
the abstract SRAM models and the estimated SRAM power, so they are
estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 900 MHz at SS with 5% OCV | tile +20.0 ps setup, +8.4 ps hold (sign-off, routed, extracted) | runs/signoff.csv (tile, commit bb86e3c) |
| | | top -50.4 ps setup, -8.5 ps hold on the dirty first route, no ECO (sign-off, extracted; open) | runs/top_first_signoff.rst (flow of 6148547) |
| Throughput | at most 12 cycles per correspondence | 11.04 (bench workload, 2,048 x 2,048, visit limit 32) | bench, commit 0cfed27 |
| Solve | at most 4,000 cycles | 3,450 cycles | bench, commit 0cfed27 |
| Tile size | about 25,000 cells | 23,840 cells at synthesis (3 walkers) | runs/signoff.csv |
| Top size | about 17,000 cells | about 49,800 cells at synthesis, solver about 20,000 (open) | runs/top_first_placement.rst |
| Tile utilization | 52% at RTL freeze | 52.4% at placement | doc/plan.rst 5.4 |
| Outline | about 2.2:1 with the east notch | 412.1 x 216.0 um, 1.91:1 (open) | doc/plan.rst 5.4 |
| Channels between tiles | at most 12 um | 11.66 um | flow/check_rules.py |
| Static IR drop | 0.5% tile, 2.0% top | tile passes sign-off's ir check (estimate); top 2.59% VDD, 4.17% VSS by sign-off (estimate, open) | tile sign-off, runs/top_first_signoff.rst |
| SLVT share | at most 25% of cells | tile 0.7%, top 1.9% of cells (final netlists) | runs/top_first_signoff.rst |
| Clock balance | clk_lite within 30 ps of clk | 15.3 ps slow, 26.1 ps fast before clk's mean; tile registers within 20.5 ps (extracted, dirty route) | runs/top_first_signoff.rst |
| Bus latencies | broadcast 3, result 3, map write 5 | 2, 2 and 4 on every bit | flow/check_bus_latency.py |
| DRC and LVS | clean | tile pass; top fail on the dirty route (open) | runs/signoff.csv (tile), runs/top_first_signoff.rst |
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
| `make top-place`, `make top-cts`, `make top-grt`, `make top-route`, `make top-eco`, `make top-gds` | the top's stages on the tile's views; `top-grt` stops with its congestion report when the router's table shows overflow; `top-eco` repairs timing on a clean route |
| `make signoff` | both levels rebuilt, `signoff run` on each and the project's own checks; with the default limits it stops at the top's global routing today (15 units after repair); `make signoff TOP_GRT_OVERFLOW_LIMIT=20 TOP_DRT_END_ITER=0` runs a dirty pass with the settings of the one that runs/top_first_signoff.rst records (built from the flow of commit 6148547) |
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
superset of the shift paths. Flat timing and the clock check read the
top's routed netlist and SPEF; on the dirty first route, flat timing
fails on the same slack as sign-off, and the clock and SLVT checks pass
(runs/top_first_signoff.rst).
