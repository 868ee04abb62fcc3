=========================================================
Own checks 1: scan, clock, flat timing, floorplan, reset
=========================================================

The project's own checks cover what the sign-off command does not measure:
a shift through every scan chain of both levels' netlists, the compute
clock's insertion and skew through both levels, flat timing of the whole
block, the floorplan targets of the final databases, and a four-state reset
test of the top's outputs. ``make own-checks`` runs them all. They ran on
copies of three sets of results, so that the flow's later runs could not
change their inputs halfway.

1. Runs
=======

The inputs of each run are listed below. Routed parasitics are the flow's
own extraction, one file for every corner because the PDK has one set of
extraction rules.

.. list-table:: Inputs of the runs
   :header-rows: 1

   * - Run
     - Tile
     - Top
     - Parasitics and clocks
   * - placed
     - detailed placement
     - detailed placement
     - estimated from the placement, ideal clocks
   * - routed A
     - first routed tile (fill after routed repair)
     - first routed top
     - extracted, propagated clocks
   * - routed B
     - routed tile with routed hold repair and its ECO
     - routed top on that tile's views
     - extracted, propagated clocks

2. Results
==========

The figures of each run are given below against the specification's limits.
Flat timing is the worst slack over every path of the block, with the tile's
netlist and parasitics in all twelve instances.

.. list-table:: Figures of the own checks
   :header-rows: 1

   * - Figure
     - Limit
     - placed
     - routed A
     - routed B
   * - tile chains, flops each
     - shift correct
     - 8 x 683, pass
     - not run
     - 8 x 683, pass
   * - top chains, flops each
     - shift correct
     - 8 x 8,595 or 8,596, 1 x 80, pass
     - not run
     - 8 x 8,595 or 8,596, 1 x 80, pass
   * - clock insertion, both levels
     - 595 ps
     - no tree, fail
     - 529.9 ps
     - 574.0 ps
   * - clock skew, both levels
     - 100 ps
     - no tree, fail
     - 45.9 ps
     - 89.2 ps
   * - func setup, SS
     - 0 ps
     - -14.5 ps (45 endpoints)
     - -123.4 ps (69 endpoints)
     - +5.1 ps
   * - func hold, SS and FF
     - 0 ps
     - +20.5, +3.5 ps
     - +19.2, +7.6 ps
     - +8.7, +6.0 ps
   * - shift setup, SS
     - 0 ps
     - +420.9 ps
     - +272.6 ps
     - +271.5 ps
   * - shift hold, SS and FF
     - 0 ps
     - +20.5, +3.5 ps
     - +19.2, +7.6 ps
     - +8.7, +6.0 ps
   * - tile utilization
     - 52%, within 3 points
     - 56.1%, fail
     - 59.4%, fail
     - 58.9%, fail
   * - register file bounding box
     - 50% of the tile
     - 23.6%
     - 23.7%
     - 23.6%
   * - channels between tiles
     - 10 um
     - 4.05 um
     - 4.05 um
     - 4.05 um
   * - SLVT share, tile and top
     - 32%
     - 0%, 0%
     - 0%, 0.8%
     - 0%, 0.1%
   * - unknown outputs after reset, RTL and netlist
     - none
     - none, none
     - not run
     - none, none

Every register file cell lies inside the tile's one fence region
(77.5 um x 29.2 um) in all three runs. The reset test samples the outputs
1,406 times on ``clk`` and 330 times on ``hclk``, through idle inputs,
traffic with 14 accesses (5 of them refused as intended) and a reset of
each domain in mid-traffic.

3. Flat timing
==============

The placed run misses setup at SS on the error broadcast. The north channel
register drives tile 0's adaptation read address through 12 repeaters, and
the path reaches the tile pin at 473 ps, against the tile's input budget of
450 ps:

.. code-block:: text

   Startpoint: u_error_select.err_phase[3]$_DFF_P_
   Endpoint: u_tile_0/u_read_adapt_newer.word[12]$_DFF_P_
    29.0  473.4 v max_length7637/Y (BUFx6f_ASAP7_75t_L)
    29.9  503.3 v u_tile_0/input1943/Y (BUFx12f_ASAP7_75t_L)
   -14.5   slack (VIOLATED)

Routed A misses by 123 ps on the westward transmit bus into tile 11. The
top's repeaters bring the word to the tile's ``ft_in`` pin 448 ps after the
launching register's clock (995 ps after the edge at the ``clk`` port), and
the tile's input and hold buffers on that input add another 536 ps before
the history register. The top's timing view of the tile hides
this, because the view carries the tile's input budget and not the delay
behind the pin:

.. code-block:: text

   Startpoint: u_tx_bus.bus_stage[15][30]$_DFF_P_
   Endpoint: u_tile_11/u_history.g_entry[2].word[30]$_DFF_P_
    37.0  994.5 v rebuffer9024/Y (BUFx3_ASAP7_75t_L)
    87.7 1082.2 v u_tile_11/hold6441/Y (HB3xp67_ASAP7_75t_R)
   ...
     0.0 1530.6 v u_tile_11/u_history.g_entry[2].word[30]$_DFF_P_/D
   -123.4   slack (VIOLATED)

Routed B, with the tile's routed hold repair and the top rebuilt on its
views, meets every mode and corner. Its worst setup path lies inside tile 6
(adaptation accumulator to term register), and its worst hold path inside
tile 4 (history to adaptation read port). Flat hold is 8.7 ps at SS and
6.0 ps at FF, which at FF is no more than the hold margin that the tile's
flow keeps for flat timing.

4. Clock
========

The segments of the compute clock in routed B are given below against the
budgets of the specification's clock distribution. Arrivals are the mean of
the early and late arrival at SS.

.. list-table:: Clock segments, routed B
   :header-rows: 1

   * - Segment
     - Pins
     - Mean
     - Max
     - Skew
     - Budget
   * - ``clk`` port to tile pins
     - 12
     - 327.5 ps
     - 331.9 ps
     - 11.7 ps
     - 330 ps, 40 ps
   * - tile pin to tile registers
     - 65,568
     - 180.8 ps
     - 242.2 ps
     - 77.1 ps in one tile
     - 230 ps, 50 ps
   * - ``clk`` port to top registers
     - 3,195
     - 500.8 ps
     - 533.0 ps
     - 44.0 ps
     - 560 ps, 40 ps
   * - both levels
     - 68,763
     - 507.9 ps
     - 574.0 ps
     - 89.2 ps
     - 595 ps, 100 ps

Both limits hold, with 21 ps of insertion and 10.8 ps of skew to spare. The
tile's internal skew (77.1 ps, against 32.6 ps in routed A) and the top's
register skew exceed their segment budgets, and the tile's latest registers
set the block's insertion.

5. Tile utilization
===================

The tolerance is 3 points. The outline is snapped to whole rows and sites,
which moves the figure by less than 0.3 points, and the rest of the band is
for the port, tree and repair buffers that the flow adds once the outline is
fixed. In routed A the tile's 9,018 um2 core held 4,774 um2 of logic cells
(52.9%), 202 um2 of repair buffers, 168 um2 of hold buffers, 151 um2 of port
buffers and 57 um2 of clock buffers, which gives 59.4%. The check stays
failed, and the figure goes to the pending list until the hold and repair
buffers shrink or the outline is sized for them.

6. Seen to fail
===============

Each check was run once on a bad input, as listed below. The commands stand
beside each check in its script or make target.

.. list-table:: Failing cases
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - scan shift
     - placed tile netlist with one flop's scan enable cut
     - chain 2: 200 of 200 bits unknown, fail
   * - scan shift
     - placed tile netlist with one scan input cut
     - trace: chain 2 is open at ``ft_out[0]$_DFF_P_/SI``; simulated with
       the intact trace, 200 of 200 bits unknown, fail
   * - scan shift
     - placed top netlist with tile 5's chain 7 input tied low
     - trace: chain 7 is open at a constant, fail
   * - clock insertion
     - placed netlists (no tree); routed B with a 500 ps limit
     - no clock tree in either level, fail; 574.0 ps, fail
   * - flat timing
     - placed, shift constraints with a 1.5 ns ``clk``
     - shift SS setup -1,192.6 ps, fail
   * - floorplan targets
     - placed top with a 4 um channel limit; routed B top with a 0.05% SLVT
       limit; placed tile with a 20% register file limit
     - channels 4.05 um, fail; SLVT 0.1%, fail; register file 23.6%, fail
   * - reset test
     - RTL with the fill counter's reset removed
     - ``out_valid`` unknown at 1,259 of 1,406 samples, fail
   * - reset test
     - routed B top netlist with the ``out_valid`` port buffer's input cut
     - ``out_valid`` unknown at 1,406 of 1,406 samples, fail

7. Open points
==============

The netlist simulations run without delays and with every cell taken as its
RVT twin, since the kit's cell models exist for RVT only and a flavour does
not change a cell's function. They prove the chains' connections and
order, not shift timing, which the flat timing covers in shift mode. Capture
through the chains was not simulated.

The flat constraints count port budgets from the mean arrival at every
compute register of the block, the tiles' included, while the top's own
timing counts from its own registers. The two differ by 7 ps in routed B
(507.9 ps against 500.8 ps).

Routed A's scan and reset checks were not run on copied inputs, so no
figure is given for them. The SS and FF parasitics of each level are one
extraction.
