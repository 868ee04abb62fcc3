========================
Release 1.1: release run
========================

Release 1.1 is the tile of release 1.0 (*Tile route 4*, unchanged) and the
top of *Top route 4* (build I2), built by commit 265fd4b. It gives the error
broadcast its 94 ps at global route, times the registers behind the clock
gates in shift in every own timing check, and makes the stand-alone SDC
check pass on all twelve files. A clean clone rebuilt both levels, ran the
sign-off command on each, the own checks, the hand-off views and their
checks. Everything ran on this machine (15 cores), with an empty build
folder at the start and an empty HOME.

1. Steps
========

.. list-table:: Steps of the release, in order
   :header-rows: 1

   * - Step
     - Commit
     - Time
     - Result
   * - ``make signoff SIGNOFF_ARGS=--record``, clean clone
     - 1f6696f
     - 41.8 min
     - exit 0: SIGNOFF PASS on both levels, figures written, every own
       check passed
   * - figures committed to ``runs/signoff.csv``
     - 935bea5
     -
     - the top's changed; the tile's equal release 1.0's
   * - ``make signoff SIGNOFF_ARGS=--release``, same clone
     - 935bea5
     - 31.2 min
     - exit 0: SIGNOFF PASS on both levels with the release bars, every
       own check passed
   * - ``make handoff HANDOFF_RUN=release-1-1 -j 6``, ``make
       liberty-check``
     - 935bea5
     - 8 min
     - failed (exit 2): the views' timing rows were written by two
       sessions at once (section 2); all 12 SDC files passed
   * - ``make handoff HANDOFF_RUN=release-1-1``, ``make liberty-check``
     - 760f316
     - 6.4 min
     - exit 0: all 12 stand-alone SDC files matched sign-off, the Liberty
       check passed, manifest written

In the first run the builds took about 10 minutes for the tile (synthesis
to its views, with the views' timing comparison) and 2.5 minutes for the
top, the tile's sign-off 12 minutes, the top's 15.5 minutes (the design
rule deck alone 15.4 minutes of it, on its sampled windows) and the own
checks 6.5 minutes. Commits 55d15c8 and 935bea5, between the two runs,
change a tool note and the figures only, and the second run rebuilt
nothing. The release run proper is the second ``make signoff``.

2. What failed
==============

The first hand-off run was started with ``-j 6``. The stand-alone SDC
checks run in a make of their own, which started beside the outer make
and rewrote the tile views' content stamp at the same moment:

.. code-block:: text

   mv: cannot stat 'build/ec_tile/views/views.inputs.new': No such file or directory
   changed: build/ec_tile/views/views.inputs
   liberty_margin: the two sides time different pins: psl_in[0] hold, psl_in[0] setup, ...
   make: *** [flow/ec_tile.mk:147: build/ec_tile/views/ec_tile_SS.lib] Error 1

Both makes then wrote the tile's views and their timing rows into the same
files, and one raise step read a half-written row file. The views that
came out were equal, byte for byte, to those that the top had been built
and signed off on, and no layout stage ran again. The check target now
waits for the views (commit 760f316), and the second hand-off run, without
``-j``, passed. Because the tile's LEF had been written again, that run
streamed the top's GDS and extracted its SPEF again from the same DEF.

3. Results
==========

.. code-block:: text

   SIGNOFF PASS ec_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS arvika_ec: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

.. list-table:: Release figures
   :header-rows: 1

   * - Figure
     - Limit
     - Tile
     - Top
   * - setup, SS
     - 0 ps
     - +4.8 ps
     - +53.2 ps
   * - hold, FF
     - 0 ps
     - +5.0 ps
     - +7.3 ps
   * - port register skew, SS
     - 47.05 ps
     - 24.1 ps
     - 7.1 ps
   * - static drop, ``VDD`` / ``VSS``
     - 1.0% (tile), 2.0% (top)
     - 0.48% / 0.57%
     - 1.77% / 1.55%
   * - power, TT, workload
     -
     - 22.16 mW
     - 284.7 mW
   * - mutants caught
     - 85%, 70%
     - 30 of 30, 20 of 20
     - 28 of 30, 19 of 20
   * - coverage, lines and branches
     - 90%
     - 100%, 100%
     - 98.5%, 97.3%
   * - design rule deck, windows checked
     -
     - 36 of 117
     - 306 of 1,526
   * - die
     - 10,800 um2 (tile), 156,000 um2 (top)
     - 10,315 um2
     - 149,088 um2

The long nets of the top at SS, from sign-off's timing table (parasitics
with via resistance):

.. code-block:: text

   error broadcast            102.3 ps  u_error_select.err_phase[4] to u_tile_0/err_phase[4]
   compute reset, hop         502.1 ps  u_reset_control.rq1 to u_reset_control.rq2/D
   compute reset, tiles       316.0 ps  u_reset_control.rq1 to u_tile_0/rst_n
   compute reset, links       146.3 ps  u_reset_control.rq2 to u_readback_chain.link_data[269]/D
   configuration              241.9 ps  u_config_bus.cfg_wdata[6] to u_tile_0/cfg_wdata[6]

The flow's figures at global and detailed route, and the rebuild with half
the M9 straps in the fill stage, are in *Top route 4*.

.. list-table:: Own checks of the release
   :header-rows: 1

   * - Check
     - Limit
     - Result
   * - tile utilization
     - 52%, within 1 point
     - 51.7%
   * - clock insertion and skew through both levels
     - 595 ps, 100 ps
     - 553.3 ps, 73.1 ps
   * - flat timing, func, setup SS and hold FF
     - 0 ps
     - +20.8 ps, +5.1 ps
   * - flat timing, shift, setup SS and hold FF
     - 0 ps
     - +348.0 ps, +5.1 ps
   * - register file region
     - 50% of the tile
     - 21.2%
   * - channels between tiles
     - 10 um
     - 4.10 um
   * - SLVT share
     - 32%
     - 0% tile, 3.0% top
   * - scan chains
     - every chain shifts
     - 8 x 683 (tile), 8 x 8,595 or 8,596 and 1 x 80 (top), 0 wrong
   * - unknown control outputs after reset
     - none
     - none, RTL and netlist

The flat timing in shift now reads the sequential libraries whose clock
gates pass the clock with the test enable held at 1, so that the registers
behind the tiles' clock gates are timed in shift too; release 1.0's read
the kit's own. Its worst setup path in shift is that of ``rst_n`` to the
reset synchronizer, as in release 1.0.

The hand-off views were built into ``build/handoff`` and listed in the
manifest of the integration notes (section 1.1), every file with run
release-1-1 and commit 760f316. All twelve stand-alone SDC files gave
sign-off's port slacks within 0.05 ps, with every endpoint of sign-off's
tables timed in the session, shift included:

.. code-block:: text

   PASS handoff_sdc ec_tile func SS: 2725 port slacks within 0.05 ps of sign-off
   PASS handoff_sdc ec_tile shift SS: 2725 port slacks within 0.05 ps of sign-off
   PASS handoff_sdc ec_tile shift TT: 2734 port slacks within 0.05 ps of sign-off
   PASS handoff_sdc arvika_ec func SS: 1170 port slacks within 0.05 ps of sign-off
   PASS handoff_sdc arvika_ec shift FF: 1170 port slacks within 0.05 ps of sign-off

The tile's Liberty views flatter the routed tile by at most 0.36 ps at SS
and 0.47 ps at FF (``make liberty-check``), as in release 1.0. The top's
mean register arrival at SS, which the lane's neighbours must meet, is now
519.2 ps for ``clk`` (508.2 ps in release 1.0). The router places the
top's pins from the placement, so the north-edge pins of the AHB-Lite port
moved by up to 0.16 um, and ``hresetn``, ``hresp``, ``hsel`` and ``htrans`` changed
between M5 and M7 (integration notes, sections 2.1 and 3.1).

4. Not checked
==============

The lock check reads the locked limits beside the checkout and was not
applicable in the clone; ``signoff lock`` in the project's checkout passed.
The design rule deck ran on the sampled windows above. The own checks and
the hand-off checks are the project's scripts, each seen to fail once on a
bad input in its own record or make file.
