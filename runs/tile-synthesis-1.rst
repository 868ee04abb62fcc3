=========================================
Tile synthesis 1: cell counts and TAPS
=========================================

The first synthesis of the full tile sets ``TAPS``, the parameter that moves
the tile's size most. The rule is to take the value (3 or 4) whose tile comes
nearest 27,000 cells. The tile was synthesized at SS with the LVT and RVT
libraries, register policy keep and the functional constraints, once flat as
the flow builds it, and once with every module kept for the count per unit.
The value 4 was synthesized in a scratch copy of the RTL with ``TAPS`` edited
in the package, as the parameter is a package constant.

1. Counts per level
===================

The flat counts below are those of the netlist that the layout takes.

.. list-table:: Tile cells by TAPS (flat, before scan)
   :header-rows: 1

   * - TAPS
     - Cells
     - Registers
     - Area (um2)
     - Estimated slack (ps)
     - Distance from 27,000
   * - 3
     - 26,990
     - 5,464
     - 4,194.7
     - -5
     - -10
   * - 4
     - 31,750
     - 5,745
     - 4,851.2
     - +8
     - +4,750

``TAPS`` = 3 is the nearer value and is the one in the RTL. The top, with
the twelve tiles as black boxes, has 13,024 cells (3,275 registers), against
the estimate of 14,000.

2. Counts per unit
==================

With every module kept, the tile units count as follows. Keeping the history
as a module adds one inverter per flop at its border (the flops have only an
inverted output), which the flat netlist does not have, so the kept totals are
above the flat ones.

.. list-table:: Tile cells per unit (modules kept)
   :header-rows: 1

   * - Unit
     - TAPS 3
     - TAPS 4
     - Plan estimate (TAPS 4)
   * - history register file (``ec_history``)
     - 3,258
     - 3,258
     - 2,000
   * - read ports, four (``ec_read_port``)
     - 3,650
     - 3,595
     - 6,000
   * - window shifter (``ec_window``)
     - 425
     - 441
     - 2,500
   * - tap arithmetic, 25 phases (``ec_phase_sum``)
     - 17,121
     - 17,700
     - 16,000 to 20,000
   * - adaptation (``ec_adapt``)
     - 4,719
     - 6,156
     - 2,500
   * - term registers (``ec_terms``)
     - 1,163
     - 1,552
     - 800
   * - configuration (``ec_tile_config``)
     - 482
     - 536
     - 700
   * - feedthrough, reset, addresses (``ec_tile``)
     - 274
     - 209
     -
   * - clock gates, 32
     - 32
     - 32
     -
   * - total
     - 31,124
     - 33,479
     - 31,000 to 35,000

At TAPS 4 the phase sums were built once for all 25 places, which gives
708 cells each. The read ports and the window came out well under the plan's
estimates and the adaptation well over it.

3. Notes
========

The latest path of both builds runs from ``err_phase`` (450 ps input delay)
through the adaptation read address to the adaptation read port registers
(section 2 of the tile placement record). The RTL instantiates
``ICGx1_ASAP7_75t_R`` in the clock gate wrapper, while the flow gives flops
and clock cells the first flavour (LVT), so the 32 gates stay RVT.
