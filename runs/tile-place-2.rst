============================================================
Tile placement 2: adaptation read address ahead of the phase
============================================================

The first placement of the tile (Tile placement 1) met the goal of -47 ps
with a worst slack of -5.8 ps, and all nine failing endpoints were bits of
the adaptation's newer read port, reached from ``err_phase`` through the
address arithmetic. The phase compare, the sum with ``tile_id`` and the
decrement for the older word stood in series ahead of the 32-to-1 select.

The RTL now forms both candidate addresses (with and without the one-word
step back) from registers alone, and ``err_phase < offset`` only drives the
final select. The function is unchanged: the tile smoke test and every bench
run pass, and the placed tile was proved equal to the RTL in CI.

.. list-table:: Placed timing before and after (SS, ideal clocks)
   :header-rows: 1

   * - Figure
     - Placement 1 (6009fab)
     - Placement 2 (8305aff)
   * - WNS (ps)
     - -5.8
     - +17.9
   * - TNS (ps)
     - -19.7
     - 0
   * - worst hold (ps)
     - -40.2
     - -40.2

The worst path is now the same port from ``tile_id`` (an input held
constant at the top, but timed at the 450 ps budget of the north-edge inputs):

.. code-block:: text

   tile_id[2] (in)                   450.00 external  466.23
   ... 13 cells ...
   u_read_adapt_newer.word[30]/D     arrival 867.02  required 884.93  slack 17.90

The hold figure comes from the inputs' minimum delay of -32 ps with ideal
clocks, and is left to the clock tree stage.
