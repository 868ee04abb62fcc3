================================
Top sign-off 1: first whole runs
================================

The first whole sign-off runs of the top, on the routed top of *Top route
1* with the tile's routed views as the ``ec_tile`` macro. The top's drop
analysis is fed at the bumps of the integration notes, three points on the
M9 strap under each bump.

1. First run
============

Every check of the function, logic and timing groups passed, with setup met
by 18.9 ps and hold by 7.6 ps over both modes and corners. Four checks
failed:

.. code-block:: text

   FAIL  ir     fail drop/VDD: 3.2174 % (at most 2), 22.5 mV at clkbuf_leaf_34_clock_registers_3_net (1023.52, 107.19)
                fail drop/VSS: 3.5947 % (at most 2), 25.2 mV at clkbuf_leaf_47_clock_registers_3_net (1023.52, 13.5)
   FAIL  drc    fail rule/M6.W.2: 1107 of 'Max. vertical width of M6 : 640nm' at (1002.84, 68.96) ...
                fail rule/V7.M7.EN.1: 52 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (1005.73, 92.98) ...
   FAIL  levels fail ec_tile: no run of its own has judged this GDS
   ERROR record error run: runs/signoff.csv has no row for arvika_ec

The drop lay in the east block and the north channel above tile 0, where
most of the top's logic stands, at the rows furthest from each rail's bumps
(VDD at the top edge, VSS at the bottom edge). The current reaches them
along 75 um of M9 strap 1.6 um wide. The M9 straps are now 6 um wide. The
analysis had also counted no power in the tiles, so each tile now adds the
20.24 mW that its own run measured.

The design rule markers lay on the stacked vias from the M5 links to the M8
straps. Their cut arrays ran the full 1.6 um height of the M8 strap, which
left M6 pads 1.54 um tall (the layer allows 0.64 um across its direction),
and the V7 array had one row more than the V6 array under it, so its end
cuts lacked enclosure on M7. The stacks now keep to six rows of cuts, with
M6 pads of 0.44 um.

The check ``levels`` needs a passing whole run of the tile on the same GDS,
which does not exist yet, and ``record`` needs a recorded run.

.. list-table:: Runs by verdict of the checks that failed
   :header-rows: 1

   * - Check
     - First run
     - Second run
   * - ir
     - VDD 3.22%, VSS 3.59% (tiles not counted)
     - VDD 5.28%, VSS 5.74% (tiles counted)
   * - drc
     - 1,107 M6.W.2 and 52 V7.M7.EN.1 markers on 292 windows
     - 77 M9.W.5 markers on 292 windows
   * - levels
     - no tile run on this GDS
     - no tile run on this GDS
   * - record
     - no recorded row
     - no recorded row

2. Second run
=============

The second run was on the top with the broadcast registers clocked ahead,
M9 straps of 6 um, via stacks of six rows and the tile's newer views, with
each tile's own 20.24 mW now counted. Timing again passed in every mode and
corner (setup +15.3 ps, hold +6.3 ps), and the M6 and V7 markers were gone.
Three checks failed besides ``record``:

.. code-block:: text

   FAIL  ir     fail drop/VDD: 5.2849 % (at most 2), 37 mV at u_tile_7 (374.952, 60.886)
                fail drop/VSS: 5.7423 % (at most 2), 40.2 mV at u_tile_6 (457.284, 60.883)
   FAIL  drc    fail rule/M9.W.5: 77 of 'Max. width of M9 : 2000nm' at (994.84, 65.20) ...
   FAIL  levels fail ec_tile: no run of its own has judged this GDS

The analysis sinks each tile's current at one point in the middle of the
tile, on its M5 straps, and the M8 straps crossed them 21.6 um apart, so the
current ran up to 10.8 um along each M5 strap. In the top's own rows the
drop was 2.6 to 3.8% at the rows furthest from their rail's bumps, since
each rail had one bump row. M9 may be at most 2 um wide.

The bumps now hold each rail every 50 um in both rows, as the integration
notes give them, with M9 straps of 1.8 um at 12.5 um pitch, and the M8
straps come every 10.8 um. Trials of the drop alone, on the same layout:

.. list-table:: Drop trials (power and drop checks only)
   :header-rows: 1

   * - Bumps and straps
     - VDD drop
     - VSS drop
     - Worst cell of the top (VDD, VSS)
   * - one row per rail, M9 6 um at 25 um, M8 at 21.6 um
     - 5.28%
     - 5.74%
     - 2.9%, 3.8%
   * - both rails in both rows, same straps
     - 4.31%
     - 4.11%
     - 1.4%, 1.6%
   * - both rails in both rows, M9 1.8 um at 12.5 um, M8 at 10.8 um
     - 2.50%
     - 3.10%
     - 2.0%, 1.8%

In the last trial the worst point of each rail is the middle of a tile
(u_tile_11), where the VDD strap of M8 crosses 0.5 um away and the VSS strap
2.7 um away.

3. Not checked
==============

The design rule deck ran on 292 of the 1,456 windows of the die. Timing is
by the tile's Liberty views, not flat.
