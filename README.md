# Chacora-ICP registration engine

Chacora-ICP is the scan-to-map registration engine of an automotive
localization SoC. It aligns a lidar scan of up to 2,048 points with a local
map of up to 2,048 points by iterative closest point. The map is held as an
implicit kd-tree, searched by 12 walkers in four hardened tiles, and the
rigid update is solved by Horn's quaternion method with Jacobi rotations in
32-bit fixed point. The block is built in ASAP7 for 900 MHz at the slow
corner, as a top level `icp_top` with four instances of the tile `icp_tile`.

![icp_top on the 2.18:1 outline, routed with no violation: release 1.0, commit 3dc4e27 (make top-layout-picture on the release build; the same picture as the build of runs/top_closure.rst, section 27)](runs/icp_top_final.png)

## Release 1.0

Release 1.0 is commit 3dc4e27 (tag `release-1.0`). From a clean
checkout of that commit, `make signoff` with the default settings
rebuilt both levels from their sources and gave **SIGNOFF PASS for
`icp_tile` (28 checks passed) and for `icp_top` (30 checks passed)**,
in the modes func and shift at SS, TT and FF, and the project's ten own
checks passed on the same build: 14 steps passed, 0 failed, in 4 h 44
min on this machine (15 cores) at the pinned thread counts
(runs/release_1.0.rst, with each stage's wall time; the stages are also
the rows of runs/runs.csv for commit 3dc4e27). The build came out equal,
file for file, to the development build of record. `make handoff` built
the views of both levels from it and read them back (runs/release_1.0.rst,
section 7). `make ci` passed all twelve steps from a fresh clone of the
release commit with an empty HOME (23 minutes), and again at commit
3b5c61c, which adds the release's records (17 minutes). Lock is not applicable
in a clean checkout, since the locked folder does not stand beside it;
`signoff run --release` on the development tree, where it does, gave
SIGNOFF PASS at both levels (29 and 31 checks, lock passed).

Signed off at both levels: function (bench, coverage, mutants,
gate-level simulation, equivalence), structure and crossings, size,
placement and outline, routing, DRC and LVS, grid and static IR drop,
power, timing (setup, hold, clocks, electrical limits, constraints and
exceptions), the levels and the record.

Still listed as a miss (signoff/pending): `xprop`. The four-state reset
simulation runs on the RTL as elaborated by Yosys (`make
check-xprop-elaborated`, the run of record, which passes), because
Icarus 13 does not compile the RTL's SystemVerilog: unpacked array
parameters, variable indices on outer packed dimensions and enum
constants assigned by a conditional, and then it crashes (`make
check-xprop` lists them). The frozen RTL was not rewritten for it. While
that row stands the design is not signed off in full: the sign-off
command passes at both levels, and the requirements' four-state reset
simulation runs on the elaborated RTL instead of the source.

Known weaknesses, which no check that the project runs judges:

- The clock trees' inner nets are slow at the slow corner. The tile
  clock's trunk runs about 200 um from its root buffer at the clk port
  to the repeater halfway along the spine in one segment and reads 282
  ps of slew at the repeater's input (224 ps at the west delay buffer;
  scratch session on the final database and SPEF, not committed), and
  some inner clk nets read 100 to 190 ps at the next buffer's input.
  The clock slew check reads registers' clock pins (52.1 ps at TT
  against 60 ps; at most 64.5 ps at SS); the slow inner edges add delay
  and its spread to the tile clock's insertion. A repeater every 70 to
  100 um on the trunk is the fix; it needs the top's flow again from
  the clock trees.
- Thin margins: the tile's setup slack is +1.3 ps at SS, the top's hold
  +4.4 ps at FF, and the worst pin of the top's electrical check 2.2 ps
  under the slew limit at FF.
- The ECO's detailed routing can stop with DRT-1231 on a pin that the
  ECO did not touch: on the branch `trunk`, with the tile clock's trunk
  changed upstream, it stopped so on a result merge register's scan
  enable pin, and a second routing in the same session does not recover
  (runs/top_closure.rst, section 30). Release 1.0's input does not meet
  it, but a change ahead of the ECO can.
- Runs do not always repeat file for file: from the same inputs and
  thread counts, the top's placement of the branch's clean checkout
  differed from release 1.0's in one cell's orientation.
- The ECO's port registers are found by its own trace from the ports
  through buffers (133 for clk), a wider set than sign-off's (58), and
  its limit (70 ps after their mean) was set from the one run that it
  was read on.
- The top timing of record uses the tile's Liberty model; flat timing
  of both levels with their SPEF stands beside it.

## Targets

Every figure below comes from the release run of commit 3dc4e27
(runs/release_1.0.rst) unless its source says otherwise. Power, IR drop
and the SRAM timing rest on the abstract SRAM models and the estimated
SRAM power, so they are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 900 MHz at SS with 5% OCV | tile +1.3 ps setup, +7.7 ps hold; top +11.4 ps setup, +4.4 ps hold (sign-off, routed, extracted, SS to FF, func and shift) | tile and top sign-off, release run |
| | | flat timing of both levels with their SPEF: +1.3 ps setup at SS (inside the tiles), hold +13.7 ps at SS and +4.4 ps at FF in both modes | make check-flat-timing, release run |
| Throughput | at most 12 cycles per correspondence | 11.04 (bench workload, 2,048 x 2,048, visit limit 32) | sign-off bench, release run |
| Solve | at most 4,000 cycles | 3,450 cycles | sign-off bench, release run |
| Tile size | about 25,000 cells | 23,840 cells at synthesis (3 walkers), 27,448 placed | tile sign-off, release run |
| Top size | about 50,000 cells | 49,793 cells at synthesis, 54,098 placed; 49,785 with the solver at 21,400 in the plan | top sign-off, release run; doc/plan.rst 2.1 |
| Whole block | about 117,000 cells and 36 SRAMs as placed | 163,890 placed cells, fill and taps left out (top 54,098 and 4 x 27,448 in the tiles), 36 SRAMs (4 at the top, 8 in each tile); 134,140 logic cells at synthesis over all levels. The 117,000 rest on a top of about 17,000 cells, which the plan corrected to about 50,000 (doc/plan.rst 2.1); the rest is the trees, repair and hold buffers | sign-off placement, size and levels, release run |
| Tile utilization | 52% at RTL freeze | 52.2% at placement | make check-rules-icp_tile, release run |
| Outline | about 2.2:1 with the east notch | 442.6 x 203.0 um, 2.18:1; notch 0.200 x 0.199 (outline for routing) | make check-rules-icp_top, release run |
| Channels between tiles | at most 12 um | 11.66 um | make check-rules-icp_top, release run |
| Static IR drop | 0.5% tile, 2.0% top | tile 0.41%; top 1.57% on VDD, 1.49% on VSS at 290.3 mW (estimates, pass) | tile and top sign-off, release run |
| Power | (reported) | tile 61.7 mW, top 290.3 mW with four tiles, on the bench workload at TT (estimates) | sign-off power, release run |
| SLVT share | at most 25% of cells | tile 0.6%, top 4.9% of cells (final netlists) | make check-slvt, release run |
| Clock balance | clk_lite within 30 ps of clk | clk_lite's registers 16.5 ps (SS) and 24.5 ps (FF) before clk's mean; the tiles' registers -14.8 to -3.3 ps (SS) and +8.1 to +28.4 ps (FF) from it, bound 33 ps; sign-off's clocks check passes (port skew 38.6 ps against 55.55 ps, clock slew 52.1 ps at TT against 60 ps) | make check-clocks and top sign-off, release run |
| Bus latencies | broadcast 3, result 3, map write 5 | 2, 2 and 4 on every bit (RTL) | make check-bus-latency, release run |
| DRC and LVS | clean | routing, DRC and LVS pass at both levels | tile and top sign-off, release run |
| Coverage | 90% of lines and branches | tile 99.2% and 97.8%; top 99.6% and 98.8% | sign-off coverage, release run |
| Mutants | 26 of 30 and 14 of 20 | tile 29 of 30 and 19 of 20 (own bench alone 28 and 19, the release bars); top 28 of 30 and 20 of 20 | sign-off mutants, release run; runs/bench_mutants.rst |

## Status

Both levels are signed off (release 1.0 above). The path there is in
the run records: the tile's in runs/tile_*.rst, the top's closure on
the 2.18:1 outline in runs/top_closure.rst (global routing without
overflow, detailed routing at 0 violations after iteration 9, the ECO
stage's rules for repeaters on long wires, port buffers before tile
pins, late port registers and slow register clock pins in sections 26
and 27, the hand-off views in section 28), and the release run in
runs/release_1.0.rst. The table of runs is runs/runs.csv and the
sign-off figures of record are runs/signoff.csv.

Work after release 1.0, not on this branch: the tile clock's trunk
gets two repeaters (commit 2233c2f on the branch `trunk`). On a clean
checkout of it, `make signoff` routed the top clean (zero after
iteration 8) and then stopped in the ECO stage with DRT-1231, a pin
without an access point on a net that the ECO had not touched. A
second detailed routing in the same session (commit 9ceb46f, since
backed out) left 3,899 violations over the whole spine
(runs/top_closure.rst, section 30). The trunk change is therefore not
signed off, and release 1.0 above is the signed-off design.

Sign-off's mutant runs on the current benches caught 28 of 30 mutants
and 20 of 20 in control logic at the top, and 29 of 30 and 19 of 20 at
the tile, where the tile's own bench is an extra sign-off bench. Every
survivor left is argued equivalent in runs/bench_mutants.rst (sections 4
to 6).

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
| `make top-place`, `make top-cts`, `make top-grt`, `make top-route`, `make top-eco`, `make top-eco2`, `make top-gds` | the top's stages on the tile's views; `top-grt` stops with its congestion report when the router's table shows overflow; `top-eco` mends up to 200 route markers and repairs slew, hold and setup on the route's extracted parasitics; `top-eco2` moves the cells at up to 50 markers that the ECO's route left |
| `make signoff` | both levels rebuilt, `signoff run` on each and the project's own checks, in three phases of two lanes (the Makefile's section "Sign-off of both levels"); 4 h 44 min from a clean checkout at release 1.0 (runs/release_1.0.rst) |
| `make handoff` | the hand-off views of both levels in build/handoff (GDS, LEF, Liberty at SS, TT and FF, Verilog, SPEF, SDC per mode and corner) and their read-back checks |
| `make check-port-budgets`, `make bus-report`, `make check-bus-latency-final` | tile pin arrivals against the tile's port budgets on the routed top, each bus's wire by layer and any pass over a tile, the register count on the final netlists |
| `make top-congestion-picture`, `make top-layout-picture` | the global route's congestion map and the routed top, as PNG in runs/ |
| `make top-grt TOP_GRT_OVERFLOW_LIMIT=N`, `make top-route TOP_DRT_END_ITER=K` | a run known to be dirty: let N units of global routing overflow through, stop detailed routing after iteration K |
| `make check-bus-latency`, `make check-scan-shift`, `make check-xprop-elaborated` | register count on the spine buses, scan shift through every chain, four-state reset simulation |
| `make check-flat-timing`, `make check-clocks`, `make check-slvt` | flat timing of both levels in OpenSTA (setup at SS, hold at SS and FF, both modes), clock balance and skew per group, SLVT share |
| `python3 -m model.selfcheck` | the reference model against brute force and the kd-tree rules |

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
