=====================================================================
ECO 1: rounding of the coefficient update on the release 1.1 layouts
=====================================================================

The change of release 1.2 (specification, section 11) made as an ECO on the
routed databases of release 1.1. Every figure of this record is setup slack
at SS with 28 ps of uncertainty and the 5% derates, on the hand-off
extraction (with the cut resistance, as sign-off reads the layout) unless
another extraction or a sign-off run is named. The router's own extraction
reads the new paths 10 to 13 ps slower. Each ECO build took about four
minutes on eight cores, from the patched synthesis to the top's GDS.

1. Trial of the U stage
=======================

The patched adaptation unit with the increment formed in the U stage
(``eco/trial/u-stage.patch``) was synthesized with the release's settings,
and its cone was copied into the routed tile and placed, routed and
repaired by the ECO stages (``make ECO_BUILD=build/eco-trial
ECO_PATCHES=eco/trial/u-stage.patch``). Its cone held 3,444 cells with 451
leaves, and 2,932 of the old cones' 3,151 cells were removed. The U stage,
from ``right_shifts`` and ``products`` to the accumulators, lost 8.4 ps.

.. list-table:: U stage slack, trial
   :header-rows: 1

   * - Layout
     - Hand-off extraction
     - Router's extraction
   * - release 1.1 (``build/ec_tile/12_fill``)
     - +20.8 ps
     - +12.9 ps
   * - trial, increment in the U stage
     - +12.4 ps
     - +2.6 ps

The aim of +20.8 ps was missed, so the increment is formed in the G stage
and registered in ``increments`` (nine scan flops).

2. The G stage's increment
==========================

The increment needs the product's sign and magnitude select, which arrive
about 100 ps before the G edge, and the total shift, whose logic from the
power estimate leaves about 170 ps. Four forms were built and routed in
turn:

.. list-table:: Forms of the increment
   :header-rows: 1

   * - Form
     - Result
   * - from the next product and the next shift, as in the U stage
     - increment path -65 ps on the router's extraction; the 14-to-1 select
       and the test of the bits below followed the late product
   * - from the six error multiples, selected as the product is
     - cone 4,246 cells, utilization 52.9% before repair (limit 53.0%)
   * - from the power estimate and the step, with their own shift logic
     - cone 4,356 cells, utilization 53.05% before repair
   * - from the three positive multiples and the shift as its register
       loads it, the sign of the negated multiple from the product's sign
       bit (committed)
     - cone 3,885 cells, utilization 52.6% before repair; sign-off setup
       +4.2 ps

The committed form takes the shift at the data input of ``right_shifts``,
which the cone copy reads as a routed net, so the shift logic of release
1.1 serves both. For this the shift register loads
``reset ? RIGHT_RESET : right_shift_next`` as one signal; its function is
unchanged.

3. The cone swap
================

``flow/ec_tile_eco/cone.py`` compares the routed netlist with the patched
synthesis. The changed registers are the 216 accumulator flops, by name,
and the nine ``increments`` flops, which only the new netlist has.

.. code-block:: text

   cone: 216 changed and 9 new registers
   cone: new cone 3885 cells, 760 leaves; old cone 3151 cells, 2932 of them removed

A new cone ends at register outputs, at ports behind their port buffers, and
at the data input of every unchanged register, which carries the same
signal in both netlists. An attempt to end the cones at every routed net of
equal simulated signal (256 to 16,384 random patterns from the cells'
Liberty functions, two draws) gave a cone of 694 cells and sign-off setup
+5.0 ps, but sign-off's equivalence check then found 192 accumulators whose
next states differ from the patched RTL. Nets that agreed on 32,768
patterns differed on 2 of 16,384 more, so the method was dropped and is not
in the flow.

Each new register takes the clock leaf, scan enable and chain place of the
nearest routed register of its clock, and enters the chain just ahead of
it. Six clock leaf nets gained sinks and were routed again:
``clknet_leaf_93_clk``, ``116``, ``125``, ``127``, ``128`` and ``129``.

4. Placement and route
======================

The new cells were placed by the global placer over the free sites with
every start cell locked, and legalized. Averaging their places first had
stacked them, and the legalizer moved 883 cells by up to 10.5 um.

The changed nets were routed in a scratch session with every other routed
net turned into special wiring with the exact shapes of its wires, and
their wiring was spliced into the stage's DEF:

.. code-block:: text

   hold: 659 routed nets near pins of new cells are routed anew, 0 pins listed from earlier tries
   hold: 882 clock branches and tight nets keep a wider spacing
   hold: 5561 blockages keep the wider spacing
   hold: 32265 nets held as 611287 special shapes, 5753 nets to route

Held wires over the pins of new cells first left 19 to 27 pins without
access, so nets within 36 nm of a new cell's pin are routed anew, unless they
had less than 40 ps of setup or 15 ps of hold slack in release 1.1 (8,503
protected nets), and a try that leaves markers routes their nets again. In a
first build the new wires ran beside the clock trunk, whose double spacing
special wiring does not keep, and every clock arrival moved 1.9 ps later
on average (6.5 ps at most). Blockages around the trunk and the tree's
branches, and around the 828 nets with under 10 ps of slack, brought the
mean shift to 0.1 ps. The same blockages around all 8,503 protected nets
left 2,570 markers.

5. Frozen figures and goals
===========================

The goals of ``signoff/ec_tile_eco.toml`` were set from this routed trial
before the final run (specification, section 11.5).

.. list-table:: Frozen figures, tile
   :header-rows: 1

   * - Figure
     - Trial
     - Goal
   * - cells added
     - 4,023 (3,885 cone cells, 9 flops, 129 repair cells)
     - at most 4,300
   * - cells removed
     - 2,932
     - at most 3,151
   * - cells moved, resized
     - 0, 0
     - 0, 0
   * - nets rerouted
     - 8,800
     - at most 9,100

The top's routed DEF does not change, and the sign-off command refuses a
frozen start equal to the final layout, so the top's frozen start is the
released netlist, with ports, netlist and clock tree kept and no cell
added, removed or resized.

6. Failures on the way
======================

- The first whole sign-off of the ECO tile failed ``parasitics``: the new
  registers were made with plain brackets in their names, where the
  database escapes them, so 40 nets had partial parasitics. They are now
  made with escaped names.
- It also failed ``grid``: 80,964 supply pins of the filler cells were on no
  net, because the supply rules live in the database and not in the DEF
  that the route stage reads back. The route stage sets them again.
- A sub-make for the ECO tile's views had the release's stage rules, found
  the ECO's final database older than the frozen sources and laid the tile
  out again from synthesis into the ECO's build folder, writing through the
  link of the final stage. The sub-make now runs without the released
  stages.
- The routed repair was tried with aims of 20, 25 and 35 ps and with the
  hand-off extraction in place of the router's; each left less sign-off
  slack on the increment paths (down to -8 ps), because the repair buffered
  the nets that the increment shares with the products.

7. Release 1.1 under the change's tests
=======================================

``make eco-release-tests`` runs the change's tests on release 1.1. The
pair test fails at steps 0 and 7 and passes at step 15, where nothing is
shifted out; the smoke test's new expected values fail on 5 of 5,023
checks:

.. code-block:: text

   step 0, decision -3: 2000 pairs, 18018 checks, 17996 failed, largest drift -1999
   step 7, decision 1: 2000 pairs, 18018 checks, 11645 failed, largest drift -1980
   step 15, decision 3: 2000 pairs, 18018 checks, 0 failed, largest drift 0

On the change the same test passes all 54,054 checks. The testbench test
``rounding`` on release 1.1's RTL with its model ends in BENCH FAIL at the
limit of 20 mismatches; it was run in a scratch copy and is not committed.
