.. ===========================================================================
.. top_clock_tree.rst : the top's clock trees and their balance
.. ===========================================================================

==========================
icp_top: clock trees
==========================

1 Runs
======

``make top-cts`` built the trees on the placed top in three runs. The
first two ran the stock tree builder with the tiles on the clock net, on
the placement made with the tile views of before commit bb86e3c (timed
without wire parasitics). The third ran the script as committed at
dfa4c47 on a placement redone with the views timed on the tile's SPEF.
Figures are at SS with placement parasitics, so they are estimates.

2 Tiles and clock gates on one macro tree
=========================================

With the tiles left on ``clk`` the builder put them and the 48 clock
gates on one macro tree (``Clock net "clk" for macros has 52 sinks``) and
then delayed the register tree by 61 buffers to match it::

   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 61 delay buffers

The registers' mean arrival came out at 487 ps. Gated branches stayed
about 70 ps apart, and the accumulator's product to residual path missed
setup by 116 ps with the capture branch early::

   475.7 ^ clkbuf_leaf_15_u_accumulate/pipe_clock/Y       launch
   404.7 ^ clkbuf_leaf_20_u_accumulate/ring_clock/Y       capture (less the period)
  -116.3   slack (VIOLATED)

The tiles and the scan RAMs now leave the net while the register tree is
built. The tiles get a trunk of their own: a root buffer at the port, one
buffer between the west pins and one between the east pins behind a
repeater halfway. The trunk is padded with delay buffers until the tiles'
registers, at the pin arrival plus the Liberty's ``max_clock_tree_path``
of 209.6 ps derated by 5%, meet the top registers' mean within 10 ps. The
register tree alone still reaches 475 ps, because the builder balances
the ungated registers against the deepest gated branch (the solver's).

3 Legalization of the repairs
=============================

Setup was +15.3 ps after repair and -116 ps after the following
``detailed_placement``, which moved cells by 0.9 um on average and added
14% of wire::

   average displacement        0.9 u
   delta HPWL                   14 %

Placement had spread the cells with a site of padding either side, and
legalization kept that padding, so each new clock, hold and repair buffer
pushed whole row segments aside. With the padding set to zero after
placement, the same repairs legalized with 0.1 um average displacement
and 2% more wire. A second setup repair after legalization recovers the
rest.

4 Result
========

.. table:: Clock tree stage, SS, placement parasitics (estimates)

   ===========================  ==============  ===============
   Figure                       First run       Run at dfa4c47
   ===========================  ==============  ===============
   Setup WNS                    -116.3 ps       +7.9 ps
   Setup TNS                    -701.2 ps       0.0 ps
   Hold WNS (FF)                +7.0 ps         -1.9 ps
   clk registers, mean          483.9 ps        474.9 ps
   clk_lite registers, mean     475.3 ps        469.2 ps
   Tile registers, mean         not balanced    482.8 ps
   Hold buffers                 427             2,937
   Utilization                  53.8%           53.5%
   ===========================  ==============  ===============

On the RTL of commit 62bf309 (the register file reads one sum at a
time), placement and the same tree script gave +11.6 ps setup and
-26.7 ps hold, with means of 494.1 ps (clk registers), 483.5 ps
(clk_lite registers) and 507.6 ps (tile registers), and 53.6%
utilization. Hold is repaired again at global routing.

The hold buffers rose with the tile views timed on the tile's SPEF, whose
hold constraints at the tile pins are larger, and with the scan RAMs'
50 ps hold at every corner (``u_scan_store/g_ram[1]`` was the worst
endpoint at -100 ps before repair, its clock taken from a leaf buffer
61 um away). Not checked here: routed and extracted timing, and the
clock slew and skew that sign-off's ``clocks`` check reads.

On that database ``make check-scan-shift`` passed (20 chains, 21,505
flops, every chain of both levels flushed) and ``make check-rules`` passed
all 11 rules of the top and 10 of the tile.
