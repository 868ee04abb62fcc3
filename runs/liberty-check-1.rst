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

The views were written from the flow's own parasitics, which leave out the
via resistance (*Hand-off 1*), and this check times the tile on the hand-off
parasitics, which are sign-off's. Two more SS sessions of the routed tile on
the flow's parasitics (``LIBERTY_SPEF`` set to the view's own SPEF, and
``LIBERTY_DERATE`` to 0 for the second) separate the two parts:

.. list-table:: View less tile at SS, by the tile's parasitics and derates
   :header-rows: 1

   * - Tile session
     - feedthrough, setup / hold
     - partial sums, setup / hold
     - scan, setup / hold
   * - hand-off SPEF, 5% derates (section 1)
     - +30.6 / -18.3 ps
     - -46.8 / -19.7 ps
     - +9.4 / -5.6 ps
   * - flow's SPEF, 5% derates
     - +0.3 / -0.3 ps
     - -53.9 / +15.6 ps
     - +0.2 / -0.1 ps
   * - flow's SPEF, no derates
     - +26.7 / +21.8 ps
     - +48.2 / +35.7 ps
     - +18.4 / +18.6 ps

On the parasitics and derates that they were written with, the views give
the feedthrough, scan and error and configuration ports to within 0.3 ps
(3.9 ps for one error input's setup), so the writer carries the derates
into the check arcs. The view's check arcs do not move with the derates of
the session that reads them, as expected for constraints.

Two faults remain:

- Parasitics. The via resistance moves the tile's clock and data arrivals,
  so every group differs by up to 30.6 ps once the tile is timed on
  sign-off's parasitics. The feedthrough and partial-sum hold faults at FF
  are of this kind (at SS the feedthrough hold difference falls from
  18.3 ps to 0.3 ps on the flow's parasitics; FF was not run again).
- The partial-sum setup. Even on the view's own parasitics, 231 of the 800
  partial-sum inputs are flattered by more than 7.5 ps, up to 53.9 ps
  (``psl_in[75]``: 375.0 ps in the view, 428.9 ps in the tile, whose worst
  path runs through the saturation of phase 4 to ``psl_out[0]``), while
  1,015 of the 1,600 partial-sum figures agree within 0.5 ps. The flattered
  pins are spread over every bit of a phase. The cause inside the writer
  was not found.

The top's sign-off (setup +8.2 ps at SS, hold +9.5 ps at FF) rests on these
views. The flat timing of the whole block, which reads both netlists, still
passes on the hand-off parasitics (setup +14.4 ps at SS, hold +4.6 ps at FF,
*Hand-off 1*), so the routed block has no miss. Only the views misreport it.

3. Fix
======

The views belong to the tile's flow (``flow/ec_tile/views.tcl``), which
this run did not change. Two changes are proposed. First, the views should
be written on parasitics with the kit's via resistance, as
``scripts/handoff_spef.tcl`` extracts them, which removes the parasitic
part. Second, until the writer's fault on the partial-sum paths is found,
each input's setup and hold tables should be raised by the amount by which
that pin's view flatters the derated routed tile at the same corner, as
this check measures it. The top's sign-off and this check are then run
again. Until then, the flat timing is the reference for paths between the
levels.

4. Not checked
==============

The TT view was not compared, and FF was not run on the flow's
parasitics. One input slew (20 ps) and one load (3 fF) were used, so the
tables' other points were not checked. The check was seen to fail on the
views themselves, so no separate bad input was made. It passed on the
routed tile compared with itself, and on the view's own parasitics it
agreed within 0.3 ps for three of the five groups (section 2).
