# Chacora-ICP registration engine

Chacora-ICP is the scan-to-map registration engine of an automotive
localization SoC. It aligns a lidar scan of up to 2,048 points with a local
map of up to 2,048 points by iterative closest point. The map is held as an
implicit kd-tree, searched by 12 walkers in four hardened tiles, and the
rigid update is solved by Horn's quaternion method with Jacobi rotations in
32-bit fixed point. The block is built in ASAP7 for 900 MHz at the slow
corner, as a top level `icp_top` with four instances of the tile `icp_tile`.

![icp_top on the 2.18:1 outline, routed with no violation: the build of commit c0b56f3 (make top-layout-picture; runs/top_access_points.rst)](runs/icp_top_final.png)

## 1 Status

The layout of record is the build of commit c0b56f3, which the picture
shows. No commit after release 1.2 is signed off at both levels.

- **icp_tile: signed off.** `make signoff-run-icp_tile` gives SIGNOFF PASS
  for icp_tile (29 checks): setup +13.6 ps at SS, hold +7.5 ps at FF.
  check-rules-icp_tile, check-bus-latency and check-xprop-elaborated
  pass, and the kit's deck on all 152 windows of its GDS finds no rule
  beyond those that stock blocks break.
- **icp_top: built, not signed off.** From a clean checkout the top's
  flow finishes on this tile: route 0 violations, the ECO and eco2 route
  to the end with no pin without access point, and the final stage
  reads setup +7.1 ps and hold +5.1 ps extracted with 0 violations.
  Flat timing of both levels passes (setup +7.1 ps at SS, hold +20.8 ps
  at SS and +3.2 ps at FF in both modes), as do check-rules-icp_top,
  check-scan-shift, check-clocks, check-slvt, check-port-budgets and
  bus-report. The top's sign-off run fails two checks:
  - electrical: one pin, u_pose_transform/eco2_split_11_29677/A, reads
    0.340 ns of slew at SS and 0.343 ns at FF against 0.32 ns. It is
    the input of a BUFx24 that eco2's split put at a long net's far
    load.
  - slack: hold at FF is -0.96 ps on one endpoint, scan_in[17] to
    u_pose_transform/pose[78]_reg/SI, in both modes.
  Every other check of the run passes (SIGNOFF FAIL for icp_top: 29
  passed, failed slack and electrical), drc and the own deck on the
  whole GDS among them. `make handoff` on this layout writes the views
  of both levels and passes its read-back checks (LEF, Liberty and
  timing). The kit's deck ran on all 945 windows of the top's GDS, but
  its whole-die run of the five rules of long reach had not ended after
  two hours when this was written, so the top has no result from it
  (runs/kit_deck_windows.rst).
- The last layout that is signed off at both levels is release 1.2's
  (commit 8cfe720). Its GDS holds faults that sign-off did not report:
  its tile breaks M4.W.3 and M5.W.3 of the design rule manual (a bank
  clock trunk routed 48 nm wide, and 110 V4 arrays with M4 pads 96 nm
  tall), and its top holds 5,256 V4 arrays with M4 pads 96 nm tall on
  the four scan RAMs. This build's GDS holds neither.
- HEAD adds eco3 to the top's flow, a last slew, load and hold round on
  eco2's extraction aimed at the two failures. It has not run to the
  end, so the layout that HEAD's `make top-gds` builds has not been
  checked (runs/top_access_points.rst, section 5).
- Listed as a miss (signoff/pending): `xprop`. The four-state reset
  simulation runs on the RTL as elaborated by Yosys (`make
  check-xprop-elaborated`, which passes), because Icarus 13 does not
  compile the RTL's SystemVerilog (`make check-xprop` lists the
  constructs).

## 2 Targets

Every figure below comes from the build of commit c0b56f3: the tile's
and the top's sign-off runs, the project's own checks and the kit's deck
on it. The top's sign-off run fails two checks (above). Power, IR drop
and the SRAM timing rest on the abstract SRAM models and the estimated
SRAM power, so they are estimates.

The targets are given in the following table.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 900 MHz at SS with 5% OCV | tile +13.6 ps setup, +7.5 ps hold; top +7.1 ps setup, -0.96 ps hold at FF on one endpoint (sign-off, routed, extracted, SS to FF, func and shift) | tile and top sign-off |
|  |  | flat timing of both levels with their SPEF: setup +7.1 ps at SS, hold +20.8 ps at SS and +3.2 ps at FF in both modes | make check-flat-timing |
| Throughput | at most 16 cycles per correspondence with three walkers a tile (12 with four) | 11.04 (bench workload, a street scene, 2,048 x 2,048, visit limit 32); 12.61 on a sphere shell with every query at 32 visits (RTL simulation); at most 15.6 for every input (derived) | top sign-off bench; RTL simulation and Function specification, section 8 (RTL unchanged) |
| Solve | at most 4,000 cycles | 3,450 cycles | top sign-off bench |
| Tile size | about 25,000 cells | 23,840 cells at synthesis (3 walkers), 27,459 placed | tile sign-off |
| Top size | about 50,000 cells | 49,716 cells at synthesis, 53,885 placed | top sign-off |
| Whole block | about 117,000 cells and 36 SRAMs as placed | 163,721 placed cells, fill and taps left out (top 53,885 and 4 x 27,459 in the tiles), 36 SRAMs (4 at the top, 8 in each tile). The 117,000 rest on a top of about 17,000 cells, which the plan corrected to about 50,000 (doc/plan.rst 2.1) | top and tile sign-off |
| Tile utilization | 52% at RTL freeze | 52.2% at placement | make check-rules-icp_tile |
| Outline | about 2.2:1 with the east notch | 442.6 x 203.0 um, 2.18:1; notch 0.200 x 0.199 | make check-rules-icp_top |
| Channels between tiles | at most 12 um | 11.66 um | make check-rules-icp_top |
| Static IR drop | 0.5% tile, 2.0% top | tile 0.41%; top 1.57% (estimates) | tile and top sign-off |
| Power | (reported) | tile 61.7 mW, top 290.1 mW with four tiles, on the bench workload at TT (estimates) | tile and top sign-off |
| SLVT share | at most 25% of cells | tile 0.6%, top 4.5% of cells (final netlists) | make check-slvt |
| Clock balance | clk_lite within 30 ps of clk | clk_lite's registers +1.4 ps (SS) and -14.8 ps (FF) from clk's mean; the tiles' registers -10.0 to +10.3 ps (SS) and +2.9 to +29.9 ps (FF) from it, bound 33 ps; sign-off's clock slew 45.2 ps at TT, port skew 43.1 ps | make check-clocks and top sign-off |
| Bus latencies | broadcast 3, result 3, map write 5 | 2, 2 and 4 on every bit (RTL) | make check-bus-latency |
| DRC and LVS | clean | routing, DRC and LVS pass at both levels by sign-off, the own deck on each whole GDS with no marker; the kit's deck on every window: no rule beyond those that stock blocks break on the tile (152 windows); the top's run not ended (section 1) | tile and top sign-off; make kit-deck-icp_tile, make kit-deck-icp_top (runs/kit_deck_windows.rst) |
| Coverage | 90% of lines and branches | tile 99.2% and 97.8%; top 99.6% and 98.7% | tile and top sign-off |
| Mutants | 26 of 30 and 14 of 20 | tile 29 of 30 and 19 of 20 in control logic; top 28 of 30 and 20 of 20 | tile and top sign-off; runs/bench_mutants.rst |

## 3 Known weaknesses

No check that the project runs judges these.

- The own deck (signoff/decks/metal_edges.drc) measures the gaps at short
  edges on M2 and M3 and the widths on M4 to M7. M1 and M8 and up are
  judged by the kit's deck alone, which reports no gap at an M1 wire end.
- The clock trees' inner nets are slow at the slow corner. On release
  1.0's final database, the tile clock's trunk read 282 ps of slew at
  the repeater halfway along the spine, and some inner clk nets 100 to
  190 ps; this build has not been measured. The clock slew check reads
  registers' clock pins only.
- The ECO's rules for pins without access point (flow/top/access_points.tcl)
  follow the router's pin access classes and routing windows as its
  source gives them. Only a pin's preferred access point and the vias on
  it can be read, so they route again more nets than needed, every
  tile and scan RAM pin net with a wire end on the pin among them. A
  change in the router's rules would show only as a stage that stops on
  DRT-1231.
- Runs do not always repeat file for file: optimize_mirroring, run in the
  stage's own session, once mirrored one cell more from the same
  database. The top's clock-tree stage runs it in a session of its own;
  the placement and the tile's stages still run it in place.
- The ECO's port registers are found by its own trace from the ports
  through buffers (52 registers of clk against sign-off's 58), and its
  limit (70 ps after their mean) was set from the one run that it was
  read on.
- The ECO's tile balance rule judges the slow corner only, and only
  delay can be added, so a tile pair that routing makes late is
  reported, not moved.
- eco2 reads its list of slow pins once, before it splits nets, so a
  second split can put a buffer in front of a load that the first split
  has already moved.
- Whether sign-off's electrical check judges `scan_mode`, which reached
  the east tiles at about 780 ps by the placement estimate before the
  ECO put repeaters on it, was not read.
- The top timing of record uses the tile's Liberty model; flat timing
  of both levels with their SPEF stands beside it. On this build they
  differ on one port path: the top's sign-off reads hold at FF -0.96 ps
  where the flow's own timing reads no endpoint under +5.1 ps.

## 4 Documents

The specification is in doc/: `plan.rst` (units, clocking, budgets,
floorplan, power and scan), `interface.rst` (ports, buses and registers),
`specification.rst` (function, fixed-point formats and the solver),
`bus_plan.rst`, `integration.rst` and `design_review.rst`. Run records,
the table of runs (runs/runs.csv) and the sign-off figures of record
(runs/signoff.csv, from the last releases signed off, which sign-off's
record check compares each run with) are in runs/; the run records hold
the history of the layouts and releases.

flow/top/slow_tile_pin.tcl (a layout with one slow tile input, for
showing the electrical check judging the tile pins, from commit
5c7bb5c) and flow/top/ir_breakdown.tcl (the top's static drop by layer
group, from commit 5209628) run by hand, outside the build and CI. The
ECO sessions that mirrored cells at pins without access point, which
this flow no longer needs, are in flow/top/eco.tcl, flow/top/eco2.tcl
and flow/top.mk at commit 70bc362.

## 5 Building and testing

The project needs the installed `signoff` command (the project's
sign-off), Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus
Verilog, Python 3, KLayout and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. `make` rebuilds every result from the committed files.

| Command | What it does |
|---|---|
| `make ci` |the test command: lock, design, bench and coverage at both levels, mutants, the tile's flow through placement, early sign-off of both levels, the floorplan and scan rule check |
| `make tile-place`, `make tile-handoff` | the tile through placement, or to GDS, LEF and Liberty (one corner a session) |
| `make top-place`, `make top-cts`, `make top-grt`, `make top-route`, `make top-eco`, `make top-eco2`, `make top-gds` | the top's stages on the tile's views; `top-grt` stops with its congestion report when the router's table shows overflow; `top-eco` mends up to 200 route markers and repairs slew, hold and setup on the route's extracted parasitics; `top-eco2` moves the cells at up to 50 markers that the ECO's route left and repairs slew, load and hold on the ECO's extraction. Both route again every kept net that could reach a pin without access point (flow/top/access_points.tcl) |
| `make signoff` | both levels rebuilt, `signoff run` on each, the project's own checks and `make handoff`, in three phases of two lanes (the Makefile's section "Sign-off of both levels"); about 6 h from an empty build |
| `make handoff` | the hand-off views of both levels in build/handoff (GDS, LEF, Liberty at SS, TT and FF with slew and load limits on every pin that the block reads or drives, tie outputs aside, Verilog, SPEF, SDC per mode and corner) and their read-back checks |
| `make check-port-budgets`, `make bus-report`, `make check-bus-latency-final` | tile pin arrivals against the tile's port budgets on the routed top, each bus's wire by layer and any pass over a tile, the register count on the final netlists |
| `make top-congestion-picture`, `make top-layout-picture` | the global route's congestion map and the routed top, as PNG in runs/ |
| `make top-grt TOP_GRT_OVERFLOW_LIMIT=N`, `make top-route TOP_DRT_END_ITER=K` | a run known to be dirty: let N units of global routing overflow through, stop detailed routing after iteration K |
| `make check-bus-latency`, `make check-scan-shift`, `make check-xprop-elaborated` | register count on the spine buses, scan shift through every chain, four-state reset simulation |
| `make kit-deck-icp_tile`, `make kit-deck-icp_top`, `make check-kit-deck` | the kit's deck flat on every 10 um window of a level's final GDS, with its long-reach rules on the whole die, each rule classed as stock or beyond stock (runs/kit_deck_windows.rst); the same tool on planted faults and broken decks |
| `make check-metal-edges-deck` | the own KLayout deck (signoff/decks/metal_edges.drc, run by sign-off's drc check on the whole GDS) on planted faults of its twelve rules (a scan RAM's 504 x 96 nm M4 supply via pad among them) and on the same shapes at the rules' values |
| `make check-flat-timing`, `make check-clocks`, `make check-slvt` | flat timing of both levels in OpenSTA (setup at SS, hold at SS and FF, both modes), clock balance and skew per group, SLVT share |
| `python3 -m model.selfcheck` | the reference model against brute force, the kd-tree rules and the solver's integer definitions |
| `python3 -m model.solver`, `python3 -m model.pop_bound 32 2`, `python3 -m model.wait_bound` | the solver's accuracy against a double-precision solve, and the counts behind the throughput bound |

Own checks stand beside the sign-off command, and each was seen to fail
on a bad input (runs/tile_checks_seen_failing.rst,
runs/own_checks_seen_failing.rst). The four-state reset simulation of
record is `make check-xprop-elaborated`, the bench on the RTL as
elaborated by Yosys: Icarus 13 does not compile the RTL's unpacked array
parameters, variable indices on outer packed dimensions and enum
constants assigned by a conditional, and then crashes (`make check-xprop`
lists them). The frozen RTL was not rewritten for it. Flat timing leaves
`scan_en` free in shift mode, because OpenSTA passes no clock edge
through a clock gate whose test enable is held at 1; it then times a
superset of the shift paths. Flat timing and the clock check read the
routed netlists and SPEF of both levels.
