==============================================
Top placement 1: floorplan and first placement
==============================================

The first passes of the top through detailed placement, with the tile as a
macro described by its abstract from the tile's placed database (TAPS = 3).
Timing is at SS 0.63 V 100 C with 5% derates, 28 ps setup and 8 ps hold
uncertainty and ideal clocks. The tile's timing view has no clock latency
yet, because it was written before the tile's clock tree, so every figure
through a tile pin is an estimate.

1. Floorplan
============

The die follows from the tile outline in the abstract (78.570 um x
117.450 um) and the planned margins, snapped to sites and rows.

.. list-table:: Top outline
   :header-rows: 1

   * - Item
     - Value
   * - tile pitch (tile plus channel)
     - 82.620 um
   * - channel between tiles
     - 4.050 um
   * - west margin
     - 4.050 um
   * - north channel
     - 10.260 um (38 rows), rows start one row above the tiles
   * - east block
     - 40.014 um, from x = 991.980 um
   * - core
     - 1031.454 um x 127.710 um
   * - die (core plus 0.54 um)
     - 1032.534 um x 128.790 um
   * - supply grid
     - M1 and M2 rails, M5 links at 2.7 um pitch, M8 and M9 straps of
       1.6 um at 21.6 um pitch, M9 as supply pins
   * - scan chains
     - 8 of about 400 top flops behind tile 0's chains, and 80 hclk flops
       on chain 8

2. Runs
=======

The first placement left the north channel copy of the error register at
x = 740 um, where the placer put it between its input and the centre of its
twelve loads. Tile 11 was then 700 um away:

.. code-block:: text

   u_error_select.err_phase[3]/QN   54.5
   ... 13 buffers along the north channel
   u_tile_11/err_phase[3]           arrival 587.1
   library setup time               -441.1   slack -115.2

The registers that feed every tile (``u_error_select.err_*``,
``u_config_bus.cfg_*``, ``u_reset_control.rq1``) were then held in a 30 um
region at the middle of the north channel. A second region kept the east
pins' registers (transmit and received words, outputs) in the east block,
after the transmit input register had drifted 60 um west along its bus.
The placer keeps all other cells out of a region, so the decision logic was
pushed out of the east block and the worst slack fell to -966 ps. The east
region was narrowed to an 8 um strip along the east edge.

The next failure was a scan path in functional mode. The scan inputs stood
over the east block, 1000 um from tile 11, where the tile chains begin:

.. code-block:: text

   scan_in[1] (in)               100.0 external
   ... 19 buffers
   u_tile_11/scan_in[1]          arrival 879.8
   library setup time            -149.8   slack -116.6

``scan_in[7:0]`` now stand on the north edge over tile 11. This left the
first hop of the error broadcast, from the error register in the east block
to its copy at the middle of the row, as the worst path (-42.5 ps). The tile
then formed its adaptation read address a cycle ahead of the error phase,
and with the tile's new views every path met.

.. list-table:: Top placement, worst setup slack at SS (ideal clocks)
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ps)
   * - A
     - row, grid and chains, no regions
     - -115.2
     - -2,404
   * - B
     - broadcast registers at the row's middle, east pins' registers in the
       east block
     - -966.4
     - -116,535
   * - C
     - east pins' registers in an 8 um strip
     - -116.6
     - -1,624
   * - D
     - tile scan inputs over tile 11
     - -42.5
     - -112
   * - E
     - tile views after the tile's read address change
     - +17.2
     - 0

3. Result
=========

Run E is the committed flow. Design repair added 635 buffers and port
buffers on 599 ports; setup repair left the top's own cells at 3,362 um2. The
worst path is inside the decision pipeline
(``u_decision.stage1_tentative[12]`` to ``u_decision.stage2_y[117]``,
+17.2 ps). The worst hold slack with ideal clocks is +20.7 ps.

.. list-table:: Run E by stage
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Top cell area (um2)
   * - global placement, before repair
     - -1,260.3
     - -2,133
     - -7.8
     - 1,958
   * - detailed placement
     - +17.2
     - 0
     - +20.7
     - 3,362

4. Not checked
==============

Nothing here is routed, and no clock tree is built, so hold and the clock
budget of the *Arvika-EC Echo Canceller Specification* are untested. The
tile's views will change once the tile has its clock tree, which adds the
tile's own latency to every arc. Drop analysis of the grid was not run, and
the via arrays between M5 and M8 have not been through the design rule
check.
