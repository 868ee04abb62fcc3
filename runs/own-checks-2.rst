==============================================
Own checks 2: the final layouts of both levels
==============================================

``make own-checks`` on the final results of both levels: the tile of *Tile
route 3* (the layout that commit 5271c7a builds) and the top of *Top route
2*, each built from synthesis on a clean build folder. The checks ran on
the top of run d (commit b966ac4) and again on the top with its routed
change (commit 3420cbe, *Top sign-off 2*), with the same figures in every
row below. Routed parasitics are the flow's own extraction, one file for every
corner because the kit has one set of extraction rules. The checks, their
limits and their failing cases are those of *Own checks 1*; none of the
scripts changed.

1. Results
==========

.. list-table:: Figures of the own checks, final layouts
   :header-rows: 1

   * - Figure
     - Limit
     - Result
   * - tile chains, flops each
     - shift correct
     - 8 x 683, 200 bits each, 0 wrong, 0 unknown, pass
   * - top chains, flops each
     - shift correct
     - 8 x 8,595 or 8,596 and 1 x 80, 0 wrong, 0 unknown, pass
   * - scan flops on chains
     - all
     - 5,464 of 5,464 (tile), 68,843 of 68,843 (top with tiles), pass
   * - clock insertion, both levels
     - 595 ps
     - 556.2 ps, pass
   * - clock skew, both levels
     - 100 ps
     - 80.9 ps, pass
   * - func setup, SS and FF
     - 0 ps
     - +7.5 ps, +243.8 ps, pass
   * - func hold, SS and FF
     - 0 ps
     - +23.2 ps, +6.1 ps, pass
   * - shift setup, SS and FF
     - 0 ps
     - +213.5 ps, +590.9 ps, pass
   * - shift hold, SS and FF
     - 0 ps
     - +23.2 ps, +6.1 ps, pass
   * - tile utilization
     - 52%, within 3 points
     - 58.4%, fail
   * - register file bounding box
     - 50% of the tile
     - 23.6% (1,791 cells in 73.1 um x 29.2 um, none outside the
       77.5 um x 29.2 um region), pass
   * - channels between tiles
     - 10 um
     - 11 channels of 4.05 um, pass
   * - SLVT share, tile and top
     - 32%
     - 0 of 34,023 cells (0%), 31 of 27,047 cells (0.1%), pass
   * - unknown outputs after reset, RTL and netlist
     - none
     - none at 1,406 ``clk`` and 330 ``hclk`` samples, 14 transfers (5
       refused as intended), pass

Flat timing is the whole block with the tile's netlist and parasitics in
all twelve instances. Its worst setup path at SS lies inside tile 7
(``u_adapt.right_shifts[20]`` to ``u_adapt.accumulators[113]``), and its
worst hold path at SS inside tile 1 (history entry 20 to entry 18 on the
scan input).

2. Clock
========

.. list-table:: Clock segments at SS, mean of early and late arrival
   :header-rows: 1

   * - Segment
     - Pins
     - Mean
     - Max
     - Skew
     - Budget
   * - ``clk`` port to tile pins
     - 12
     - 328.4 ps
     - 333.9 ps
     - 12.0 ps
     - 330 ps, 40 ps
   * - tile pin to tile registers
     - 65,568
     - 180.9 ps
     - 220.6 ps
     - 55.5 ps in one tile
     - 230 ps, 50 ps
   * - ``clk`` port to top registers
     - 3,195
     - 540.1 ps
     - 556.2 ps
     - 80.9 ps
     - 560 ps, 40 ps
   * - both levels
     - 68,763
     - 510.8 ps
     - 556.2 ps
     - 80.9 ps
     - 595 ps, 100 ps

Both limits of the specification hold, with 38.8 ps of insertion and
19.1 ps of skew to spare. Two segment budgets of the plan's split are
exceeded: the tile's internal skew by 5.5 ps, from the routed change that
clocks the late adaptation read registers later, and the top registers'
skew by 40.9 ps, from the broadcast registers, which are clocked 100 ps
ahead of the others on purpose (*Top route 1*). The segment budgets are the
plan's split of the two limits, which are the requirements.

3. Open
=======

Tile utilization stays failed at 58.4% and is listed as pending; the cause
is that of *Own checks 1*, section 5. The flow's hold and repair buffers
and the port buffers fill the 52% outline's room.
