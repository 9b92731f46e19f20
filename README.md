# Chacora-ICP registration engine

Chacora-ICP is the scan-to-map registration engine of an automotive
localization SoC. It aligns a lidar scan of up to 2,048 points with a local
map of up to 2,048 points by iterative closest point. The map is held as an
implicit kd-tree, searched by 12 walkers in four hardened tiles, and the
rigid update is solved by Horn's quaternion method with Jacobi rotations in
32-bit fixed point. The block is built in ASAP7 for 900 MHz at the slow
corner, as a top level `icp_top` with four instances of the tile `icp_tile`.

![icp_top on the 2.18:1 outline, routed with no violation: the build of commit 8cfe720, release 1.2 (make top-layout-picture; runs/rounding_pin_limits.rst, section 13)](runs/icp_top_final.png)

## Release and status

**Layout faults in releases 1.0 to 1.2.** Their tiles' GDS break
M4.W.3 and M5.W.3 of the ASAP7 design rule manual, which sign-off did
not report: the bank clock trunk was routed 48 nm wide, an even
multiple of the 24 nm minimum, over its whole length (one place:
(41.889, 2.604) um), and 110 V4 arrays onto the banks' supply bars have
M4 pads 96 nm tall. Sign-off's DRC reads 36 windows of the tile, and the
flow's deck measures even widths only on pieces shorter than 481 nm and
reports no gap at a wire end on M1 to M3. No release is clean by the
manual's rules; the releases' other sign-off results stand as recorded.

**HEAD** (runs/metal_edges.rst, runs/top_supply_pads.rst):

- The trunk keeps the default width with three times the default
  spacing (flow/tile/route.tcl); the LEF's next width, 120 nm, did not
  fit between the supply via pads and left the tile at -23.8 ps. The
  tile's routing stage keeps 25 ps of setup in hand at global routing.
- An own deck, signoff/decks/metal_edges.drc, which sign-off's drc
  check runs on the whole GDS at both levels, measures the gaps at
  short edges on M2 and M3 (S.2 to S.5) and the width across the track
  of every M4 to M7 wire; `make check-metal-edges-deck` holds it to
  planted faults.
- The finish stages of both levels narrow the M4 of pdngen's V4 arrays
  onto macros' supply bars to the 24 nm minimum across the track, by
  one rule in flow/supply_vias.tcl: pdngen drew it at the bars' 96 nm
  (the kit's fakeram views), at 110 places in the tile and 5,256 on
  the top's four scan RAMs (runs/top_supply_pads.rst). The own deck
  also measures M6 and M7 (even multiples of 32 nm, whole wires).
- The tile was built again at 2f9cd67 (route 0 violations, setup
  +13.6 ps and hold +6.7 ps extracted), and its finish, GDS and views
  at 6111d14 (LEF, netlist, SPEF and the slow and fast views as at
  2f9cd67). `make signoff-run-icp_tile` on that build: **SIGNOFF PASS,
  29 checks**; setup +13.6 ps at SS, hold +7.5 ps; routing, LVS and drc
  pass, the own deck with no marker. `signoff run --only drc --seed 4`
  (another draw of 36 windows, with the own deck): PASS.
  make check-rules-icp_tile passes.
- Commit e4e3c78, after that run, changes only comments in the tile's
  route and finish scripts. make's content stamps take whole files, so
  `make` at HEAD runs the tile's route and later stages again.
  Those stages, run at e4e3c78 in a scratch folder from the same
  cts.odb, gave route.odb, final.odb, final.def, final.v, the LEF and
  final.gds byte for byte as signed off at 6111d14 (the SPEF but for its
  `*DATE` line), so the sign-off above holds for HEAD's tile.
- At 888a4dd the tile's route and finish ran again in the checkout's
  build (the route because of e4e3c78's comments, the finish for the
  shared rule) and gave final.def, final.v, the LEF, final.gds and the
  three views byte for byte as at 6111d14. `make signoff-run-icp_tile`
  on that build, with the M6 and M7 rules in the own deck: **SIGNOFF
  PASS, 29 checks**, the same figures as at 6111d14.
- icp_top on this tile is not finished. Its stages to global routing
  were built on these views last time; its detailed route at 888a4dd
  ended with 0 violations (4,869 s; setup +1.2 ps, hold -9.5 ps before
  the ECO's hold repair). Its ECO, second ECO, finish (which applies the
  shared rule), GDS and sign-off had not ended when this was written,
  so no top GDS holds the narrowed pads yet, and the own deck has run
  on the top's pdn stage only (runs/top_supply_pads.rst).
- Not run at HEAD: `make signoff` from an empty build (about 6 h) and
  `make handoff`; the kit's deck on every window of either level's GDS
  (runs/top_supply_pads.rst, section 5). `make ci` from a fresh clone
  of 1a66d27 passed 13 of 13 steps (2,308 s). The top's sign-off of
  record is release 1.2's, on a tile with the faults above, and its GDS
  holds the 5,256 pads.


Release 1.2 is commit 8cfe720, and its layout is that commit's build
(records, added after it, in runs/rounding_pin_limits.rst, section 13).
Its design is HEAD's, and so is its top-level flow; HEAD's tile
routing differs (above). In release 1.2 the ECO's tile balance rule
also retards a tile pair whose clock buffer sits at the end of the
trunk's long wire, with no delay stage ahead of it. Without that rule,
`make signoff` from a clean checkout of 8a3d295 had failed at the top:
the top's clock-tree stage set two cells' orientation differently from
the release build's, and on the layout that followed the east tile pair
was clocked 45 ps early (hold -0.3 ps at the top, flat hold -4.3 ps,
clock balance -45.8 ps against 33; section 12).

Release 1.1 (commit e1eb233, the build of e13f9a2) mended two faults of
release 1.0 (commit 3dc4e27, runs/release_1.0.rst), and release 1.2
keeps both mends:

- The solver rounded Horn's matrix with a fixed 2^29 instead of
  2^(s_N - 1) (Function specification, section 7.4). A zero covariance,
  as when every scan point pairs with one map point, gave a saturated
  pose that is not a rotation, and small covariances turned the pose.
- The tile's Liberty views carried no pin limits, so neither the top's
  repair nor its electrical check judged the slew into the tile pins or
  the load on them, and icp_top's own views had the same gap. Every view
  now carries max_transition on its read inputs and max_capacitance on
  its outputs (icp_top's two outputs that a tie cell holds at 0 aside).
  The top's electrical check was seen failing on a scratch layout with
  one slow tile input (674 ps at u_tile_se/res_credit against 320 ps),
  and not judging that pin with the limits taken out of the tile's
  views (runs/rounding_pin_limits.rst, section 10).

Sign-off of release 1.2, from one `make signoff` at 8cfe720 (14 passed,
0 failed, 2 h 56 min; section 13):

- `icp_tile`: SIGNOFF PASS, 28 checks. The tile's layout is byte for
  byte release 1.1's (built at fd708e9).
- `icp_top`: SIGNOFF PASS, 30 checks: setup +15.9 ps at SS, hold +2.2 ps
  at FF (+15.6 at SS), clock slew 44.5 ps at TT, worst slew 291 ps
  against 320, IR drop 1.57% (estimate). Its record check passed
  against runs/signoff.csv, which holds release 1.1's figures.
- Own checks: all ten pass. Flat timing of both levels: setup +1.3 ps at
  SS (inside the tiles), hold +8.7 ps at SS and +2.2 ps at FF; the
  tiles' registers -22.3 to -3.0 ps (SS) and +2.4 to +3.7 ps (FF) from
  the top's clk mean, bound 33 ps.
- `make handoff` on this build: the views of both levels built, icp_top's
  with pin limits (max_transition on 130 inputs, max_capacitance on 61
  outputs), and read back (LEF, Liberty and timing pass).
- `make ci` from a fresh clone of 8cfe720 with an empty HOME: 12 of 12
  steps passed in 1,603 s.

How it was built, plainly: not from an empty build. The make run started
from the build of the clean checkout of 8a3d295 (section 12), moved to
8cfe720. make's content stamps ran none of the stages up to the top's
detailed routing again, since their inputs are the same at both commits,
and ran the ECO, eco2, the final stage and every check. `make signoff`
from an empty build at 8cfe720 or later would take about 6 h here and
has not been run; that is the open item of this release.

HEAD's flow rebuilds neither release's tile (the trunk's rule), and
it does not rebuild release 1.1's top either: on that build's
route the balance rule would now also put a stage ahead of the east
pair (30.1 ps ahead, outside its 12 +- 10 ps window). Release 1.1 stays
signed off on its own build.

After release 1.2, commit 82f5a72 also adds one flow change: the top's clock-tree stage runs optimize_mirroring in a session
of its own, since in place it mirrored 19,929 cells in one run and
19,930 in another from the same database. Two runs of the changed stage
gave release 1.2's cts.odb byte for byte (runs/rounding_pin_limits.rst,
section 14); no make signoff has run with it.

Commits after release 1.1 that no layout stage runs: the content stamps
leave a SPEF's `*DATE` line out of their digest (693a65f), the view
limits list an output driven by a tie cell as a constant without a limit
(d3e0891), and `flow/top/slow_tile_pin.tcl`, a scratch script that
builds a layout with one slow tile pin on purpose, runs by hand (at
commit 5c7bb5c and later), outside `make signoff` and CI.

Still listed as a miss at every release (signoff/pending): `xprop`. The
four-state reset simulation runs on the RTL as elaborated by Yosys
(`make check-xprop-elaborated`, which passes), because Icarus 13 does
not compile the RTL's SystemVerilog: unpacked array parameters,
variable indices on outer packed dimensions and enum constants assigned
by a conditional, and then it crashes (`make check-xprop` lists them).

Known weaknesses, which no check that the project runs judges:

- The own deck measures M2 to M5 only. M1 (the kit's cells and rails)
  and M6 and up (the top's routing and supply grid) are judged by the
  flow's deck alone, on sign-off's windows: it reports no gap at an M1
  wire end, and its even-width rules on M6 and M7 see only pieces
  shorter than 641 nm. The own deck has not been run on any icp_top
  GDS.

- The clock trees' inner nets are slow at the slow corner. On release
  1.0's final database, the tile clock's trunk ran about 200 um from its
  root buffer to the repeater halfway along the spine in one segment and
  read 282 ps of slew at the repeater's input (scratch session, not
  committed), and some inner clk nets read 100 to 190 ps. The clock slew
  check reads registers' clock pins only. A repeater every 70 to 100 um
  on the trunk is the fix.
- Thin margins: the tile's setup slack was +1.3 ps at SS at releases
  1.0 to 1.2 (+13.6 ps at HEAD), and the top's worst slew pin lies
  close to the limit.
- The ECO's detailed routing stops with DRT-1231 on pins that the ECO
  did not touch (two scan enable pins in the solver on the runs of
  fd708e9 and 3577f77; two in the result merge and then a scan input in
  the accumulator on the clean-checkout run of 8a3d295). The ECO and
  eco2 retry in a new session that mirrors those cells, three sessions
  at most. The ECO on the clean checkout's route needed all three at
  8a3d295 and again at 8cfe720 (the same three pins), where the two
  stopped sessions cost 42 minutes.
- Runs do not always repeat file for file: from the same inputs and
  thread counts, the top's placement once differed in one cell's
  orientation, and the clock-tree stage of the clean-checkout run of
  8a3d295 in two, which made a different layout from there on. The
  cause found is optimize_mirroring run in the stage's own session;
  HEAD's clock-tree stage runs it in a session of its own (two runs
  equal), while the placement and the tile's stages still run it in
  place.
- The ECO's port registers are found by its own trace from the ports
  through buffers (52 registers of clk against sign-off's 58), and its
  limit (70 ps after their mean) was set from the one run that it was
  read on. A register that its clock rule moves joins a branch that hold
  repair then judges on an estimate; on the build of fd708e9 that gave
  the top's hold and clock slew misses, and on the release build the
  rule moved none.
- The ECO's tile balance rule judges the slow corner only, with an aim
  (12 ps ahead) taken from the one run of fd708e9. A pair's first stage
  on the trunk's long wire is judged by the delay it adds after the
  wire's end, since the timer drops the split wire's extraction; on the
  run of 8cfe720 it judged the east pair at 23.1 ps ahead, and sign-off
  read 22.3 and 21.3 ps at SS. Only delay can be added, so a pair that
  routing makes late is reported, not moved.
- eco2 reads its list of slow pins once, before it splits nets, so on
  the release build its second split put a BUFx24 in front of one load
  that the first split had already moved.
- Sign-off's electrical check judged the scan-enable tree in both modes
  (its worst pin before eco2's split was on that tree). Whether it
  judges `scan_mode`, which reached the east tiles at about 780 ps by
  the placement estimate before the ECO put two repeaters on it, was not
  read.
- The top timing of record uses the tile's Liberty model; flat timing
  of both levels with their SPEF stands beside it.

## Targets

Every figure below comes from the release run of commit 3dc4e27
(runs/release_1.0.rst) unless its source says otherwise. Rows that name
release 1.1 come from the build of e13f9a2 (runs/rounding_pin_limits.rst,
sections 8 and 9), and rows that name release 1.2 from the build of
8cfe720 (section 13). Power, IR drop
and the SRAM timing rest on the abstract SRAM models and the estimated
SRAM power, so they are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 900 MHz at SS with 5% OCV | tile +1.3 ps setup, +7.7 ps hold; top +11.4 ps setup, +4.4 ps hold (sign-off, routed, extracted, SS to FF, func and shift) | tile and top sign-off, release run |
| | | flat timing of both levels with their SPEF: +1.3 ps setup at SS (inside the tiles), hold +13.7 ps at SS and +4.4 ps at FF in both modes | make check-flat-timing, release run |
| | | release 1.1 (build of e13f9a2): tile as release 1.0; top +9.0 ps setup at SS, +5.3 ps hold at FF; flat timing +1.3 ps setup at SS, hold +3.1 ps at SS and +5.3 ps at FF | top sign-off and make check-flat-timing, e13f9a2 |
| | | release 1.2 (build of 8cfe720): tile as release 1.0; top +15.9 ps setup at SS, +2.2 ps hold at FF; flat timing +1.3 ps setup at SS, hold +8.7 ps at SS and +2.2 ps at FF | top sign-off and make check-flat-timing, 8cfe720 |
| | | tile at 6111d14: +13.6 ps setup at SS, +7.5 ps hold (the top not built on it) | signoff run of icp_tile, 6111d14 |
| Throughput | at most 16 cycles per correspondence with three walkers a tile (12 with four) | 11.04 (bench workload, a street scene, 2,048 x 2,048, visit limit 32); 12.61 on a sphere shell with every query at 32 visits (RTL simulation); at most 15.6 for every input (derived) | sign-off bench, release run; Function specification, section 8 |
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
| | | release 1.1 (build of e13f9a2): the tiles' registers -26.5 to -10.5 ps (SS) and +1.3 to +7.7 ps (FF) from the top's clk mean, clk_lite +3.1 ps (SS) and -13.6 ps (FF); sign-off's clock slew 44.5 ps at TT, port skew 32.1 ps | make check-clocks and top sign-off, e13f9a2 |
| | | release 1.2 (build of 8cfe720): the tiles' registers -22.3 to -3.0 ps (SS) and +2.4 to +3.7 ps (FF) from the top's clk mean, clk_lite -1.2 ps (SS) and -17.5 ps (FF); sign-off's clock slew 44.5 ps at TT, port skew 32.6 ps | make check-clocks and top sign-off, 8cfe720 |
| Bus latencies | broadcast 3, result 3, map write 5 | 2, 2 and 4 on every bit (RTL) | make check-bus-latency, release run |
| DRC and LVS | clean | routing, DRC and LVS pass at both levels by sign-off; but the released tiles break M4.W.3 and M5.W.3 (the 48 nm clock trunk, 110 M4 via pads 96 nm tall), and the released tops M4.W.3 (5,256 M4 via pads 96 nm tall on the scan RAMs), outside sign-off's DRC windows and its deck's reach | tile and top sign-off, release run; runs/metal_edges.rst |
| | | tile at 6111d14: routing, LVS and drc pass, the own deck on the whole GDS with no marker; the top was not built on it | signoff run of icp_tile, 6111d14 (runs/metal_edges.rst) |
| | | tile at 888a4dd (files equal to 6111d14's): SIGNOFF PASS with the own deck's M6 and M7 rules; the top on it is routed (0 violations) but not finished, so no top GDS is checked | signoff run of icp_tile and make top-route, 888a4dd (runs/top_supply_pads.rst) |
| Coverage | 90% of lines and branches | tile 99.2% and 97.8%; top 99.6% and 98.8% | sign-off coverage, release run |
| Mutants | 26 of 30 and 14 of 20 | tile 29 of 30 and 19 of 20 (own bench alone 28 and 19, the release bars); top 28 of 30 and 20 of 20, also on HEAD's bench (commit 6b659d8) | sign-off mutants, release run and signoff run --only mutants at 6b659d8; runs/bench_mutants.rst |

## Status

Release 1.2 is the signed-off design (see above), on the build of
8cfe720; release 1.1 (on the build of e13f9a2) is signed off too, and
release 1.0 (commit 3dc4e27) carries the two faults that 1.1 mends. All
three tiles break M4.W.3 and M5.W.3 of the design rule manual, which
sign-off did not report (see above).
All three tops hold 5,256 M4 pads 96 nm tall on the scan RAMs.
Open at HEAD: icp_top on HEAD's tile (routed, not finished; the
tile's own sign-off passes), the kit's deck on every window,
`make handoff`,
`make signoff` from an empty build at HEAD (about 6 h; not run), and
`xprop` (signoff/pending). The path to release 1.0 is in the run records: the tile's
in runs/tile_*.rst, the top's closure on the 2.18:1 outline in
runs/top_closure.rst, and the release run in runs/release_1.0.rst. The
runs of releases 1.1 and 1.2, with the solver's rounding mended, the
pin limits in the views and the balance rule mended, are in
runs/rounding_pin_limits.rst. The table of
runs is runs/runs.csv and the sign-off figures of record are
runs/signoff.csv (the top's from release 1.1's run, the tile's from
release 1.0's, whose layout it keeps).

The tile clock trunk's repeaters (commit 2233c2f, on a branch that did
not survive) are not in HEAD; runs/top_closure.rst, section 30, holds
their run.

Sign-off's mutant run at the top on HEAD's bench caught 28 of 30 mutants
and 20 of 20 in control logic, and the tile's release run 29 of 30 and
19 of 20, where the tile's own bench is an extra sign-off bench. Every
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
| `make top-place`, `make top-cts`, `make top-grt`, `make top-route`, `make top-eco`, `make top-eco2`, `make top-gds` | the top's stages on the tile's views; `top-grt` stops with its congestion report when the router's table shows overflow; `top-eco` mends up to 200 route markers and repairs slew, hold and setup on the route's extracted parasitics, in up to three sessions when its routing stops on a pin without access point; `top-eco2` moves the cells at up to 50 markers that the ECO's route left |
| `make signoff` | both levels rebuilt, `signoff run` on each and the project's own checks, in three phases of two lanes (the Makefile's section "Sign-off of both levels"); 4 h 44 min from a clean checkout at release 1.0 (runs/release_1.0.rst); 6 h 22 min from a clean checkout of 8a3d295, which did not pass; 2 h 56 min at 8cfe720 from that run's build, redoing the top from the ECO on (see above) |
| `make handoff` | the hand-off views of both levels in build/handoff (GDS, LEF, Liberty at SS, TT and FF with slew and load limits on every pin that the block reads or drives, tie outputs aside, Verilog, SPEF, SDC per mode and corner) and their read-back checks |
| `make check-port-budgets`, `make bus-report`, `make check-bus-latency-final` | tile pin arrivals against the tile's port budgets on the routed top, each bus's wire by layer and any pass over a tile, the register count on the final netlists |
| `make top-congestion-picture`, `make top-layout-picture` | the global route's congestion map and the routed top, as PNG in runs/ |
| `make top-grt TOP_GRT_OVERFLOW_LIMIT=N`, `make top-route TOP_DRT_END_ITER=K` | a run known to be dirty: let N units of global routing overflow through, stop detailed routing after iteration K |
| `make check-bus-latency`, `make check-scan-shift`, `make check-xprop-elaborated` | register count on the spine buses, scan shift through every chain, four-state reset simulation |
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
