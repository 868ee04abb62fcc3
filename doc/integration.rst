==================================
Arvika-EC Integration Notes
==================================

Arvika-EC (``arvika_ec``) is delivered as one hardened block of the lane. It
contains twelve copies of the hardened tile ``ec_tile`` in one east-west row
and the control logic at the east end. This document states what the lane
must provide at the block's ports and how the block's own port budgets, and
those of its tile, were derived. Port names and widths are those of the
*Arvika-EC Interface Specification*.

1. Timing reference
===================

1.1 Mean register arrival
-------------------------

Every port budget counts from the mean clock arrival at the block's own
registers, not from the clock pin. An input delay is the time from that
arrival to the data at the port, and an output delay is the time that the
receiver needs after the data leaves the port, counted to the same
arrival. Tiles are hardened blocks, so the top's mean leaves out the tiles'
registers, whose clock is balanced to the top's registers.

The lane's registers that launch into this block or capture from it must
therefore be clocked at this block's mean register arrival. This is a
binding integration requirement: the arrival at a neighbour's port register
must lie within 30 ps of the figure in the table below, at each corner.
Without it, the difference between the two arrivals is taken from the port
budget.

The arrival of the compute clock at the block's registers, taken from the
routed block with extracted parasitics, is given below for each corner. The
clock budget of the *Arvika-EC Echo Canceller Specification* plans 560 ps at
SS.

.. list-table:: Mean register arrival of ``clk``
   :header-rows: 1

   * - Corner
     - Arrival from the ``clk`` port
     - Spread over the top's registers
   * - SS, 0.63 V, 100 C
     - 539 ps
     - 477 to 554 ps
   * - TT
     - 426 ps
     - 367 to 436 ps
   * - FF
     - 364 ps
     - 305 to 371 ps

The low end of each range is the registers in the north channel that feed
every tile, which are clocked about 60 ps ahead of the others on purpose.

The fabric clock ``hclk`` reaches only the east block's registers through a
short tree. Its AHB-Lite budgets count from that tree's mean arrival in the
same way.

1.2 Uncertainty and variation
-----------------------------

All budgets below hold with 28 ps of setup and 8 ps of hold uncertainty and
with 5% early and late derates on cells and nets, at SS for setup and at SS
and FF for hold.

2. Top-level ports
==================

2.1 Budgets
-----------

The budgets of the top's ports are listed below. Minimum delays of 0 mean
that the neighbour's register may change the data at the reference arrival
itself, so the block carries its own hold margin.

.. list-table:: Port budgets of arvika_ec
   :header-rows: 1

   * - Ports
     - Clock
     - Mode
     - Input delay, max / min
     - Output delay, max / min
   * - ``rx_sample``
     - ``clk``
     - both
     - 400 / 0 ps
     -
   * - ``tx_symbol``
     - ``clk``
     - both
     - 470 / 0 ps
     -
   * - ``out_sample``, ``out_decision``, ``out_valid``
     - ``clk``
     - both
     -
     - 425 / 0 ps
   * - AHB-Lite inputs, ``hresetn`` included
     - ``hclk``
     - both
     - 2.0 / 0 ns
     -
   * - ``hreadyout``, ``hrdata``, ``hresp``
     - ``hclk``
     - both
     -
     - 2.0 / 0 ns
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - func
     - 100 / 0 ps
     - 100 / 0 ps
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``hclk``
     - func
     - 100 / 0 ps
     - 100 / 0 ps
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - shift
     - 2.0 / 0 ns
     - 2.0 / 0 ns
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``hclk``
     - shift
     - 2.0 / 0 ns
     - 2.0 / 0 ns

Outside shift the scan ports must be held static by the test controller, so
they are given only a driver's delay.

2.2 Asynchronous inputs
-----------------------

``rst_n`` has no clock. It enters a two-flop synchronizer on ``clk``, and the
wire from the port to the synchronizer's first stage is bounded to one
compute period (941 ps), without a hold check. ``clk`` must run while
``rst_n`` is low.

``hresetn`` may assert at any time but must be released on an ``hclk`` edge
within the AHB-Lite input budget. Its assertion acts only after the block's
own synchronizer has seen it.

2.3 Drivers and loads
---------------------

Every input, the clock inputs included, is timed as driven by a
``BUFx4_ASAP7_75t_L``. The ports face the equalizer, the transmit path and
the fabric through their own port buffers, and a drive of 4 is the strength
that such a buffer has after a short wire. A stronger assumed driver would
make the input slews look better than the neighbours can guarantee.

Every output of the top drives 5 fF. This is one ``BUFx4_ASAP7_75t_L`` input
(0.53 fF) at the far end of about 20 um of M4 (0.19 fF per um), rounded up.
The tile's outputs drive 3 fF, because they face a neighbour's input across a
4 um channel, or the north channel register 10 um away (0.53 fF and at most
1.9 fF of wire).

2.4 Modes
---------

In ``func`` both clocks run at speed and ``scan_en`` must be held at 0. In
``shift`` both clocks run at 10 ns and ``scan_en`` must be held at 1. The two
clocks stay asynchronous in both modes, and every scan chain stays within
one clock. Chains 0 to 7 run on ``clk`` through the twelve tiles and the
top's compute registers, and chain 8 holds the ``hclk`` registers.

2.5 Clock domain crossings
--------------------------

Paths between ``clk`` and ``hclk`` pass a two-flop synchronizer or are held
stable while a synchronized request or acknowledge qualifies them. Each such
path is bounded to one compute period (941 ps) without a hold check, so that
held address, write data and read data have settled before the control bit
that qualifies them can be seen.

2.6 Pin sides
-------------

``rx_sample``, ``tx_symbol``, ``out_sample``, ``out_decision``, ``out_valid``
and ``rst_n`` are on the east edge in phase order, phase 0 at the south end.
``clk`` enters on the east edge at the height of the north channel, at the
northeast corner. The AHB-Lite ports, ``scan_en``, ``scan_in[8]`` and every
``scan_out`` are on the north edge over the east block, and ``scan_in[7:0]``
are on the north edge over tile 11 at the west end, where the tile chains
begin. The supply pins are the M9 straps of the block's grid.

2.7 Supply bumps
----------------

The block is fed from bumps of 16 um in three rows across its height, at a
sixth, a half and five sixths of the die's height. Each row holds a bump of
each rail every 50 um, so the bumps of the two rails alternate along the
row, and the middle row is offset from the outer rows by 25 um. The M9
straps are 1.8 um wide and lie 6.25 um apart for each rail, at an eighth of
the bump pitch, so that three straps of its own rail stand under every
bump: ``VSS`` straps at 12.24 + 6.25 k um and ``VDD`` straps at
15.37 + 6.25 k um. The positions below are in the block's coordinates (die
1086.966 um x 137.160 um) and are written into the sign-off configuration
from the final layout.

.. list-table:: Bump rows
   :header-rows: 1

   * - Row height
     - ``VDD`` bump centres
     - ``VSS`` bump centres
   * - 22.86 um
     - 21.61 + 50 k um, k = 0 to 21
     - 43.49 + 50 k um, k = 0 to 20
   * - 68.58 um
     - 46.62 + 50 k um, k = 0 to 20
     - 18.49 + 50 k um, k = 0 to 21
   * - 114.30 um
     - 21.61 + 50 k um, k = 0 to 21
     - 43.49 + 50 k um, k = 0 to 20

With these rows the top drops 1.77% on ``VDD`` and 1.55% on ``VSS``
(run record *Top route 3*, build B), and the tile adds at most 1.0% of its
own, which keeps each rail within the 3% of the specification.

With two rows, at a quarter and three quarters of the height, the middle of
each tile lay about 32 um from the nearest bump, and the top dropped 2.50%
on ``VDD`` and 3.10% on ``VSS`` (run record *Top sign-off 1*, section 2).
With a strap pitch of 21.6 um, as first planned, a bump 50 um from the last
could fall between two straps of its rail, so the rows could not be fed as
the specification states them.

3. Tile port budgets
====================

3.1 Paths between the levels
----------------------------

Every tile input is driven by a register of the west neighbour or of the
top's north channel, and every tile output leaves a register of the tile.
The paths that cross a tile boundary are listed below.

.. list-table:: Paths across the tile boundary
   :header-rows: 1

   * - Path
     - Launched by
     - Captured by
   * - ``psl``, ``psx``
     - S register of tile i+1
     - S-stage adder and saturation of tile i, into its S register
   * - ``ft``
     - feedthrough register of tile i+1
     - history write port and feedthrough register of tile i
   * - ``err_*``
     - north channel copy of the error register
     - error register and adaptation read address of every tile
   * - ``cfg_*``, ``rst_n``
     - configuration bus and reset registers of the north channel
     - configuration and reset registers of every tile
   * - ``cfg_rvalid``, ``cfg_rdata``
     - read-back register of tile i
     - the read-back chain register above tile i
   * - ``scan_in``, ``scan_out``
     - last scan flop of a chain
     - first scan flop of the next chain

3.2 Derivation
--------------

A path that crosses the boundary is timed in two halves: the launching side
by an output delay O and the capturing side by an input delay I. With period
P, setup uncertainty U, channel delay c and skew s between the two sides'
mean arrivals, the launching side has P - O - U and the capturing side has
P - I - U. Both halves together fit the period when

.. code-block:: text

   O + I >= P - U + c + s

The skew s is the 40 ps budget of the tile clock pins, and c is 10 ps for the
channel wire and one repeater. With P = 941 ps and U = 28 ps, the sum must be
at least 963 ps.

Every tile output gets O = 741 ps, which leaves the tile 172 ps for
clock-to-output and the wire from its register to the pin. The west inputs
then need I of at least 222 ps, and 230 ps is used. This leaves the S-stage
adder, the saturation and the wire across the tile 683 ps.

The north inputs come from single registers that serve all twelve tiles.
These registers are placed at the middle of the row, so the farthest tile is
about half a row (about 500 um) away. The tile gets I = 450 ps, which leaves
it 463 ps for the error input's adaptation read path, and leaves the top
941 - 28 - 463 - 40 = 410 ps from its register to the farthest tile pin. The
read-back outputs use the common O = 741 ps, which leaves the top's chain
register 941 - 28 - 172 - 40 = 701 ps.

For hold, the capturing side's minimum input delay must allow for the
launching side arriving s earlier, less the hold uncertainty that the
launching side already meets:

.. code-block:: text

   I_min <= U_hold + c_min - s = 8 + 0 - 40 = -32 ps

In ``shift`` the period is 10 ns and the scan ports get I = 5.2 ns and
O = 5.0 ns, whose sum exceeds 10,000 - 28 + 100 + 40 = 10,112 ps with up to
100 ps for the north channel wire between chains.

3.3 Budgets
-----------

The tile's budgets that follow from section 3.2 are listed below. They hold
in both modes unless a mode is named.

.. list-table:: Port budgets of ec_tile
   :header-rows: 1

   * - Ports
     - Input delay, max / min
     - Output delay, max / min
   * - ``ft_in``, ``psl_in``, ``psx_in``
     - 230 / -32 ps
     -
   * - ``rst_n``, ``tile_id``, ``err_*``, ``cfg_valid``, ``cfg_write``,
       ``cfg_addr``, ``cfg_wdata``
     - 450 / -32 ps
     -
   * - ``ft_out``, ``psl_out``, ``psx_out``, ``cfg_rvalid``, ``cfg_rdata``
     -
     - 741 / 0 ps
   * - ``scan_in`` (func)
     - 450 / -32 ps
     -
   * - ``scan_out`` (func)
     -
     - 741 / 0 ps
   * - ``scan_in`` (shift)
     - 5.2 ns / -32 ps
     -
   * - ``scan_out`` (shift)
     -
     - 5.0 ns / 0 ps

The tile's timing views for the top are written from its functional
constraints without the driving cells, one corner per session, because a
driving cell on the clock port would be counted into every arc of the view.
