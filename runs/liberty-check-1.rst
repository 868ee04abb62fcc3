=====================================================
Liberty check 1: the tile's timing views, SS and FF
=====================================================

``make liberty-check`` on the hand-off views of *Hand-off 1*. Every port of
the tile was timed twice at SS and at FF: in the routed tile (hand-off
netlist and SPEF, the kit's cells of that corner) and through its Liberty
view, as one instance in a wrapper with the tile's ports. Both sessions
have the same clock, 5% early and late derates, an input slew of 20 ps on
every input and the clock, 3 fF on every output, no driving cell, no
uncertainty, and every port delay at 0. A setup or hold slack then reads as
the constraint at the pin, and an output slack as the clock-to-output
delay. The view flatters the tile where its constraint is smaller, or its
clock-to-output delay larger at minimum or smaller at maximum.

1. Results
==========

The largest difference of each group, view less tile, is listed below with
the part that flatters the view. The margins are those of the flat timing
in *Own checks 2* (setup +7.5 ps at SS, hold +6.1 ps at FF), and +23.2 ps
(hold, SS) and +243.8 ps (setup, FF) for the other two checks.

.. list-table:: Views against the routed tile
   :header-rows: 1

   * - Group
     - Figure
     - SS, largest
     - SS, flatters
     - FF, largest
     - FF, flatters
   * - feedthrough
     - setup, hold
     - +30.6, -18.3 ps
     - 0, 18.3 ps
     - +13.0, -10.2 ps
     - 0, **10.2 ps**
   * - feedthrough
     - clock to output, max, min
     - +4.8, +3.8 ps
     - 0, 3.8 ps
     - +1.6, +1.3 ps
     - 0, 1.3 ps
   * - partial sums
     - setup, hold
     - -46.8, -19.7 ps
     - **46.8**, 19.7 ps
     - -21.2, -9.5 ps
     - 21.2, **9.5 ps**
   * - partial sums
     - clock to output, max, min
     - +6.2, +5.1 ps
     - 1.6, 5.1 ps
     - +2.2, +2.0 ps
     - 1.6, 2.0 ps
   * - error and configuration
     - setup, hold
     - +6.7, -4.9 ps
     - 0.7, 4.9 ps
     - +2.6, -1.9 ps
     - 0, 1.9 ps
   * - read-back
     - clock to output, max, min
     - +3.3, +2.7 ps
     - 0, 2.7 ps
     - +1.0, +0.8 ps
     - 0, 0.8 ps
   * - scan
     - setup, hold
     - +9.4, -5.6 ps
     - 0, 5.6 ps
     - +4.5, -3.4 ps
     - 0.3, 3.4 ps
   * - scan
     - clock to output, max, min
     - +2.5, +1.9 ps
     - 0.5, 1.9 ps
     - -2.3, -1.9 ps
     - 2.3, 0.5 ps

.. code-block:: text

   fault: partial sums, setup: the view flatters the tile by 46.75 ps, beyond the flat margin of 7.5 ps
   FAIL liberty_check ec_tile SS: 1 faults
   fault: feedthrough, hold: the view flatters the tile by 10.20 ps, beyond the flat margin of 6.1 ps
   fault: partial sums, hold: the view flatters the tile by 9.48 ps, beyond the flat margin of 6.1 ps
   FAIL liberty_check ec_tile FF: 2 faults

The views are a defect: the partial-sum inputs' setup is flattered by up to
46.8 ps at SS (``psl_in[75]``: 375 ps in the view, 422 ps in the tile), and
the feedthrough and partial-sum inputs' hold by up to 10.2 ps at FF
(``ft_in[43]``), beyond both flat margins.

2. Cause
========

The view's setup and hold constraints do not carry the on-chip variation.
With the derates set to 0 in both sessions at SS, the view's constraints did
not move at all, while the tile's setup constraints fell by up to 39.8 ps
(``psx_in``) and its hold constraints by up to 21.9 ps (``psl_in``). The
top's derates reach a view's delay arcs (its clock-to-output moved by up to
16.4 ps), but never its check arcs, so the 5% that sign-off demands inside
the tile is lost for every path that ends in a tile.

Without derates on either side, the view still flatters ``psl_in[43]`` by
11.2 ps at SS, and is pessimistic by up to 60 ps elsewhere. For
``psl_in[75]`` the view's setup table implies a clock arrival at the
capturing register of 193.5 ps, where that register's own arrival is
175.5 ps (flow's SPEF, no derates). The writer thus appears not to follow each register's own clock
arrival, which inside the tile spreads by 55.5 ps. This part was seen on
one port only and is not yet explained.

The top's sign-off (setup +8.2 ps at SS, hold +9.5 ps at FF) rests on these
views. The flat timing of the whole block, which reads both netlists, still
passes on the hand-off parasitics (setup +14.4 ps at SS, hold +4.6 ps at FF,
*Hand-off 1*), so the routed block has no miss. Only the views misreport it.

3. Fix
======

The views belong to the tile's flow (``flow/ec_tile/views.tcl``), which
this run did not change. The fix proposed is to write each corner's view
and then raise every input's setup and hold tables by the amount by which
that pin's view flatters the derated routed tile at the same corner, as
this check measures it. The views are then at worst exact for the ports, and the top's
sign-off and this check are run again. Until then, the flat timing is the
reference for paths between the levels.

4. Not checked
==============

The TT view was not compared. One input slew (20 ps) and one load (3 fF)
were used, so the tables' other points were not checked. The check was
seen to fail on the views themselves, so no separate bad input was made.
