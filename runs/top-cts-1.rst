===================================
Top clock tree 1: trunk and taps
===================================

The first clock trees of the top, built on the placed top of *Top placement
1* against three sets of tile views: the abstract of the placed tile (no
clock latency), an abstract of the tile's first detailed route, and the
tile's own routed views. Figures are at SS 0.63 V 100 C on placement
estimates unless marked as extracted.

1. Trunk
========

The compute clock runs from the northeast port along the north channel on
M6, under a rule of double width and double spacing, to the middle of the
row, where a balanced one-axis tree begins: the middle buffer feeds one
buffer at the centre of each half (through one repeater), each of these feeds
one buffer at the centre of each group of three tiles, and that buffer feeds
a leaf buffer above each of its tiles' ``clk`` pins. Every branch of one level
has the same length, and the only unequal wire is the 82.6 um from a group
buffer to its outer leaves. The trunk is 29 cells, placed by the script and
kept from later repairs.

The first trunk, of LVT buffers, delivered the clock to the tile pins at
431 to 440 ps. With the routed tile's latency (218 ps at that time) the tile
registers came to 658 ps, beyond the 595 ps that the specification allows
through both levels. The cell delay was two thirds of each stage (about
32 ps of a BUFx12f against 16 ps of wire per 133 um), so longer segments,
larger cells and inverters were tried on the trunk alone:

.. list-table:: Trunk variants, tile pin arrival at SS (estimates)
   :header-rows: 1

   * - Trunk cells and segment
     - Leaf buffers
     - Tile pins (ps)
     - Slew at pins (ps)
   * - LVT BUFx12f, 150 um
     - BUFx8
     - 440
     - 15
   * - LVT BUFx12f, 150 um, without the rule
     - BUFx8
     - 551
     - 15
   * - LVT BUFx16f, 200 um
     - BUFx8
     - 441
     - 14
   * - LVT BUFx24, 250 um
     - BUFx8
     - 472
     - 14
   * - LVT CKINVDCx20, 150 um
     - none
     - 403
     - 77
   * - SLVT BUFx12f, 150 um
     - BUFx8
     - 374
     - 15
   * - SLVT BUFx12f, 150 um
     - none
     - 353
     - 67

The trunk is now SLVT with SLVT leaf buffers. Its 29 cells are far below the
SLVT share that the specification allows, and the repairs are barred from
the flavour. Without leaf buffers the slew at the far tile pins rises to
67 ps, which also lengthens the tile's own latency, so the leaves stay.

2. Registers of the top
=======================

The first register tree hung from a branch at the root and spanned the whole
row. Its own latency was 473 to 492 ps, which left no room to match the tile
registers once the trunk was fast. The top's registers now hang on the four
taps of the trunk's lowest level, each register on the nearest tap, with a
register root beside the tap's group buffer on the net that feeds it. The
tree builder makes one tree below each register root (123 to 2,039 registers,
136 to 206 ps of latency), and delay buffers ahead of each root bring the
group's mean arrival to the tile registers' arrival, read from the
``max_clock_tree_path`` table of the tile's SS view at the slew that the
tile pins see. A buffer that overshoots by more than the gap it closes is
taken out again.

.. code-block:: text

   clock: tile pins at 374.2 ps with a slew of 14.3 ps, tile latency 217.5 ps, target 591.8 ps
   clock: registers of tap 2 at 584.1 ps behind 2 delay buffers
   clock: registers of tap 3 at 583.2 ps behind 2 delay buffers
   clock: registers of tap 1 at 588.4 ps behind 3 delay buffers
   clock: registers of tap 0 at 581.7 ps behind 6 delay buffers

3. Result
=========

The broadcast registers later got a root of their own on the middle buffer,
100 ps ahead of the tile registers (see *Top route 1*). On extracted
parasitics of the last routed top, with the tile's newest views, the clock
arrives as below.

.. list-table:: Clock arrival of the routed top, extracted
   :header-rows: 1

   * - Corner
     - Tile pins (ps)
     - Tile latency (ps)
     - Top registers, mean and range (ps)
     - Broadcast registers (ps)
   * - SS
     - 322 to 332
     - 242
     - 540 (528 to 554)
     - 477
   * - TT
     - 263 to 274
     - 180
     - 427 (418 to 436)
     - 367
   * - FF
     - 233 to 243
     - 145
     - 365 (357 to 371)
     - 305

At SS the tile registers come to 570 ps on average and at most about
575 ps, and the top's registers to 540 ps, all under 595 ps. The tile pins
meet their 330 ps budget on average (skew 10.7 ps), and the top's registers
other than the broadcast registers spread over 26 ps. The balance between
the levels was set on placement estimates, which read the clock 13% slow
against extraction, while the tile's latency is a fixed figure from its
view, so the top's registers stand 30 ps ahead of the tile registers. With
the broadcast registers, arrivals at SS span 477 to about 575 ps, 98 ps
before the tile's own spread is added, which leaves no room under the
specification's 100 ps through both levels.

4. Not checked
==============

The insertion and skew through both levels rest on the tile's timing view
and have not been checked by flat timing. The tile's views changed three
times during these runs (latency 218, 206, 235 and 242 ps at SS), and each
change moves the balance. Balancing the levels on extracted
wires, by an ECO that moves delay buffers ahead of the register roots, has
not been done.
