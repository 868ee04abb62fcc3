============================================
Top route 2: the top on the final tile views
============================================

The top rebuilt from synthesis to fill on the views of the tile of *Tile
route 3*, with the supply mesh of *Top sign-off 1* (M8 straps every
10.8 um, M9 straps of 1.8 um every 12.5 um). Timing is at SS with 5%
derates, hold at SS and FF, and figures after detailed route are on
extracted parasitics.

1. Failure
==========

The first build (run a) missed setup by 168 ps after fill. The same flow
on the tile's earlier views (*Tile route 2*), built beside it for
comparison, met setup by 15.4 ps. The synthesized netlist and the tile's
placement were identical in both; only the tile's views differed, by
15 ps of clock latency.

.. code-block:: text

   Startpoint: u_reset_control.rq1$_DFF_P_
   Endpoint: u_tile_11 (rising edge-triggered flip-flop clocked by clk)
     2    5.53   30.28   62.26  568.51 v u_reset_control.rq1$_DFF_P_/QN
     ... 29 buffers ...
                 15.91    3.19 1334.70 v u_tile_11/rst_n (ec_tile)
   -165.00   slack (VIOLATED)

   Startpoint: u_reset_control.rq2$_DFF_P_
   Endpoint: u_readback_chain.link_data[346]$_DFF_P_
   -168.10   slack (VIOLATED)

The reset registers lay within 25 um of the same places in both builds, so
the wires were no longer. The difference was already there after global
placement, with ideal clocks: the path from ``rq1`` to tile 11 had eleven
stages in both, but one buffer drove 64.6 fF (about 300 um of wire) and the
next took 427 ps:

.. code-block:: text

   tile views    rq1 to tile 11 after global placement
   earlier       11 stages, slack +88.8 ps
   final         11 stages, slack -332.3 ps
                 rebuffer1500 drives 64.6 fF, rebuffer1501 427.3 ps

These buffers are not in the synthesized netlist (which holds nine). The
placer's timing-driven repair inserts them at an overflow of 0.3 and keeps
them, and the spreading that follows moves them freely, so that their
places depend on small changes elsewhere. Detailed placement then started
from a broken buffer tree (-414.5 ps against -330.2 ps), and its repair
took the target to be out of reach and stopped with the error select 100 ps
short.

2. Fix
======

The placer's repairs are now virtual (``-keep_resize_below_overflow 0``):
it still weights nets by timing, but keeps no buffer, and detailed
placement buffers the final placement. Run b is the same build with that
change alone.

3. Results
==========

.. list-table:: Top route 2 by stage (ps)
   :header-rows: 1

   * - Stage
     - Run a WNS
     - Run a TNS
     - Run a hold
     - Run b WNS
     - Run b TNS
     - Run b hold
   * - detailed placement (estimates, ideal clocks)
     - -100.1
     - -3,003
     - +20.7
     - -16.0
     - -76
     - +20.4
   * - clock tree (estimates)
     - -157.0
     - -12,056
     - +6.2
     - +13.0
     - 0
     - +6.3
   * - global route
     - -284.6
     - -38,317
     - +7.0
     - +18.5
     - 0
     - +7.5
   * - detailed route (extracted)
     - -204.6
     - -18,574
     - +7.0
     - +8.8
     - 0
     - +7.3
   * - repair on extracted wires
     - -168.3
     - -18,467
     - +8.0
     - +8.8
     - 0
     - +9.4
   * - fill
     - -168.1
     - -18,629
     - +8.0
     - +8.7
     - 0
     - +9.4

Run b's global route ended with one gcell edge one track over its adjusted
capacity, with free tracks, and detailed route and fill with no violations
and no wiring faults.

4. M9 straps for the drop
=========================

With one M9 strap of each rail under each bump, the top's drop analysis
read 1.77% on ``VDD`` and 2.47% on ``VSS`` (limit 2.0%), worst at the
tiles' centres (*Top sign-off 2*). Run c drew twice the M9 straps with the
grid (1.6 um at 6.25 um for each rail). The repairs move cells off the
supply rails that sag most, and with the new grid they moved 11 cells
where run b moved 12; from there the build took another course and missed
setup by 147.7 ps after fill on the error broadcast to tile 11 and the
reset to the west read-back links:

.. code-block:: text

   run b  RSZ-9496 Moved 12 cells off the supply rails that sag most.
   run c  RSZ-9496 Moved 11 cells off the supply rails that sag most.
   run c  global route: worst slack -246.4 ps, u_error_select.err_phase[3] to u_tile_11/err_phase[3]

Run d keeps run b's grid and adds the straps in the fill stage, 1.8 um
wide, halfway between the grid's straps of each rail, with copies of their
neighbours' M8 to M9 via arrays. M9 lies above every signal layer, so no
route changed. After fill, setup is met by 8.0 ps and hold by 9.4 ps, and
the drop reads 1.10% on ``VDD`` and 1.97% on ``VSS``.

Runs a to c show that the top's long nets (the error broadcast from the
middle of the row to tile 11 and the compute reset to the west read-back
links) take nearly the whole cycle, and that a small change in the repairs
can take them 150 ps past it. This is listed as a weakness of the top's
closure.
