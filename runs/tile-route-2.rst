===================================================================
Tile route 2: port buffers, one-corner timing and the routed change
===================================================================

The second series of tile layouts, from the same netlist as
``runs/tile-route-1.rst``. It adds a buffer on every port and wider M5 straps,
and then closes the timing that these cost. Each layout was judged by
sign-off's timing and electrical checks alone (a few minutes each), and the
last one by a whole run.

1. Port buffers and straps
==========================

``buffer_ports`` now puts a buffer on every input and output before design
repair, and the repairs leave these alone. The electrical check then passed.
The M5 straps were widened from 0.120 um to 0.216 um, the next width that the
grid allows, because the drop runs along the straps between the top's M8
crossings.

The buffers cost about 20 ps on the port paths, and sign-off found the
adaptation read address late:

.. code-block:: text

   FAIL  slack  fail setup/func/SS: -0.009972 ns, err_phase[1] to u_read_adapt_older.word[49]$_DFF_P_/D;
                34 of 10929 endpoints miss, by 0.1056 ns in all

The path runs from the error phase input through the address compare and the
32-to-1 select of ``ec_read_port``, as noted at placement. The flow had seen
it as met and had repaired the output ports instead.

2. Reference register of the port budgets
=========================================

The port budgets count from the register whose clock arrival lies nearest
the mean (``at_mean_arrival``). Two causes made the flow's choice differ
from sign-off's by 15 to 25 ps:

- With SS and FF loaded in one session, the register is the one nearest
  both means at once. On this tree none lies within 18 ps of both, because
  the gated history branch scales differently between the corners. The flow
  then saw the inputs 18 ps early and the outputs 18 ps late at SS.
- The constraints were read before any parasitics, while sign-off reads them
  on extracted wires. Reading them again after extraction moved
  ``psl_out[199]`` from -5.0 ps to +10.5 ps and an ``err_phase`` path from
  +12.3 ps to +1.4 ps.

The stages now time the slow corner alone. Hold is repaired once with both
corners loaded (``route_hold``), so that fast-corner hold cells stay off paths
that need their setup slack. The views and the routed change read the
constraints again after extraction.

Two tries failed on the way. A last hold repair at FF alone inserted 709,
and in a later layout 550, hold cells that sign-off's own FF figure did not
call for, and left SS setup at -128 ps and -137 ps. A skew limit of 15 ps
took the tree's latency to 212 to 235 ps, over the 230 ps budget, without a
gain in slack.

3. Routed change
================

The routed repair stopped 2 to 4 ps short on the adaptation read registers,
which sit early in the tree (about 164 ps against a mean of 189 ps at SS),
while their outputs keep over 180 ps of slack. The stage ``eco`` therefore
clocks them later. It takes every register whose input misses the routed
margin of 4 ps while its outputs keep 40 ps, gives each clock leaf net one
``BUFx2`` in front of those registers, puts a delay cell in front of their
scan inputs, and routes the changed nets again. Registers whose functional
input has under 64 ps of hold slack at SS are left alone, because their hold
at FF runs about 35 to 62 ps lower, and so are registers that the buffer
would take past the sign-off bound on port registers (5% of the period from
the mean arrival).

The table below lists sign-off's slack for each layout of this series.

.. list-table:: Sign-off slack by layout
   :header-rows: 1

   * - Layout
     - Setup SS (ps)
     - Hold FF (ps)
     - Failing endpoints
   * - port buffers, two corners in every stage
     - -10.0
     - met
     - 34
   * - SS stages, hold at both corners after routing
     - -2.5
     - met
     - 12
   * - routed margin of 4 ps, small gains taken
     - -2.2
     - met
     - 7
   * - routed change, no hold condition
     - met
     - -6.8
     - 2
   * - routed change, 60 ps hold condition
     - met
     - -0.2
     - 1
   * - routed change, 75 ps hold condition
     - -1.1
     - met
     - 1
   * - routed change judged on extracted wires, 72 ps
     - met
     - met
     - 0 (port skew 47.7 ps against 47.05 ps)
   * - port skew bound added, 72 ps
     - -0.04
     - met
     - 1
   * - port skew bound, 64 ps
     - met
     - met
     - 0

Without ``-skip_pin_swap`` at the tree and global route, the routed repair
ended 3 ps further short, so pin swaps stay off.

4. Final layout
===============

The last layout of the table was run whole (``build/signoff-tile/full``, 15
minutes, with ``--record``). Every check passed except one clock item:

.. code-block:: text

   FAIL  clocks  fail port_skew/func/SS/clk: 0.05313 ns (at most 0.04705),
                 u_read_adapt_newer.word[41]$_DFF_P_/CLK at 0.2382, mean 0.185; 7 of 2990 port registers over
   SIGNOFF FAIL ec_tile (not signed off): 25 passed; failed: clocks

The routed change had allowed 30 ps for its buffer, but on some leaf nets the
buffer and its wire delay the clock by up to 41 ps at SS. The miss stands in
``signoff/pending``. The next step is to take each buffer's delay from the
timer after insertion and give back the registers that pass the bound.

.. list-table:: Final tile figures from sign-off
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack func SS / TT / FF
     - +2.4 / +66.3 / +89.8 ps
   * - setup slack shift SS
     - +4,512 ps
   * - hold slack func SS / TT / FF
     - +16.4 / +7.8 / +1.7 ps
   * - mean register clock arrival SS / TT / FF
     - 185 / 140 / 114 ps
   * - clock skew, port register skew SS
     - 69 ps, 53 ps
   * - clock slew at registers (TT)
     - 47 ps
   * - static drop VDD / VSS
     - 0.753% / 0.709% (limit 1.0%)
   * - power (TT, workload)
     - 22.6 mW
   * - placed cells, cell area, utilization
     - 34,023, 5,270 um2, 58.9%
   * - router markers, DRC markers outside the stock set
     - 0, 0
   * - mutants caught
     - 100%

The stage figures in ``runs/runs.csv`` are the flow's own at SS. For the
stages up to the routed change they count the port budgets from the
reference register chosen before extraction, so the port paths read up to
5 ps worse there than in sign-off. Global route ended with 189 gcell edges
over the adjusted capacity by 209 tracks in all, with none beyond its real
tracks, and the detailed route was clean. The figures of the flow at TT and
the flat timing of the whole block were not run here.
