=======================================================
Clock OCV 1: insertion and skew with on-chip variation
=======================================================

The limits of 595 ps of clock insertion and 100 ps of skew through both
levels hold at SS with on-chip variation. Until commit 8d0252b the own check
took, at every register clock pin, the mean of the early and the late
arrival, which takes the 5% derates of the functional constraints out, so
it compared the arrivals without variation with both limits. This run
measures all three releases again with the mended check and records the
figures that the integration notes take from the same layouts.

1. What was run
===============

The layouts of releases 1.1, 1.2 and 1.3 were rebuilt by make from commit
d02b6a6 in an empty build folder (``make tile-views top-handoff``, ``make
eco-tile-views eco-top``, ``make t4-tile-views t4-top-handoff``; 10 to 20
minutes a level on this machine). Nothing that these rules read changed
since the release runs: without the derates the check gives the figures of
runs ``release-1-2d`` and ``release-1-3`` to 0.1 ps (553.3 ps and 73.1 ps,
553.0 ps and 72.8 ps, 575.6 ps and 91.5 ps), and the flat timing gives
the release runs' figures again (func setup at SS +20.8 ps, +22.4 ps and
+14.5 ps, hold at FF +5.1 ps, +5.8 ps and +5.2 ps; shift setup at SS
+348.0 ps, +348.0 ps and +395.4 ps).

On these layouts, at commit 8d0252b and after:

- ``make own-checks``, ``make eco-own-checks`` and ``make t4-own-checks``,
  all eleven checks on each release;
- ``make integration-timing``, ``make eco-check-integration-timing`` and
  ``make t4-check-integration-timing``, the port slacks by group in both
  modes at SS and FF, the top's mean register arrival at SS, TT and FF, and
  the settling of ``scan_en`` (``scripts/integration_timing.tcl``, commits
  052d851 and, for the mean arrival, 3c5fecc);
- ``make clock-insertion CLOCK_SKEW_LIMIT=150`` on release 1.1, to see the
  check pass where its limits are met;
- in a scratch session on release 1.1's flat design at SS, the timer's own
  ``report_clock_latency`` and ``report_clock_skew``, as a cross-check.

2. The mended check
===================

Insertion is the latest rising arrival at a register clock pin of ``clk``
with the late derate. Skew is the worst pair of registers, one taken late
and the other early, less the pessimism of their common path, which is the
late less the early arrival at the last pin that both paths pass. The
check walks the tree from the ``clk`` port through the nets, flattened
across the tile boundary, and through the buffers and clock gates, and
finds the worst pair below each pin where the tree branches. It takes every
pair of registers of a set, whether or not a path joins them, and prints
the figures of each segment of the specification's clock budget. It fails
on a pin reached twice, a cell in the tree that is not a buffer or a clock
gate, a register that the walk does not reach, or a pin without an arrival.

3. Results
==========

.. list-table:: Clock insertion and skew through both levels at SS (ps)
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.1
     - Release 1.2
     - Release 1.3
   * - insertion, late derate
     - 595
     - 591.9
     - 591.6
     - 616.4, missed
   * - skew, derates on, common path's pessimism removed
     - 100
     - 118.5, missed
     - 118.2, missed
     - 139.5, missed
   * - insertion and spread without the derates
     -
     - 553.3, 73.1
     - 553.0, 72.8
     - 575.6, 91.5
   * - ``clk`` port to tile pins: latest arrival, skew
     - 330, 40 (budget)
     - 377.3, 34.7
     - 377.3, 34.7
     - 391.1, 42.3
   * - tile pin to tile registers: latest, skew within one tile
     - 230, 50 (budget)
     - 214.6, 60.6
     - 214.3, 60.1
     - 225.4, 63.5
   * - ``clk`` port to top registers: latest, skew
     - 560, 40 (budget)
     - 568.8, 95.5
     - 568.8, 95.5
     - 590.9, 114.0

In every release the worst pair is a broadcast register of the north
channel, taken early, against a register of a far tile, taken late, and
their paths part at the output of the trunk's middle buffer
(``clock_trunk/Y``), where 23.5 ps of pessimism are removed (23.6 ps in
release 1.3):

.. code-block:: text

   release 1.1: u_tile_5/g_phase[19].u_sum.psx_out[4]$_DFF_P_/CLK late (591.9 ps) and
                u_error_select.err_decision[1]$_DFF_P_/CLK early (449.8 ps)
   release 1.2: the same pair, late at 591.6 ps and early at 449.8 ps
   release 1.3: u_tile_8/u_history.g_entry[10].word[23]$_DFF_P_/CLK late (616.4 ps) and
                u_config_bus.cfg_addr[1]$_DFF_P_/CLK early (453.3 ps)

The broadcast registers are clocked about 90 ps ahead of the others on
purpose (specification, section 7); their long outputs need that time. The
derates then add 5% of each path below the trunk's middle to the pair.

The timer agrees. On release 1.1, ``report_clock_latency`` gives the same
latest late arrival (591.9 ps at the same pin) and earliest early arrival
(449.8 ps). ``report_clock_skew``, which takes only the pairs of registers
that a path joins, gives 122.8 ps for setup and 111.3 ps for hold with the
uncertainty in; without the 28 ps and 8 ps of uncertainty that is 94.8 ps
and 103.3 ps, the latter also over 100 ps. With ``CLOCK_SKEW_LIMIT=150``
the check passes on release 1.1.

Release 1.3's insertion is 24.8 ps above release 1.2's: the latest tile
pin is 13.8 ps later over the longer row, and the taller tile's own tree
takes up to 11.1 ps more. Its skew adds the longer paths' variation to the same
advance.

The misses are listed in ``signoff/pending`` as rows of the project's own
checks, in the README's tables and in the integration notes' known
limitations (sections 9, 10.2, 11.2 and 11.5). Meeting them needs a new
clock plan of the top: the advance that sets the skew is what the error
broadcast's timing needs, and no layout changed in this run.

4. Own checks
=============

.. list-table:: Own checks on the rebuilt layouts
   :header-rows: 1

   * - Release
     - Passed
     - Failed
   * - 1.1 (``make own-checks``)
     - 10 of 11
     - clock_insertion: skew 118.5 ps
   * - 1.2 (``make eco-own-checks``)
     - 10 of 11
     - clock_insertion: skew 118.2 ps
   * - 1.3 (``make t4-own-checks``)
     - 10 of 11
     - clock_insertion: insertion 616.4 ps, skew 139.5 ps

5. Integration timing
=====================

Worst slack of each port group over func and shift, from the whole block
with both levels' netlists and parasitics. Setup is the worst at SS (func
gives it), hold the worst at FF. The top's sign-off run of release 1.1 gave
+7.3 ps of hold on ``hwrite`` at FF and +189.1 ps and +107.0 ps of setup on
``rx_sample`` and ``tx_symbol``; the whole block gives 7.2 ps, 183.5 ps
and 101.5 ps, with the tiles' netlists in place of their views.

.. list-table:: Port slacks by group, setup at SS / hold at FF (ps)
   :header-rows: 1

   * - Ports
     - Release 1.1
     - Release 1.2
     - Release 1.3
   * - ``rx_sample``
     - 183.5 / 21.1
     - 180.7 / 21.0
     - 161.5 / 25.3
   * - ``tx_symbol``
     - 101.5 / 20.2
     - 98.7 / 20.1
     - 86.5 / 17.5
   * - ``out_sample``, ``out_decision``, ``out_valid``
     - 261.2 / 10.1
     - 268.8 / 18.1
     - 284.5 / 17.6
   * - AHB-Lite inputs
     - 1,376.6 / 7.2
     - 1,376.6 / 7.2
     - 1,365.3 / 7.1
   * - AHB-Lite outputs
     - 1,705.6 / 45.5
     - 1,705.6 / 45.5
     - 1,701.5 / 46.5
   * - ``scan_in[7:0]``
     - 449.8 / 29.9
     - 446.4 / 31.1
     - 454.2 / 25.3
   * - ``scan_out[7:0]``
     - 175.1 / 13.5
     - 162.0 / 21.4
     - 165.7 / 41.2
   * - ``scan_in[8]``
     - 3,765.6 / 15.3
     - 3,765.6 / 15.3
     - 3,773.4 / 12.0
   * - ``scan_out[8]``
     - 3,750.3 / 42.0
     - 3,750.3 / 42.0
     - 3,725.7 / 51.6

The mean clock arrival at the top's own registers (the tiles' registers
left out, mean of the early and late arrival), from which the port budgets
count, is the same in releases 1.1 and 1.2 and equals the figures of the
top's sign-off run of release 1.1 to 0.1 ps; release 1.3's is later on
``clk``:

.. list-table:: Mean register arrival of the top (ps), clk / hclk
   :header-rows: 1

   * - Corner
     - Release 1.1
     - Release 1.2
     - Release 1.3
   * - SS
     - 519.3 / 51.3
     - 519.3 / 51.3
     - 536.3 / 51.0
   * - TT
     - 416.9 / 37.6
     - 416.9 / 37.6
     - 430.0 / 37.8
   * - FF
     - 360.8 / 29.9
     - 360.8 / 29.9
     - 371.5 / 30.4

The integration notes (section 3.1) turn these into the clock arrival
tolerance of the neighbours' registers: a register that launches into an
input may be clocked early by the hold slack and late by the setup slack,
and one that captures from an output early by the setup slack and late by
the hold slack.

With the case analysis on ``scan_en`` removed and an input delay of 0 on
it, at func SS, its tree reaches its farthest pin, a scan enable in tile
11, after 2,334.9 ps (release 1.1), 2,362.6 ps (1.2) and 2,571.8 ps (1.3),
over 69,227, 69,335 and 72,743 pins. The least time for which it must be
stable before a capture edge at the block's clock pin, the period less the
worst slack, is 2,038.6 ps, 2,066.3 ps and 2,162.4 ps for ``clk`` (at a
clock gate's test enable in tile 11) and 1,200.9 ps, 1,200.9 ps and
1,102.2 ps for ``hclk`` (at the AHB-Lite slave's command registers). Both
modes hold ``scan_en`` constant, so the flow builds its tree for slew and
load alone. The script failed as it should on a copy of the functional
constraints without the AHB-Lite input delays (``no setup path -from
ahb_inputs``).

6. Not done
===========

The layouts were not changed, so no sign-off run was repeated. The skew
over the pairs that a path joins was read once, on release 1.1, and is not
a check.
