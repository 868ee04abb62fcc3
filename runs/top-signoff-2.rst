=============================
Top sign-off 2: the final top
=============================

Whole sign-off runs of the top built by *Top route 2* on the tile of *Tile
route 3*, whose own whole run had passed on the same GDS. The top's drop
analysis is fed at the bumps of the integration notes (three rows), three
points on each M9 strap under a bump, and each tile draws the 22.59 mW
that its own run measured.

1. Drop trials
==============

Before the whole runs, the power and drop checks alone ran on the layout of
*Top route 2*, run b:

.. code-block:: text

   FAIL  ir     drop/VDD: 1.7704 % (at most 2), 12.4 mV at u_tile_11 (44.472, 60.886)
                fail drop/VSS: 2.4733 % (at most 2), 17.3 mV at u_tile_9 (209.424, 60.883)

Every tile read 2.3 to 2.5% on ``VSS``, worst at its centre, against 1.8%
at most on ``VDD``. At the centre of each tile the nearest ``VDD`` strap of
M8 crosses 0.5 um away and the nearest ``VSS`` strap 2.7 um away; the
largest currents near tile 9's centre (2 to 4 mA) ran in the M8 and M9
straps and along the tile's M5 strap to the ``VSS`` crossing. Each bump
stood over one M9 strap of its rail. With a strap of each rail added
halfway between (*Top route 2*, run d), three straps of its rail stand under
each bump and all three are fed:

.. list-table:: Drop trials (power and drop checks only)
   :header-rows: 1

   * - M9 straps under each bump
     - VDD drop
     - VSS drop
   * - one (1.8 um, 12.5 um apart for each rail)
     - 1.77%
     - 2.47%
   * - three (1.8 um, 6.25 um apart for each rail)
     - 1.10%
     - 1.97%

2. First whole run (a)
======================

On run d's layout, every check passed but one:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 34 pins over; worst load_slew23573/A 0.3308 ns (at most 0.32),
              u_tx_bus.bus_stage[3][40]$_DFF_P_/SE 0.3307 ns (at most 0.32)
         fail slew/shift/SS: 34 pins over; worst load_slew23573/A 0.3308 ns (at most 0.32)
   SIGNOFF FAIL arvika_ec (not signed off): 28 passed; failed: electrical

All 34 pins are on one net of the scan enable tree, driven by a BUFx2 (RVT)
with 33 loads and 43 fF in the middle of the north channel. Both modes hold
``scan_en`` constant by case analysis, so the flow's timer gave that net a
slew of 42 ps, and none of the repairs saw it. With the case analysis
released, the flow's timer reads 338 ps, like sign-off.

The top now has a routed change stage after fill. It releases ``scan_en``,
gives the driver of each net over the slew limit at SS its LVT twin (same
footprint and pins, so nothing moves and no wire changes) and fails if a pin
stays over. One swap brought the net to 276 ps in the flow's timer. The
stage was seen to fail with the swap left out (34 pins stay over).

3. Second whole run (b)
=======================

On the layout with the routed change (commit 3420cbe), every check passed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
         slew/func/SS: 0 pins over; worst u_decision.stage2_y[396]$_DFF_P_/SE 0.3116 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
         setup/func/SS: 0.008224 ns, tx_symbol[47] to u_tx_bus.tx_word[47]$_DFF_P_/D
         hold/func/FF: 0.009453 ns, haddr[10] to u_ahb_slave.cmd_addr[8]$_DFFE_PP_/D
   PASS  clocks       port_skew/func/SS/clk: 0.0054868 ns (at most 0.04705), 0 of 507 port registers over
   PASS  ir           drop/VDD: 1.0993 % (at most 2), drop/VSS: 1.9676 % (at most 2)
   PASS  power        289.1 mW on the run test=workload, mode func, corner TT
   PASS  mutants      28 of 30 caught (3 others proved equivalent), 19 of 20 caught
   PASS  coverage     lines 98.521 % (333 of 338), branches 97.315 % (145 of 149)
   PASS  equiv, rtl   3275 of 3275 registers and 285 of 285 outputs proved equal
   PASS  drc          ran 258 rules on 292 of the die's 1456 windows
   PASS  levels       ec_tile: build/signoff-tile/full/report.json says PASS
   SIGNOFF PASS arvika_ec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The three surviving mutants (24, 29 and 93 of the draw) are those of the
design review table, section 3, where each is shown to be out of reach of
any test at the specification's clock ratio and formats.

4. Not checked
==============

The design rule deck ran on 292 of the die's 1,456 windows, as sign-off
draws them. Timing here is by the tile's Liberty views; the whole block was
timed flat by the own checks (*Own checks 2*). The worst slew on the scan
enable tree is now 0.3116 ns, 2.6% under the limit, on another net that the
routed change does not touch because it does not pass the limit.
