.. ===========================================================================
.. top_global_route.rst : first global routing of the top
.. ===========================================================================

================================
icp_top: first global routing
================================

1 Runs
======

``make top-route`` ran global routing on the clock tree database of
commit dfa4c47 with a quarter of the tracks of M2 to M7 held back. It
restarted its overflow iterations three times in 40 minutes without
converging and was stopped. A second run on a copy of the same database
held back 10% of M6 and M7, allowed congestion and stopped after two
overflow iterations (7 minutes), to read where the overflow lies.

2 Findings
==========

The overflow is horizontal and large on every signal layer::

   Layer    Resource   Demand   Usage   Max H / Max V / Total Overflow
   M2         616206   250537  40.66%     30 /  2 / 14576
   M3         553535   291734  52.70%      3 / 17 / 41650
   M4         602655   288192  47.82%     27 /  2 / 26771
   M5         403734   196597  48.69%      3 / 12 / 26365
   M6        1091538   297363  27.24%     87 /  2 / 107997
   M7        1973347   264170  13.39%      3 / 14 / 30549
   Total     5241015  1588593  30.31%    153 / 49 / 247908

The overflow spots (runs/icp_top_cts_congestion.png, in red) line both
edges of the spine between x 125 and 250 um, beside the result merge and
the accumulator, and the nets named there are the wide spine buses:
``sums`` (16 sums of 64 bits), ``pose`` and ``new_pose`` (384 bits each)
and the merged results. The 1,024-bit ``sums`` bus ran from the
accumulator both west to the register file and east to the solver,
although the register file reads one 32-bit word of it at a time. Over
the tiles only M6 runs horizontally, and the via stacks from the tiles'
M5 straps to the M8 mesh leave it about a third of its tracks.

3 Fix
=====

The register file now reads one sum at a time through a 4-bit index and
a 64-bit return path (commit 62bf309, design review R25), so 68 wires run
west in place of 1,024. The bench passes 15 of 15 and coverage stands at
99.6% of lines and 98.8% of branches on that commit. The top was
placed and its trees built again on that RTL, and the same two-iteration
global route halved the overflow::

   Layer    Resource   Demand   Usage   Max H / Max V / Total Overflow
   M2         615415   244431  39.72%     14 /  3 / 6396
   M3         553535   264174  47.72%      3 / 12 / 21002
   M4         602655   276016  45.80%     26 /  2 / 8712
   M5         403734   181869  45.05%      3 / 11 / 16184
   M6        1091538   251960  23.08%     77 /  2 / 61838
   M7        1973347   224326  11.37%      2 / 16 / 22518
   Total     5240224  1442776  27.53%    125 / 46 / 136650

.. table:: Global routing overflow, two overflow iterations

   =========================  ============  =============
   Figure                     sums 1,024    sums port 68
   =========================  ============  =============
   Total overflow             247,908       136,650
   Worst horizontal gcell     153           125
   Wire length                1,115,839 um  1,033,349 um
   =========================  ============  =============

What is left lies at x 100 to 175 um, in the spine and on M6 over the
west tiles, and the nets most often named there are ``new_pose`` and
``pose`` (384 bits each, between the solver at the east end and the
transform and register file at the west end), then the merged and tile
results (runs/icp_top_cts_congestion.png, from the second run). The next
fix is to pass the pose between the solver and the transform one word a
cycle, as the sums now pass to the register file, and to give the result
merge room beside the west tiles' pins.

4 Pose port and west strip
==========================

A count of the nets whose pins lie on both sides of a vertical cut, on
the clock tree database of 62bf309, read 1,202 nets at x = 100 um, 2,252
at x = 150 um, 1,653 at x = 200 um and 974 at x = 250 um. At x = 150 um
768 of them were ``pose`` and ``new_pose``, and 497 were the result
merge's own nets.

The solver now returns the pose one word a cycle and keeps a copy of its
own (commit 0cfed27, design review R26). On that RTL, placed and with its
trees built, the same two-iteration global route read 92,995 (run
build/top_grt_dev3). Of it, 89,117 lay between x = 100 and 150 um, over
both west tiles and in the spine, among the result merge's nets, the west
tiles' pins, the transform and the register file.

The register file, the control and the transform then moved out of the
spine into the west strip between the RAM columns, which held 313 um2 of
cells in 3,694 um2 (plan 5.3). The spine's fences fell from 62.6% to
51.5% of their area, and the result merge came to lie over the west
tiles' pins. Placement then read -47.2 ps of setup (the solver's skip
flag) and the trees -7.7 ps and +4.5 ps of hold (commit 0cfed27 with the
solver mapped for 700 ps, commit bc51291, which moved its area by 0.2 um2).
The trees' register means were 450.6 ps (clk), 440.8 ps (clk_lite) and
456.8 ps (tile registers, through the tile view), estimates. The same
two-iteration global route then read::

   Layer    Resource   Demand   Usage   Max H / Max V / Total Overflow
   M2         613369   236976  38.64%      2 /  0 / 18
   M3         553535   243674  44.02%      0 /  1 / 1
   M4         602655   261961  43.47%      3 /  0 / 24
   M5         403734   151588  37.55%      1 /  2 / 21
   M6        1091538   136341  12.49%      3 /  1 / 600
   M7        1973347   124443   6.31%      1 /  2 / 32
   Total     5238178  1154983  22.05%     10 /  6 / 696

.. table:: Global routing overflow, two overflow iterations

   ================================  ==============  =====================
   Change                            Total overflow  Wire length
   ================================  ==============  =====================
   sums 1,024 bits (dfa4c47)         247,908         1,115,839 um
   sums port (62bf309)               136,650         1,033,349 um
   pose word port (RTL of 0cfed27)   92,995          961,201 um
   west strip units (bc51291)        696             826,979 um
   ================================  ==============  =====================

What is left lies on M6 over the east RAM column (x 40 to 60 um, y 90 to
140 um), where the nets between the strip and the spine cross: the RAMs
block M1 to M4, M5 runs vertically, and the supply via stacks from M5 to
M8 take about a third of M6's tracks. The stage's own run of twenty
congestion iterations, restarted three times as the router took the
non-default rules off clock nets, had not removed it after 35 minutes and
was stopped.

Not done at the time of this record: detailed routing, fill, GDS and the
top's whole sign-off run.

5 Gap between the RAMs
======================

The nets between the west strip and the spine cross the east RAM column
on M6 alone. An experiment placed each column's two RAMs 12 um apart,
the gap at y 102 to 114 um in the middle of the spine's height, so that
M2 and M4 cross there too (RAMs at y 18 and 114 um in place of 24 and
108 um; run build/top_ramgap, on the synthesized netlist of commit
bc51291, flow scripts of commit 4a280cf with that one change to the
floorplan, six threads). Placement read -43.7 ps, the trees +17.8 ps of
setup and +6.5 ps of hold, and the same two-iteration global route::

   Layer    Resource   Demand   Usage   Max H / Max V / Total Overflow
   M2         613827   245894  40.06%      2 /  0 / 8
   M3         555207   244308  44.00%      0 /  0 / 0
   M4         602407   268285  44.54%      1 /  0 / 6
   M5         403519   152302  37.74%      1 /  1 / 5
   M6        1091538   125185  11.47%      2 /  0 / 145
   M7        1973347   118210   5.99%      0 /  1 / 2
   Total     5239845  1154184  22.03%      6 /  2 / 166

The wire length was 820,971 um. The 166 units left are spread in ones
and twos over the east RAM column and the result merge. The gap is in
the floorplan from the commit that adds this section on.

Built by make from commit 47b483e (the gap in the floorplan), placement
and the trees repeated the experiment's figures (-43.7 ps, then +17.8 ps
setup and +6.5 ps hold). The global routing stage, with its three
congestion iterations, left 88 units against its limit of 0, stopped
with its congestion report and wrote grt_congested.odb in place of
grt.odb, as it is written to do.

6 First detailed routing
========================

Before the gap, the global routing stage ran on the clock tree database
of commit bc51291 with an overflow limit of 1,000 for a first, dirty pass
(make top-grt TOP_GRT_OVERFLOW_LIMIT=1000). Three congestion iterations
left 581 units, and 681 after repair and the incremental route; repair
took setup from -34.3 to -6.7 ps (TNS -27.9 ps, the solver's accumulator)
and hold to +10.0 ps with 682 hold buffers, at global-route parasitics.

Detailed routing on that database ran 35 minutes to 80% of its first
iteration, with 97,874 violations counted there, against 10,113 at the
end of the tile's first iteration. A second run, told to stop after its
third iteration (TOP_DRT_END_ITER=2) and sharing the cores with the gap
experiment, had reached 80% of the first iteration after 47 minutes.
Both were stopped, the second because it could not end in the time left
for this pass. The top has no routed database yet.

7 Supply via stacks over M6
===========================

The congestion report of the stage in section 5 put most of the 88 units
on M6 (119 of the 133 units that the router's own table counts over all
layers). Over the scan RAMs, whose obstructions cover M1 to M4, M6 is the
only horizontal layer left, and every stack from a top M5 strap to an M8
strap covered the strap's whole 2 um width on M6 (cut arrays of 18 rows).
VDD and VSS straps of 2 um every 6 um closed two thirds of M6's tracks
there, at every M5 strap.

An experiment on the clock tree database of 47b483e took the supply wires
off, built the grid again with the stacks above the top's M5 straps held
to two rows of cuts (add_pdn_connect -max_rows 2; the tiles' stacks stay
full), and ran the stage's global route (three congestion iterations,
same layer adjustments):

.. table:: Global route on the 47b483e trees, supply grid rebuilt

   ===============================  ============  ==============  ===========
   Stacks M5 to M8 (core)           report units  router's total  wire (um)
   ===============================  ============  ==============  ===========
   18 rows (the stage, section 5)   88            133             832,046
   2 rows                           7             34              783,386
   2 rows, M6 and M7 adjusted 0.05  7             34              783,386
   1 row                            4             15              788,113
   ===============================  ============  ==============  ===========

M6's demand rose from 125,763 to 204,743 once the stacks let it through.
The 7 units left lie at x 97 to 109 um, y 107 to 114 um, among the result
merge's cells, on M4 and M6. The layer adjustment of M6 changed nothing.
A single row of cuts gained 3 units more and halves the cuts again; it
was not taken. The flow from this section's commit builds the grid with
two rows and places with the router's layer adjustments, routability
driven, for the result merge's 7 units.

8 Routability-driven placement, gated branches, the stage's verdict
===================================================================

Built by make from the flow with two rows of cuts and routability-driven
placement (global_placement -routability_driven, with the router's layer
adjustments set beforehand; the placer inflated cells by 2.8%), placement
read -48.6 ps setup and the trees +16.1 ps setup and -7.0 ps hold (clk
registers 450.8 ps, clk_lite 455.4 ps, tile registers 458.0 ps). The
global routing stage's first route left no overflow. After repair (261
hold buffers) the incremental route ended with congestion: 5 units in
the report, again at x 97 to 100 um, y 107 to 114 um, and at the
solver's west end (x 215 to 222 um).

The nets on those edges were the roots of the result merge's 32 gated
clock branches, which carry the tree's double-spacing rule. Routes from
the start (three congestion iterations) on the repaired databases that
the stage wrote, with the rule taken off some clock nets first:

.. table:: Global route again on repaired databases

   ==============================================  ==============================
   Database and change                             router's total (report units)
   ==============================================  ==============================
   first stage's, no change                        15 (2)
   first stage's, rule off 106 nets under 40 um    0 (5)
   stage with the 40 um rule, after repair         15 (2); its first route 0 (0)
   that database, rule off the merge's 32 roots    0 (2)
   that database, rule off all 40 left             61 (46)
   ==============================================  ==============================

The last row shows how far one route differs from the next on a small
change. The stage was then run with the rule off both kinds (138 nets,
8 trunk nets keeping it): its first route, before any repair, left 48
units (42 in the report), among them single units over the north-west
tile (x 64 to 103 um, y 140 to 170 um) where the tile's supply stacks
leave M6 no track. The spine's middle sits at the edge of its capacity,
and a route there is not settled by one change of rule. That version was
not kept: the stage takes the rule off the clock nets under 40 um only
(half-perimeter of their pins), and the trunks keep it.

The stage's verdict is now the router's own: the total of its final
table over all layers, and at least 1 where it warns that it finished
with congestion (GRT-0115). The report's units, which count edges of the
two-dimensional grid and at times disagree with the table (5 units
against a table of 0 above), are printed beside it. After repair the
nets are routed again from the start, since an incremental route prints
no table. The parser was seen to fail: on output with no final table it
stops the stage with an error, on a log that holds GRT-0115 it returns at
least 1, and on the three logs above it returns 15, 0 and 61.

9 Detailed routing from the stage's database
============================================

The global routing stage, run with an overflow limit of 20 (make top-grt
TOP_GRT_OVERFLOW_LIMIT=20, a run known to be dirty), wrote grt.odb from
commit d147fa6 with the router's table at 0 units before repair and 15
after (2 in the report), setup -1.9 ps, TNS -2.0 ps and hold -13.3 ps at
global-route parasitics. Detailed routing on twelve threads:

.. table:: Detailed routing, iterations and violations

   =========  ==========  =======
   Iteration  Violations  Minutes
   =========  ==========  =======
   0          71,314      21.7
   1          42,881      30.4
   2          39,218      27.8
   =========  ==========  =======

In iteration 0, eolKeepOut (M2 11,445, M4 7,382), metal spacing (M3
7,802) and shorts (M2 4,998) led. The report after iteration 2 holds
33,138 entries; 19,000 of them lie in x 80 to 120 um, y 80 to 120 um,
the west end of the middle fence, where the result merge's cells stand.
Falling by a tenth an iteration, the run could not end in this session
and was stopped in iteration 3.

Cell area in 10 um windows of the spine (um2 of cells in 100 um2 of rows)
gives the cause. After placement the result merge's windows held 58 to 87
um2, like the rest of the spine (55 to 67). The clock trees took them to
80 to 99: the result merge's 32 gated branches were built as trees of
their own, with 288 clock buffers in x 70 to 130 um, y 88 to 120 um (32
roots, then 104 and 152 at the next two levels, 76 um2), and 24 um2 of
dummy loads. Most of the rise is hold buffers: 202 um2 of the 4,503 that
the trees' stage put in (5,811 endpoints, -114.8 ps at the worst, on
scan inputs). Cell area by source in that box:

.. table:: Cell area in x 70 to 130 um, y 88 to 120 um (um2)

   ==============  =========  ======  ==============
   Source          placement  trees   global routing
   ==============  =========  ======  ==============
   result merge    956.8      965.9   965.9
   gain buffers    92.5       92.7    92.7
   accumulate      97.7       97.9    98.1
   hold buffers    --         202.0   211.8
   clock buffers   --         79.6    79.6
   dummy loads     --         24.5    24.3
   ==============  =========  ======  ==============

The worst endpoints were scan inputs, and the delay cells were allowed
(the stage frees HB*). The likely cause, not yet checked path by path, is
chains that link registers of clock branches whose arrivals differ by up
to about 115 ps. The placed database supports it: of the 6,867 links
where a register's scan input is driven straight by another register,
4,133 join registers on different clock nets, 2,489 of them between two
of the result merge's 32 gated branches (which hold 83 registers each),
and 279, 268, 265 and 223 in the solver's pose branches, the
accumulator and the pose transform. The chains are stitched by place
only. The next steps are there: the hold endpoints read by
clock branch, chains stitched within a branch where they can be, and the
gated branches balanced closer, judged at global route by the windows'
cell area and at detailed routing by the first iteration's count in
that area. An experiment with larger sink clusters
(-sink_clustering_size 30 -sink_clustering_max_diameter 60) left the
result merge's 288 clock buffers unchanged.

For a first pass to GDS, as the run is known to be dirty, detailed routing
was then run again and stopped after iteration 0 (make top-route
TOP_DRT_END_ITER=0).

10 Scan chains kept to a clock net
==================================

The stitcher now orders each chain's flops by clock net: the nets in the
loop order of their centres (east along the northern half of the band,
back west along the southern half), each net's flops in that loop order.
Built in an experiment from the pdn database of this build with the flow
of commit 801175f and that change, on three threads, through placement and the clock trees
only (not routed; the scan shift check has not run on it):

.. table:: Scan links and the trees' stage, stitched by place and by clock net

   ================================  ==============  ==============
   Figure                            by place        by clock net
   ================================  ==============  ==============
   links across clock nets           4,133 of 6,867  133 of 6,866
   hold endpoints at the trees       5,811           3,004
   hold buffers at the trees         4,503           1,414
   hold buffers in the merge's box   202.0 um2       11.5 um2
   cells and taps after the trees    9,800.2 um2     9,440.2 um2
   setup / hold after the trees      +16.1 / -7.0    +17.4 / +7.9
   ================================  ==============  ==============

The box is x 70 to 130 um, y 88 to 120 um. Its 10 um windows read 52
to 96 um2 of cells in 100 um2 after the trees, against 80 to 99 before
the change; the window at x 100 um, y 100 um read 87 after placement and
96 after the trees. The change is in the flow from the commit that adds
this section; it has not yet been routed.
