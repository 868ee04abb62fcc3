===========================================================
Top route 3: the larger tile, repeater chains and the grid
===========================================================

The top rebuilt on the views of the larger tile (83.052 um x 124.2 um) with the long nets built as fixed repeater chains
(specification, section 6.3). Build A keeps the M9 straps of *Top route 2*,
half of them added in the fill stage. Build B draws every M9 strap in the
power-grid stage, the change that broke run c of *Top route 2*, and centres
one M8 pair on the tiles' middle height. Build B is the final layout. Timing
is at SS with 5% derates, hold at SS and FF. Figures at global route are on
the router's estimates, after detailed route on extracted wires.

1. Cause
========

The error broadcast, the compute reset and the configuration bus run from
the north channel registers at the middle of the row to every tile, up to
460 um. Their buffering was left to the repairs, so their delay followed
every small change elsewhere, and one grid change cost 150 ps (*Top route
2*, run c). On the current tile, before this change, global route gave:

.. code-block:: text

   u_error_select.err_phase[0] to u_tile_0/err_phase[0]   35.7 ps   9 repair buffers
   u_reset_control.rq1 to u_tile_11/rst_n                  58.3 ps  10 repair buffers
   u_reset_control.rq2 to u_readback_chain.link_data[264]   6.8 ps  16 repair and hold buffers

2. Fix
======

The floorplan finds every tile input that all twelve tiles share and that
matches the broadcast patterns (55 inputs: ``err_*``, ``rst_n``,
``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``), and builds for
each a root repeater at the row's middle and a chain west and east with one
repeater above each tile's pin, one tile pitch apart. The read-back links'
reset (``rq2``) gets one chain from the east end with a tap buffer at each
tile, which drives the reset input of that tile's 33 link registers. The
repeaters are placed in the north channel rows, fixed and kept from the
repairs before placement. The segments take the router's M6 to M7 range,
and the error and link chains a double-width, double-spacing rule.

Four more changes came from the paths that the first builds reported:

- The end tiles keep a repeater of their own. Fed from a whole segment,
  tile 11's setup at ``err_phase`` rose from 261 ps to 302 ps with the
  input slew.
- Tiles 5 and 6, next to the middle, take their pins through an HB2. Their
  data arrives one segment after the early-clocked register, and for their
  hold the repairs had put two hold buffers (73 ps) in front of the root,
  which slowed every tile.
- The broadcast advance cannot grow: at 165 ps the own clock check read
  170.3 ps of skew through both levels (limit 100 ps), at 100 ps 90.9 ps.
  The repeaters are SLVT instead (726 BUFx12f), and the broadcast
  registers and the inverters in front of the roots are set to SDFHx4 and
  INVx4 and kept, since the repairs had shrunk them to SDFHx1 and INVx1
  (98 ps against 72 ps from clock to root).
- On the larger tile the tile pitch fell on half an M3 track (660 north
  pins without access) and an M5 link strap on a tile's edge (155
  end-of-line markers). The pitch is now rounded to the origin step and the
  link straps divide the tile pitch.

3. Results
==========

Build B is commit 421e860, which commit 4da6462 rebuilds with the same
timing reports, and build A is commit 00918bb with the change of
commit 63873b8 taken back, so that it has the M9 grid of *Top route 2*
(grid and fill stage) and the M8 pairs at their earlier offset. Both are on
the larger tile's views. The long-net figures are each group's worst path.

.. list-table:: Long-net setup slack at SS (ps)
   :header-rows: 1

   * - Group
     - A, global route
     - A, detailed route
     - B, global route
     - B, detailed route
   * - error broadcast (to tiles 0 and 11)
     - 144.5
     - 131.3
     - 134.8
     - 117.9
   * - compute reset from ``rq1`` (tiles and ``rq2``)
     - 274.3
     - 257.0
     - 238.5
     - 251.4
   * - configuration
     - 324.5
     - 309.1
     - 323.5
     - 294.2
   * - compute reset from ``rq2`` to the read-back links
     - 51.9
     - 87.3
     - 44.9
     - 102.9
   * - whole top after the routed change (setup, hold)
     - 45.9, 6.8
     -
     - 36.5, 6.3
     -

On build B's final layout the sign-off command (``--only
slack,electrical``, run top-route-3-b-s) gave setup +48.7 ps at SS and
hold +6.6 ps at FF, every electrical item passed. The own clock check
read an insertion of 556.8 ps and a skew of 92.1 ps through both
levels.

The error broadcast's path in build B after detailed route, from the
register's clock pin to tile 0:

.. code-block:: text

   u_error_select.err_phase[1]/QN (SDFHx4)    60.8
   _24438_/Y (INVx4)                          11.7
   repeater_err_phase_1_root/Y                21.6
   repeater_err_phase_1_5 ... _1/Y            31.9  73.6  48.9  38.1  41.4
   repeater_err_phase_1_0/Y                   41.4
   u_tile_0 library setup time              -285.0
   slack                                     117.9

The specification's stage delay is 38.0 ps. The routed stages average
46.8 ps (31.9 to 73.6 ps), because the segments step between M6 tracks on
M7 around the via stacks of the north channel's supply mesh (14 to 40 um of
M7 for 88 um of M6 on one segment), and the register to the tile takes
369 ps against 331 ps on paper.

4. Power grid
=============

Build B drew all 344 M9 straps (1.8 um, one of each rail every 6.25 um)
in the grid stage, where build A drew half of them and its fill stage the
other half. The grid generator wants a pitch of two straps and two
gaps, so the straps are now evenly spaced (1.325 um) where the fill stage
had left 1.6 um and 1.05 um.

The drop map of the first build with the chains, on the current tile and
with the grid of *Top route 2* run d (run top-route-3-a0-ir, 1.10% and
1.97%), placed the worst ``VSS`` point at each tile's centre, where sign-off feeds the tile's current on the nearest M5
strap of each rail. Via stacks between M8 and the tiles' M5 pins were equal
for both rails (165 each on tile 9), and so were the M8 to M9 vias within 8%.
The M8 pairs, though, lay at a fixed offset: the ``VDD`` strap crossed 0.5 um
from the feed point and the nearest ``VSS`` strap 2.7 um from it (4.7 um on
the larger tile), so the tile's current ran five times as far along its
narrow M5 strap on ``VSS``. The grid now centres one M8 pair on the tiles'
middle height, each rail 1.6 um from it.

On the larger tile the off-centre pair put the nearest ``VSS`` strap 4.7 um
and the nearest ``VDD`` strap 2.9 um from the feed point, and build A failed
the top's share on both rails. Centred, the pair took 0.34 points off
``VDD`` and 0.79 points off ``VSS`` (build B):

.. code-block:: text

   build A  fail drop/VDD: 2.1126 % (at most 2), 14.8 mV at u_tile_11 (44.472, 64.26)
            fail drop/VSS: 2.3404 % (at most 2), 16.4 mV at u_tile_5 (567.12, 64.26)
   build B  drop/VDD: 1.7676 % (at most 2), 12.4 mV at u_tile_11 (44.472, 64.26)
            drop/VSS: 1.5517 % (at most 2), 10.9 mV at u_tile_5 (567.12, 64.26)

With the tile's own 0.96% (its sign-off run on the larger tile) each rail
stays within the 3% of the specification. The first drop run on build B
took the earlier tile's sign-off report, whose power the command did not
apply to the larger tile's views (18.3 mW in all against 285 mW), and read
0.50% and 0.77%. It is not counted.

.. list-table:: Top drop (power and drop checks only)
   :header-rows: 1

   * - Layout
     - VDD
     - VSS
   * - build A on the current tile (M8 pair off centre), run top-route-3-a0-ir
     - 1.10%
     - 1.97%
   * - build A (larger tile, M8 pair off centre), run top-route-3-a-ir
     - 2.11% (fails)
     - 2.34% (fails)
   * - build B (larger tile, M8 pair centred), run top-route-3-b-ir
     - 1.77%
     - 1.55%

5. The read-back links' reset
=============================

In builds A and B the reset of the read-back links from ``rq2`` kept only
44.9 ps and 51.9 ps at global route. Its chain delivers the reset in time,
but the hold repair put up to four delay cells (155 ps at SS) behind the
data gate of each link register, which joins the link reset and the tile's
read data:

.. code-block:: text

   link_reset_tap_11/Y (BUFx6f, 33 loads)      54.8   1128.2
   _31752_/Y (AND2x2)                          57.8   1186.0
   hold28232, hold33018, hold33412 (HB1)       38.6   29.8   32.2
   hold34440/Y (HB2)                           54.3   1340.9
   u_readback_chain.link_data[359]/D                  slack 60.4

A trial build that put an HB2 between each tile's read data and its link
gate gave the links 133.4 ps at global route but 83.9 ps after detailed
route, and took the error broadcast down to 98.6 ps. It was not kept.

The clock tree stage now marks the net from each link gate to its register
as not to be touched by the repairs (396 nets), so the hold repair puts its
cells on the read data ahead of the gate, and the reset path holds only the
gate. Build C is build B with this change and with the tile's views written
on parasitics with via resistance and raised to the routed tile's checks
(*Tile route 4*); build D is build C with the M9 grid of build A (half the
straps added in the fill stage), the change that broke run c of *Top
route 2*.

.. list-table:: Long-net setup slack at SS, builds C and D (ps)
   :header-rows: 1

   * - Group
     - C, global route
     - C, detailed route
     - D, global route
     - D, detailed route
   * - error broadcast
     - 125.1
     - 117.3
     - 124.4
     - 129.4
   * - compute reset from ``rq1``
     - 202.3
     - 227.4
     - 202.0
     - 227.6
   * - configuration
     - 324.8
     - 303.9
     - 324.8
     - 305.8
   * - compute reset from ``rq2`` to the read-back links
     - 142.5
     - 152.6
     - 142.4
     - 150.2
   * - whole top (setup, hold)
     - 40.4, 7.3
     - 33.9, 7.0
     - 40.4, 7.3
     - 30.6, 7.0

Every long-net group keeps more than 94 ps at global route and after
detailed route in both builds. On build C the sign-off command (``--only
slack,electrical,clocks``, run top-route-3-c-s) gave setup +32.9 ps at SS
and hold +7.1 ps at FF, and every own check passed on the router's own
parasitics (insertion 547.5 ps, skew 93.6 ps).

6. Skew with via resistance
===========================

The own checks then moved to the top's parasitics extracted with the kit's
via resistance, as sign-off extracts them. On build C the clock check then
failed:

.. code-block:: text

   clk port to top registers   3195 pins  min 459.6  mean 516.7  max 547.6  skew  88.0 ps
   both levels                68763 pins  min 459.6  mean 529.8  max 564.7  skew 105.1 ps
   FAIL clock_insertion: skew 105.1 ps

The earliest registers are the broadcast registers, which the tree clocks
early by eight delay buffers. The advance is made of whole buffers of about
20 ps, so an advance of 95 ps gave the same eight buffers and the same
figures. Build E clocks them nine buffers late (an advance of 85 ps):

.. code-block:: text

   clk port to top registers   3195 pins  min 480.4  mean 508.2  max 537.5  skew  57.1 ps
   both levels                68763 pins  min 480.4  mean 520.5  max 553.6  skew  73.1 ps
   PASS clock_insertion

.. list-table:: Long-net setup slack at SS, build E (ps)
   :header-rows: 1

   * - Group
     - E, global route
     - E, detailed route
   * - error broadcast
     - **93.1**
     - 99.1
   * - compute reset from ``rq1``
     - 173.1
     - 163.7
   * - configuration
     - 298.0
     - 275.5
   * - compute reset from ``rq2`` to the read-back links
     - 205.7
     - 208.0
   * - whole top (setup, hold)
     - 27.5, 7.3
     - 32.5, 7.2

Build E (commit 00127ae) is the final layout, which the release run
rebuilt from a clean clone with the same figures. Its error broadcast keeps
93.1 ps at global route, 0.9 ps under the 94 ps asked, and 99.1 ps after
detailed route. No advance between eight and nine buffers exists with this
delay cell, so that miss at global route stays open.

7. Not checked
==============

In builds A and B the design rule deck, the other checks of sign-off and
the own checks other than the clock check were not run. Build C was signed
off as a whole only as build E, by the release run (run record *Release
1.0*). The own clock
check and the long-net reports were seen to fail once: the clock check at
an advance of 165 ps (skew 170.3 ps), and the floorplan with a wrong link
register pattern ("tile 0 has 0 link registers").
