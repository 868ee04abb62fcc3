============================================
Tile route 3: read-back of the routed change
============================================

The third tile layout keeps the netlist and every stage of
``runs/tile-route-2.rst`` up to hold repair, and changes only the routed
change (``eco``), which clocks the late adaptation read registers later. The
last whole run of that series failed one clock item.

1. Cause
========

Sign-off found seven port registers past the bound of 5% of the period from
the mean clock arrival at SS:

.. code-block:: text

   FAIL  clocks  fail port_skew/func/SS/clk: 0.05313 ns (at most 0.04705),
                 u_read_adapt_newer.word[41]$_DFF_P_/CLK at 0.2382, mean 0.185; 7 of 2990 port registers over

All seven hang on one of the eleven buffers that the routed change inserts.
The change selects registers that are clocked at most 12 ps after the mean,
because it counts 30 ps for a ``BUFx2`` and keeps 5 ps of the bound in
reserve. That buffer drives seven registers, and on its extracted wires it
took 48.7 ps. The flow's timer, reading the layout back, gave the same
picture as sign-off within 1.3 ps:

.. code-block:: text

   eco_skew_18182 in 190.1 out 238.8 loads 7
      u_read_adapt_newer.word[41]$_DFF_P_ clk 240.1 (+54.4) Dslack 45.0 hold 15.6
   eco_skew_78188 in 192.4 out 226.8 loads 2
      u_read_adapt_newer.word[15]$_DFF_P_ clk 228.0 (+42.2) Dslack 26.0 hold 35.9

The seven registers keep 39 to 45 ps of setup slack with that delay, so
they need only part of it. Returning them to their leaf net would have
brought back the setup misses that the change was made for.

The worst setup paths start at ``tile_id[1]`` and at ``err_phase[1]``.
Because ``tile_id`` is tied at the top, a false path from it would have been
allowed. It was not written, because on every delayed register the two
inputs come within 0 to 10 ps of each other, and on the worst ones within
3 ps, since both enter the same address compare. The exception would
therefore not have spared a register its later clock.

2. Fix
======

The routed change now reads each buffer's delay back from the timer. After
the incremental route it extracts the wires, reads the constraints again and
takes the bound as the mean arrival plus 42 ps. A buffer whose latest
register passes the bound is replaced by the weakest stronger buffer that
brings it within the bound (``BUFx3`` to ``BUFx8``). Where none does, the
registers past the bound return to their leaf net. The changed nets are
routed again and the check repeats, for at most three rounds. One round was
needed:

.. code-block:: text

   eco: round 1, bound 227.7 ps, 2 buffers past it
   eco: eco_skew_18182 is BUFx6f_ASAP7_75t_L, latest register at 223.6 ps
   eco: eco_skew_78188 is BUFx3_ASAP7_75t_L, latest register at 224.1 ps
   route check: 0 markers, 0 wiring faults
   eco: round 2, bound 227.7 ps, 0 buffers past it

No register went back to its leaf net. The seven registers now keep 22 to
29 ps of setup slack and 37 to 65 ps of hold slack at SS.

3. Results
==========

The layout was rebuilt from synthesis on a clean build folder, and the
routed change repeated the round above exactly. The whole sign-off of the
tile (``signoff run signoff/ec_tile.toml --record``, run tile-route-3-s,
on the layout that commit 5271c7a builds) then passed every check:

.. code-block:: text

   PASS  clocks       11 of 11 items passed
         port_skew/func/SS/clk: 0.038925 ns (at most 0.04705),
         u_read_adapt_newer.word[41]$_DFF_P_/CLK at 0.2239, mean 0.185;
         0 of 2990 port registers over
   PASS  slack        30 of 30 items passed
         setup/func/SS: 0.00022 ns, tile_id[1] to u_read_adapt_newer.word[8]$_DFF_P_/D
         hold/func/FF: 0.002649 ns, ft_in[7] to u_history.g_entry[16].word[7]$_DFF_P_/D
   PASS  ir           drop/VDD 0.75271 %, drop/VSS 0.70929 % (at most 1)
   PASS  power        22.59 mW on the run test=workload, mode func, corner TT
   PASS  mutants      30 of 30 and 20 of 20 caught
   PASS  coverage     lines 145 of 145, branches 62 of 62
   SIGNOFF PASS ec_tile: 26 passed; not applicable: frozen, macros, antenna,
         rebuilt, levels, goals, faults, record

Its first whole run failed only because the list of open items still held
the port register skew, which the run then no longer found; the row was
removed and the run repeated with the same result and a PASS.

.. list-table:: Tile route 3 by stage (ps)
   :header-rows: 1

   * - Stage
     - WNS
     - TNS
     - Hold
   * - routed change (flow's timer, extracted)
     - -1.1
     - -2.7
     - +23.2
   * - fill (flow's timer, extracted)
     - -1.5
     - -4.9
     - +23.2
   * - sign-off, SS (setup) and FF (hold)
     - +0.2
     - 0
     - +2.6

4. Notes
========

The flow's timer read setup 1.7 ps worse than sign-off on this layout,
and hold 21 ps better; the flow's hold figure is at SS, sign-off's worst
hold is at FF. Setup is met by 0.22 ps and hold by 2.6 ps, with no margin
beyond the 28 ps of uncertainty and the derates that sign-off applies.

The design rule deck ran on 36 of the die's 96 windows, as sign-off draws
them.
