========================
Release 1.0: release run
========================

Release 1.0 is the tile of *Tile route 4* and the top of *Top route 3*
(build E), built by commit 00127ae. The release run rebuilt both levels
from a clean clone, ran the sign-off command on each with the release bars,
then the own checks, the hand-off views and their checks. Everything ran on
this machine (15 cores), with an empty build folder at the start.

1. Steps
========

.. list-table:: Steps of the release, in order
   :header-rows: 1

   * - Step
     - Commit
     - Time
     - Result
   * - ``make signoff SIGNOFF_ARGS="--release --record"``, clean clone
     - fc4070d
     - 15.6 min
     - failed (exit 2): both levels built, every own check passed, and
       each sign-off run stopped at once
   * - own checks with the top's parasitics extracted with via resistance
     - ff94246
     - 10 min
     - failed: clock skew through both levels 105.1 ps
   * - top rebuilt with the broadcast advance of nine delay buffers
     - 00127ae
     - 6 min
     - built (``make top-handoff``)
   * - ``signoff run signoff/ec_tile.toml --record``
     - fc4070d (tile unchanged since)
     - 16 min
     - SIGNOFF PASS, 26 checks passed, figures written
   * - ``signoff run signoff/arvika_ec.toml --record``
     - 00127ae
     - 15 min
     - SIGNOFF PASS, 28 checks passed, figures written
   * - figures committed to ``runs/signoff.csv``
     - b9c560a
     -
     -
   * - ``make signoff SIGNOFF_ARGS=--release``, same clone
     - b9c560a
     - 33.2 min
     - exit 0: SIGNOFF PASS on both levels with the release bars, every
       own check passed
   * - ``make handoff HANDOFF_RUN=release-1-0``, ``make liberty-check``
     - b9c560a
     - 9 min
     - failed (exit 2): 10 of 12 stand-alone SDC files matched sign-off;
       the Liberty check passed

The release run proper is the last ``make signoff``. It rebuilt nothing,
because every stage's inputs were unchanged since the rebuild of the same
clone, and took 11 minutes for the tile's sign-off, 17 minutes for the
top's and 4 minutes for the own checks. On a clean clone the builds add
about 10 minutes for the tile (synthesis to its views, with the views'
timing comparison) and about 6 minutes for the top.

2. What failed
==============

The first run asked for the release bars and new figures in one run. The
sign-off command refused it on both levels:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The figures were then written by a run of each level of their own, and the
release run compared them.

The own checks of the first run passed, but their top parasitics were the
router's own extraction, which leaves out via resistance. Read on the
parasitics that sign-off extracts, the clock check failed:

.. code-block:: text

   both levels   68763 pins  min 459.6  mean 529.8  max 564.7  skew 105.1 ps  (budget 595, 100)
   FAIL clock_insertion: skew 105.1 ps

The top's final parasitics are now extracted with via resistance, and the
broadcast registers are clocked one delay buffer later (*Top route 3*,
section 6). The release figures below come from that layout.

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
     - +39.0 ps
   * - hold, FF
     - 0 ps
     - +5.0 ps
     - +7.1 ps
   * - port register skew, SS
     - 47.05 ps
     - 24.1 ps
     - 20.0 ps
   * - static drop, ``VDD`` / ``VSS``
     - 1.0% (tile), 2.0% (top)
     - 0.48% / 0.57%
     - 1.77% / 1.55%
   * - power, TT, workload
     -
     - 22.16 mW
     - 284.5 mW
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
     - 553.6 ps, 73.1 ps
   * - flat timing, func, setup SS and hold FF
     - 0 ps
     - +20.8 ps, +5.1 ps
   * - flat timing, shift
     - 0 ps
     - pass at SS and FF
   * - register file region
     - 50% of the tile
     - 21.2%
   * - channels between tiles
     - 10 um
     - 4.10 um
   * - SLVT share
     - 32%
     - 0% tile, 2.9% top
   * - scan chains
     - every chain shifts
     - 8 x 683 (tile), 8 x 8,595 or 8,596 and 1 x 80 (top), 0 wrong
   * - unknown control outputs after reset
     - none
     - none, RTL and netlist

The hand-off views were built into ``build/handoff`` and listed in the
manifest of the integration notes (section 1.1), every file with run
release-1-0 and commit b9c560a. The tile's Liberty views, with their
checks raised to the routed tile's, flatter the routed tile by at most
0.36 ps at SS and 0.47 ps at FF (``make liberty-check``). Ten of the twelve
stand-alone SDC files gave sign-off's port slacks within 0.05 ps. The
tile's shift files at SS and TT did not:

.. code-block:: text

   note: 6624 of 23640 sign-off endpoints are not timed in this session
   note: hold of tile_id[1] only in the stand-alone session
   fault: hold of tile_id[2]: 97.657 ps against 98.295 ps
   FAIL handoff_sdc ec_tile shift SS: 1 port slacks or endpoints differ by more than 0.05 ps or are missing
   fault: hold of tile_id[2]: 57.871 ps against 58.747 ps
   FAIL handoff_sdc ec_tile shift TT: 1 port slacks or endpoints differ by more than 0.05 ps or are missing

In shift the open timer passes no clock edge through a clock gate whose
test enable is held at 1, so the history registers behind the write clock
gates are not timed in that session, and the port's worst hold path is
probably taken to another register there. This was not confirmed, and the
miss stays open. The same port passes in func at every corner and in
shift at FF.

4. Own checks that cannot run
=============================

``make signoff`` now runs the own checks after both levels every time, and
fails when any of them fails or cannot be made. It was seen to fail once
on a removed input, in a scratch clone with ``scripts/reset_x_tb.sv``
deleted and the levels left out (``make signoff SIGNOFF_LEVELS=
OWN_CHECKS=reset-x-rtl``): the reset simulation could not be built, and
the target ended with exit 2. With the file back the same command passed
(``PASS reset_x rtl``, exit 0).

5. Not checked
==============

The lock check reads the locked limits beside the checkout and was not
applicable in the clone; ``signoff lock`` in the project's checkout passed.
The design rule deck ran on the sampled windows above. The error broadcast
keeps 93.1 ps at global route against the 94 ps asked of the long nets
(*Top route 3*, section 6). The own checks and the hand-off checks are the
project's scripts, each seen to fail once on a bad input in its own record.
