===============================================
Tile placement 1: first floorplan and placement
===============================================

The first pass of the tile through detailed placement, at TAPS = 3, with the
functional constraints (SS 0.63 V 100 C, 5% derates, 28 ps setup and 8 ps
hold uncertainty, ideal clocks).

1. Floorplan
============

The core is sized from the synthesized cell area with every flop counted as
its scan twin (4,593 um2 for 5,464 flops), at 52% utilization and a height of
1.5 times the width.

.. list-table:: Tile outline
   :header-rows: 1

   * - Item
     - Value
   * - core
     - 76.788 um x 115.290 um (427 rows)
   * - die (core plus 0.54 um)
     - 77.868 um x 116.370 um
   * - register file fence
     - rows 146 to 246, 27.3 um high, 23.7% of the core, centred at 0.46
   * - fence contents
     - 4,854 cells, 1,084 um2 with scan (52% of the band)
   * - pins
     - 850 a side on M4 and M2, 110 on the north edge on M3
   * - scan chains
     - 8 of 683 flops

The plan put the fence at 35 to 40% of the tile. The placer keeps every other
cell out of a region, and the history, its four read ports, the window and
the logic in their fan-in take only 1,084 um2, so a 38% band was filled to
25% while the rest of the core rose to about 68%. The band is therefore sized
to the register file at the tile's utilization, which gave 23.7%, well within
the limit of 50%. The transmit word pins lie within the band on M4 tracks
between the partial-sum pins.

2. Timing at placement
======================

Global placement reached a worst slack of -45.8 ps (TNS -2,833 ps) before
repair. Design repair and setup repair after legalization left the figures
below.

.. list-table:: Placed timing (SS, ideal clocks)
   :header-rows: 1

   * - Figure
     - Global placement
     - Detailed placement
   * - WNS (ps)
     - -45.8
     - -5.8
   * - TNS (ps)
     - -2,833
     - -19.7
   * - worst hold (ps)
     - -40.1
     - -40.2
   * - utilization
     - 54%
     - 54%

The goal of -47 ps is met. The nine failing endpoints are all bits of
``u_read_adapt_newer.word``, from ``err_phase[1]``:

.. code-block:: text

   err_phase[1] (in)            450.00 external + 14.29
   _30079_/Y AOI211x1 ... _41758_/Y OR3x2     13 cells
   u_read_adapt_newer.word[3]/D  arrival 889.26  required 883.50  slack -5.76

The logic is the adaptation read address in ``ec_tile`` (the compare
``err_phase < delay_offset`` and the address sum with ``tile_id``) followed by
the 32-to-1 select of ``ec_read_port``. The address part that does not depend
on ``err_phase`` could be registered a cycle ahead, so that only the compare
and a one-step decrement remain after the port. The worst hold figure comes
from inputs with a -32 ps minimum delay (``cfg_wdata[16]`` to
``u_config.request_data[16]``) under ideal clocks, and is left to the clock
tree stage.

3. Checks and times
===================

The CI part (synthesis, the first four stages, the constraint, macro and
supply checks, the floorplan and scan check, and the equivalence of the
placed netlist with the RTL) took 39 s from a clean build on 8 threads. The
equivalence checker proved the placed netlist equal to the RTL with
``scan_en`` at 0.

.. list-table:: Stage times
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis
     - 8
   * - floorplan
     - 1
   * - scan swap
     - 1
   * - power grid
     - 0
   * - global placement and scan stitch
     - 9
   * - detailed placement and repair
     - 13
   * - equivalence
     - 15

Global routing, the clock tree and the FF corner were not run, so overflow,
DRC count and FF hold are open.
