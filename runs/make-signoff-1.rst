===============================================
Make signoff 1: every result from a clean clone
===============================================

``make signoff`` on a fresh clone of commit 645cc49 with an empty build
folder: the tile from synthesis to its views, the tile's whole sign-off,
the top from synthesis to its hand-off files, the top's whole sign-off and
the own checks, in one call, in about 50 minutes on 15 cores.

.. code-block:: text

   SIGNOFF PASS ec_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS arvika_ec: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   == own checks
   FAIL floorplan_targets ec_tile: utilization 58.4%
   PASS clock_insertion
   PASS flat_timing func FF
   PASS flat_timing func SS
   PASS flat_timing shift FF
   PASS flat_timing shift SS
   PASS floorplan_targets arvika_ec
   PASS reset_x netlist
   PASS reset_x rtl
   PASS scan_shift arvika_ec
   PASS scan_shift ec_tile
   make: *** [Makefile:48: signoff] Error 1

Both levels passed their whole sign-off, and each run's ``record`` check
found its figures equal to those in ``runs/signoff.csv`` from the runs of
*Tile route 3* and *Top sign-off 2*, so the layouts were rebuilt
identically. The ``lock`` check had nothing to compare in that clone; in
the runs of those records it compared and passed. ``make signoff`` ends with an error because one own
check, the tile's utilization, is missed, as listed in ``signoff/pending``.
