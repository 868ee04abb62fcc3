==================================
Top route 1: from the tree to fill
==================================

The top's first passes through global and detailed route, repair on
extracted wires and fill, with the tile's routed views (LEF, SS, TT and FF
timing views). Timing is at SS with 5% derates, hold at SS and FF, and
figures after detailed route are on extracted parasitics.

1. Failures and fixes
=====================

The first detailed route stopped before it began:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_tile_0/cfg_rdata[0] (ec_tile).
   12070 pins have none ... 12070 pins of blocks lie on no track of their
   layer (place_macro puts them on tracks), or fixed metal shuts them in.

The tiles stood at x = 4.590 um and y = 0.540 um. The tile's pins lie on its
own M3 tracks (36 nm pitch across) and M2 and M4 tracks (row pattern and
48 nm pitch upward), counted from the tile's origin, and 4.590 um and
0.540 um are no multiples of these pitches. The floorplan now steps tile
origins by 0.108 um across (site and M3) and 2.160 um upward (row and M4),
which puts the row at x = 4.644 um and y = 2.160 um, with six top rows south
of the tiles. The M8 straps moved up by the same 1.62 um, so that they still
cross each tile 2.26 um (VDD) and 5.46 um (VSS) above its south edge, where
the tile's drop analysis feeds its M5 straps.

The first sign-off timing run then found 42 clock nets without parasitics:

.. code-block:: text

   fail SS: 42 of 49899 loaded nets have no or partial parasitics
   (unrouted or open?): clock_leaf_0, clock_leaf_1, clock_leaf_10, ...
   [WARNING STA-1652] .../SS.spef line 847849, pin clock_leaf_0:6 not found.

Each trunk net had the name of the buffer that drives it, so the timer read
the net's inner nodes as pins of that buffer. Trunk nets now end in
``_net``. The same run met setup by 2.7 ps and hold by 7.7 ps in every mode
and corner.

2. The error broadcast
======================

After the rename, detailed route drew the layout anew and the routed repair
stopped short (setup -144.8 ps, "setup is too far from its target for new
wires to pay"). The worst path was the error broadcast from the north
channel copy at the middle of the row to tile 11, 450 um away, through 19
BUFx6f repeaters 25 um apart (490 ps from the register's clock to the pin,
against the 410 ps that the specification leaves the top).

Keeping the nets of that broadcast on M6 and M7 was tried twice, first for
every net of over 150 um from placement on, then by removing the broadcast's
repeaters after the tree and keeping every net between the broadcast
registers and the tile pins on M6 and M7. Both read well on placement
estimates and badly once routed globally, since the repairs had already
placed the repeaters for the upper layers' resistance:

.. list-table:: Broadcast variants, worst setup slack (ps)
   :header-rows: 1

   * - Variant
     - After the tree
     - After global route
   * - repairs as placed, no layer rule
     - -74.3
     - -7.1
   * - nets over 150 um on M6 and M7
     - -74.4
     - -174.9
   * - broadcast repeaters removed, its nets on M6 and M7
     - -3.3
     - -259.6

Both variants were taken back. The broadcast registers instead got a
register root of their own on the trunk's middle buffer, and are clocked
100 ps ahead of the tile registers. Their inputs come from the error
register and the configuration bus in the east block, half a row away, and
end at a register, while their outputs cross up to half a row and then need
the tile's own input path (268 to 295 ps of setup at the pin), so the
advance moves slack from the first hop to the second. The same run picked
up the tile's newer views, whose latency is 235 ps.

.. code-block:: text

   trunk: 55 registers on clock_registers_broadcast at 498.339 um
   clock: tile pins at 375.6 ps with a slew of 14.7 ps, tile latency 235.4 ps, target 611.0 ps
   clock: registers of tap broadcast at 515.1 ps behind 9 delay buffers

.. list-table:: Broadcast clocked ahead, worst setup slack (ps)
   :header-rows: 1

   * - Variant
     - After the tree
     - After global route
   * - broadcast registers on the nearest tap
     - -110.9
     - -235.4
   * - broadcast registers 100 ps ahead of the tiles
     - +13.3
     - +14.3

3. Result
=========

The figures of the last run are given below by stage.

.. list-table:: Top route 1, last run
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Routing
   * - clock tree (estimates)
     - +13.3
     - 0
     - +6.1
     -
   * - global route
     - +14.3
     - 0
     - +6.5
     - 2 gcell edges over the adjusted capacity, with free tracks
   * - detailed route (extracted)
     - +10.6
     - 0
     - +6.1
     - 0 violations, 0 antenna violations
   * - repair on extracted wires
     - +10.6
     - 0
     - +6.1
     - 0 violations
   * - fill
     - +10.5
     - 0
     - +6.1
     - 0 markers, 0 wiring faults

The routed top routes 364 mm of signal wire. Each stage takes 10 to 35 s on
four threads.

4. Not checked
==============

The broadcast registers' advance was set by hand from the two hops' slack
and not swept. Hold into the tiles nearest the middle, where the early
broadcast lands after a short wire, rests on the hold repair. A copy of the
broadcast registers for each half of the row was not tried.
