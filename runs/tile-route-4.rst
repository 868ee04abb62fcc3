=======================================
Tile route 4: the outline at 52% final
=======================================

The tile of *Tile route 3* passed sign-off at 58.4% utilization, against
the specification's 52%. Its outline was sized so that the synthesized cells
filled 52% of the core, and every cell that the layout adds came on top.
This series sizes the outline from the final cell area instead.

1. Account of the final area
============================

``scripts/area_classes.tcl`` sorts the cells of a routed database by origin.
A cell whose name is in the synthesized netlist counts as synthesized, at the
area of its scan twin, and any resizing of it counts as timing repair. The
other cells are sorted by the name prefix that each stage gives them. On the
final tile of *Tile route 3* (``12_fill``) it gave:

.. code-block:: text

   core 9017.5 um2, 69 synthesized cells removed
   class              cells   area_um2   points
   synthesized        28058     4678.0    51.88
   port buffers        1808      152.7     1.69
   hold buffers        1591       97.0     1.08
   clock tree           290       57.6     0.64
   timing repair       2205      274.8     3.05
   routed changes        38        2.9     0.03
   tie cells             31        1.4     0.02
   total                        5264.6    58.38

The 6.4 points above the synthesized cells come from these causes:

* Port buffers (1.7 points). The flow puts one buffer at each of the 1,795
  ports, so that no port drives logic or loads a register directly and the
  timing views see the same cell at every port. The pin plan sets where
  these buffers stand, not how many there are, so they were kept.
* Hold buffers (1.1 points). Of 1,591, 920 sit in front of a scan input,
  where a chain joins two neighbouring flops with no logic between them, and
  about 100 on the west and north inputs, whose minimum input delay is
  -32 ps. Fewer scan hold buffers would need the chains stitched after the
  clock tree, which is a change of the scan plan rather than of the
  floorplan, so they were kept.
* Clock tree (0.6 points) and timing repair (3.1 points, added buffers and
  upsized cells). Neither has a floorplan cause.
* Routed changes and tie cells (0.05 points).

No class could be removed at the floorplan or the pin plan, so the outline
is sized for all of them. The flow now multiplies the synthesized area with
scan by a growth factor, and the CI check of the placed tile and the own
check of the routed tile were changed to match (the own check's band is now
one point either way).

2. Builds
=========

The first build used the growth of *Tile route 3* (1.124). It gave a die of
83.268 um x 124.470 um and 51.75% utilization, but missed setup in the
flow's timer by 8.2 ps at SS. The worst paths run from ``err_phase[1]`` and
``tile_id[3]`` through the adaptation read address compare and the 32-to-1
select into ``u_read_adapt_newer`` and ``u_adapt.error_base``:

.. code-block:: text

   Startpoint: err_phase[1] (input port clocked by clk)
   Endpoint: u_adapt.error_base[3]$_DFF_P_
                           450.00  679.77 ^ input external delay
                                  1088.03   data arrival time
                                    -8.15   slack (VIOLATED)

These paths lost about 7 ps against *Tile route 3* because the north pins
now lie about 4 um farther from the register file region. Four variants of
the same build, each with one change that could have a physical reason, all
left the paths near zero:

.. list-table:: Tile route 4, the error phase paths (flow's timer, SS, ps)
   :header-rows: 1

   * - Build
     - Change
     - Placed
     - Final
     - Utilization
   * - first
     - none
     - +2.0
     - -8.2
     - 51.75%
   * - a
     - tree skew bound 15 ps (30)
     - +2.0
     - -0.6
     - 51.73%
   * - b
     - register file region centred at 0.50 of the height (0.46)
     - +10.5
     - -5.6
     - 51.31%
   * - c
     - as b, with a setup margin of 15 ps in the placement and tree repairs
     - +6.9
     - -10.5
     - 51.34%
   * - d
     - setup margin of 15 ps in the placement and tree repairs
     - +6.2
     - -3.6
     - 51.52%

In a the tree came out with 34 ps of skew all the same, so the gain is not
the bound's. The repairs could not lift the placed paths past about +10 ps,
because the logic between the pin and the register is fixed at RTL freeze.
The tile's half of the budget was therefore widened instead: the north
inputs' maximum input delay went from 450 ps to 420 ps. The top's side of
these paths is the repeater chain along the north channel, whose delay is
designed in the specification (section 6.3) and needs 94 ps of slack at the
top, so it lies well inside the 380 ps that remain for it. None of the
variants above was kept. The growth was set to 1.121 from the first build's
final area (5,248 um2 over 4,683 um2).

3. Results
==========

The final build (commit 7277c54) has a die of 83.052 um x 124.200 um
(10,315 um2, goal at most 10,800 um2). Its area by origin:

.. code-block:: text

   core 10092.4 um2, 94 synthesized cells removed
   class              cells   area_um2   points
   synthesized        27841     4665.1    46.22
   port buffers        1808      149.5     1.48
   hold buffers        1411       87.5     0.87
   clock tree           273       58.2     0.58
   timing repair       1932      244.1     2.42
   routed changes         4        0.3     0.00
   tie cells             31        1.4     0.01
   total                        5206.3    51.59

The whole sign-off of this tile (run tile-route-4-s) passed every check but
``record``, whose recorded areas were those of the smaller outline:

.. code-block:: text

   slack pass setup/func/SS: 0.004766 ns, psx_in[240] to g_phase[15].u_sum.psx_out[0]$_DFF_P_/D
   slack pass hold/func/FF: 0.005043 ns, ft_in[11] to u_history.g_entry[31].word[11]$_DFF_P_/D
   clocks pass port_skew/func/SS/clk: 0.024086 ns (at most 0.04705)
   ir pass drop/VDD: 0.83643 % (at most 1), drop/VSS: 0.959 % (at most 1)
   FAIL  record  fail core_area_um2: 10092, recorded as 9017.5
                 fail die_area_um2: 10315, recorded as 9228

.. list-table:: Tile before and after (sign-off, SS setup and FF hold)
   :header-rows: 1

   * - Figure
     - Tile route 3
     - Tile route 4
   * - utilization
     - 58.4%
     - 51.6%
   * - die
     - 78.570 um x 117.450 um
     - 83.052 um x 124.200 um
   * - setup, hold
     - +0.2 ps, +2.6 ps
     - +4.8 ps, +5.0 ps
   * - port register skew
     - 38.9 ps
     - 24.1 ps
   * - drop VDD, VSS
     - 0.75%, 0.71%
     - 0.84%, 0.96%
   * - power (TT, workload)
     - 22.59 mW
     - 22.16 mW

The drop of this run still used the feed points of the smaller outline, six
rows of crossings 21.6 um apart. The sign-off configuration now takes its
feed points from ``scripts/tile_feed_points.py``, at every crossing of the
top's M8 straps (10.8 um apart on each rail) with the tile's M5 straps: 165
points on ``VDD`` and 180 on ``VSS``. With them the drop is 0.54% on ``VDD``
and 0.65% on ``VSS``. The whole sign-off was then repeated with
``--record`` (run tile-route-4-r, commit fe9aedf): SIGNOFF PASS with 27
checks passed and the same timing, and its figures are in
``runs/signoff.csv``. Setup and hold
margins stay thin: the worst setup path is now a west input, and the output
paths to ``scan_out`` and ``psl_out`` keep 2 to 25 ps.
