===============================================
Tile route 1: clock tree to GDS, first sign-off
===============================================

The first pass of the tile beyond placement, at TAPS = 3: clock tree, global
and detailed route on M2 to M5, repair on extracted wires, fill, GDS and the
views, followed by a whole sign-off run. Clock tree and repair stages loaded
SS and FF together, with 6 ps of hold margin.

1. Clock tree and routing
=========================

The tree is built from the ``clk`` pin in the middle of the north edge with
LVT buffers (``BUFx12f`` at the root), clock wires priced on M5 and a skew
limit of 30 ps. It has 283 buffers on 7 levels for 5,464 registers. Hold
repair used the delay cells ``HB1xp67`` to ``HB4xp67``, which are kept out of
synthesis, and placed about 2,600 cells, most of them on the transmit word
(``ft_in`` fans out to 33 registers with a -32 ps minimum input delay) and
on the scan connections.

.. code-block:: text

   [INFO CTS-0901]  Latency 193.1 - 227.6 ps, skew 34.5 ps, largest slew at a register 59.1 ps
   [INFO GRT-9010] 65 gcell edges exceed the adjusted capacity by 65 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (25.1, 42.2) (27.4, 44.5) um: 97% of what detailed routing can fill
   [INFO DRT-0199]   Number of violations = 0.

Global route ended without overflow after six rounds, with capacity held
back by layer (M2 0.50, M3 0.30, M4 0.20, M5 0.15). The 850 pins on each of
the west and east edges did not crowd the edges, so design review finding 8
did not show up as overflow. The detailed route was clean after five
iterations.

2. Sign-off
===========

The whole run (``build/signoff-tile/full``) took 17 minutes and ended with
SIGNOFF FAIL. Timing, layout, decks and the logic checks passed.

.. list-table:: Results of the first whole run
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func SS
     - +6.9 ps
   * - hold slack, func FF / SS
     - +6.8 ps / +20.4 ps
   * - mean register clock arrival SS / TT / FF
     - 189 / 141 / 114 ps
   * - clock skew
     - 36 ps
   * - static drop VDD / VSS
     - 0.966% / 0.944%
   * - DRC markers outside the stock set, router markers
     - 0, 0
   * - utilization
     - 58.2%

The failing items were:

.. code-block:: text

   FAIL  electrical   fail port_buffers: 85 ports meet logic with no buffer or pad between:
                      cfg_valid, err_phase[0], err_phase[1], err_phase[2], err_phase[3] and 80 more
   ERROR coverage     run test=workload of arvika_ec_tb does not pass: BENCH FAIL: 20 mismatches
   OPEN  bench        hclk cycle 72: hreadyout expected 0 actual 1
   ERROR record       runs/signoff.csv has no row for ec_tile

The port buffers were missing because the repairs had put delay cells and
logic straight on the ports. The bench and coverage items follow from the
top's workload run, which failed in the bench itself. The drop of 0.97%
stood just under the tile's 1.0% share, with the worst point at a clock
buffer, and came mostly from the current along the 0.12 um M5 straps
between the top's M8 crossings, which lie 21.6 um apart.

3. Next run
===========

Every port gets a buffer, and the M5 straps are widened to 0.216 um. Both are
in ``runs/tile-route-2.rst``.
