==============================================================
DRC windows 1: more of the released layouts under the deck
==============================================================

Sign-off's design rule deck runs on a sample of windows of each layout
(36 of the tile's 117, 306 of the top's 1,526), and ``--seed`` draws
others. On the released layouts of *Release 1.1*, in its clone, the deck
was run again with other draws, each run on its own (the sign-off command,
``--only drc``, 8 cores):

.. code-block:: text

   signoff run signoff/ec_tile.toml --only drc --seed N -j 8 --out build/drc-tile-seedN     (N = 1 to 4)
   signoff run signoff/arvika_ec.toml --only drc --seed N -j 8 --out build/drc-top-seedN    (N = 1, 2)

The windows of each run were told apart by the position of their V1 shapes
in the window files that the command writes, rounded to 5 um.

.. list-table:: Windows under the deck
   :header-rows: 1

   * - Run
     - Tile, new windows
     - Tile, windows so far
     - Top, new windows
     - Top, windows so far
   * - release run (default draw)
     - 36
     - 36 of 117
     - 306
     - 306 of 1,526
   * - seed 1
     - 24
     - 60
     - 175
     - 481
   * - seed 2
     - 13
     - 73
     - 122
     - 603
   * - seed 3
     - 12
     - 85
     -
     -
   * - seed 4
     - 7
     - 92
     -
     -

Every run passed (``PASS drc 3 of 3 items``), with no marker in a judged
rule. The markers in the rules that stock blocks break too, which the
command does not judge, were 13,321 to 13,917 in the tile's draws and
152,272 and 154,685 in the top's, against 13,357 and 154,017 in the release
run.
Each tile run took 3.2 to 3.6 minutes, each top run about 24 minutes.

Together the draws put 92 of the tile's 117 windows (79%) and 603 of
the top's 1,526 (40%) under the deck. The rest were checked only by the
router's own checker.
