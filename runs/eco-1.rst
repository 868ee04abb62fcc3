=====================================================================
ECO 1: rounding of the coefficient update on the release 1.1 layouts
=====================================================================

The change of release 1.2 (specification, section 11) made as an ECO on the
routed databases of release 1.1. Sections 1 to 11 record the first layout
of the change, signed off in run ``release-1-2``; sections 12 and 13 record
the second, which replaces it, with the increment formed from a one-hot
leading one and the route kept apart from the top's weakest ports.
Sections 14 and 15 record trials of further layouts for the flat setup
bar, none of them released. Every figure of this record is setup slack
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

8. The top's setup after the change
===================================

The top keeps +44.4 ps of setup at sign-off with the ECO tile's views,
against +53.2 ps in release 1.1, on the same path: from the register of
``psl_out[369]`` in tile 0 to ``u_decision.stage1_tentative[46]``. The top
is unchanged, so the 8.8 ps come from the tile's view, whose clock-to-output
arc of ``psl_out[369]`` at SS is 8.2 ps slower. The port's output wire
(``net3139``, 55 um on M4 from the register's inverter to the port buffer)
kept its route, but its capacitance rose from 8.1 to 10.8 fF on the hand-off
extraction, because new and rerouted wires of the change now run on the
tracks next to it over most of its length. Its driver has 33 ps of setup
slack in the tile, against the port budget, so it was neither protected nor
kept apart.

Keep-outs around long port nets were tried on the route of the change,
from the cone stage's slack list of the released tile. None is in the flow:

.. list-table:: Port nets kept apart, tried
   :header-rows: 1

   * - Nets kept one spacing apart, besides the 828 tight nets
     - Result
   * - every port net and the net beyond its port buffer within 40 ps
       (1,684)
     - route of the change: 1,433 markers after three tries
   * - the same, 20 um long or more (698)
     - 1,739 markers after three tries
   * - output port nets within 40 ps, 20 um long or more (420)
     - routed; top setup +54.0 ps, but tile setup +0.6 ps: new wires beside
       the 77 um input wire of ``psx_in[355]`` (13.8 to 16.1 fF)
   * - that, and input port nets within 20 ps (516)
     - 651 markers after three tries
   * - both, 40 um long or more (317)
     - 176 markers after three tries, 174 after five

The route of the change did not converge with keep-outs around more than
the outputs, and the outputs alone moved the loss from the top to the
tile, so the change keeps the route of section 4. While these tries ran,
the route stages were found not to count the cone stage's lists of
protected and tight nets among their inputs, so a changed list did not
route the tile again. They now do; the rebuilt ECO tile's DEF was the same
byte for byte.

9. A mutant of the change
=========================

The record run's mutant draw on the ECO top (``make signoff`` at commit
073fb34) caught 27 of 30 and 19 of 20, above the bars, but mutant 26, an
inversion of bit 9 of the error in the increment's select of coefficient 0
in tile 1 (``wide_one[index]``), survived. Bit 9 is the first bit out only
at ``r = 25``, which no test reached in tile 1. The testbench test
``rounding`` now ends with two runs in which every tile's power estimates
are written to 0xffff, at steps 0 and 7, with errors of +84 and -84 in
turn: as the estimates fall to 256, ``sh`` runs from 15 to 8, so every
coefficient of every tile sees each first bit from 14 down to 0, and the
model comparison of all accumulators checks them. The test run grew from
8,377 to 39,867 clock cycles. The draw on the changed bench (``signoff
run signoff/arvika_ec_eco.toml --only design,bench,mutants,coverage``,
commit a83ce7b) caught mutant 26 with ``test=rounding``. The three
survivors left are those of release 1.1 (24, 30 and 93 in this draw, 24,
29 and 93 in release 1.1's), for which the review table gives the reason.

10. Equivalence by the project's checker
========================================

Sign-off's ``equiv`` and ``rtl`` checks pass on the ECO tile. The
project's own equivalence job (``make eco-lec``) on the ECO tile's final
netlist against the patched RTL, with the patched synthesis's stages as
hints, ended:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace

The same job without the hints ended INCONCLUSIVE (exit 2), with 46
registers of the reference left without a partner; that is no pass, and
the job as committed keeps the hints.

11. Release run of 1.2
======================

A clean clone of commit a83ce7b, with an empty build folder and an empty
HOME, ran ``make signoff SIGNOFF_ARGS=--record`` (run ``release-1-2``) in
81 minutes on this machine (15 cores): release 1.1's levels from synthesis,
then the ECO of both levels on them, the sign-off command on the four
configurations one after another, and the own checks on both releases'
results. It exited 0. The same command at commit 073fb34, before the
testbench's first-bit sweep, took 89 minutes and gave the same figures in
``runs/signoff.csv``, byte for byte, and the same own-check results; its
mutant draw is the one of section 9. ``make handoff HANDOFF_RUN=release-1-2``
then wrote release 1.2's hand-off with the patched model.

.. code-block:: text

   SIGNOFF PASS ec_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS arvika_ec: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS ec_tile_eco: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS arvika_ec_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The lock is not applicable in a clone outside the project's workspace;
``signoff lock`` in the workspace gave ``LOCK PASS`` (0 of 2 locked files
missing or changed).

.. code-block:: text

   ec_tile_eco frozen: ports, pins, outline, clock_tree, placement: 0 changes
   ec_tile_eco goals: cells_removed 2932 (at most 3151), cells_moved 0 (0), cells_resized 0 (0),
                      cells_added 4023 (at most 4300), nets_rerouted 8800 (at most 9100)
   arvika_ec_eco frozen: ports, netlist, clock_tree: 0 changes
   arvika_ec_eco goals: cells_added 0, cells_removed 0, cells_resized 0
   arvika_ec_eco mutants: 28 of 30 caught (3 proved equivalent), 19 of 20;
                          survivors 24, 30 (all), 93 (control)

.. list-table:: Release 1.1 and release 1.2 in run release-1-2
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
     - Change and cause
   * - tile setup at SS
     - +4.77 ps
     - +4.19 ps
     - -0.58 ps: the new increment path (section 2)
   * - tile hold at FF
     - +5.04 ps
     - +5.41 ps
     - +0.37 ps
   * - top setup at SS
     - +53.2 ps
     - +44.4 ps
     - -8.8 ps: the tile's ``psl_out[369]`` arc (section 8)
   * - top hold at FF
     - +7.3 ps
     - +7.3 ps
     - none
   * - flat, func, setup at SS and hold at FF
     - +20.8 ps, +5.1 ps
     - +2.5 ps, +5.4 ps
     - -18.3 ps: the increment path in tile 0, ``powers[34]`` to
       ``increments[2]``
   * - flat, shift, setup at SS and hold at FF
     - +348.0 ps, +5.1 ps
     - +348.0 ps, +5.4 ps
     - hold +0.3 ps
   * - clock insertion and skew, both levels
     - 553.3 ps, 73.1 ps
     - 553.3 ps, 73.2 ps
     - six leaf nets routed again
   * - tile cell area, utilization
     - 5,213 um2, 51.7%
     - 5,318 um2, 52.7%
     - +105 um2: 3,885 cone cells, 9 flip-flops and 129 repair cells in,
       2,932 cells out
   * - tile timed endpoints
     - 23,640
     - 23,676
     - the nine ``increments`` flip-flops
   * - power at TT, tile and block
     - 22.16 mW, 284.7 mW
     - 22.54 mW, 289.2 mW
     - +0.38 mW a tile
   * - IR drop, tile and top (``VDD``, ``VSS``)
     - 0.48%, 0.57%; 1.77%, 1.55%
     - 0.48%, 0.57%; 1.80%, 1.58%
     - each tile's power is higher
   * - SLVT share, register file region, channels
     - 0%, 21.2%, 4.10 um
     - 0%, 21.2%, 4.10 um
     - none

The change misses its bar that no margin may fall below release 1.1's, in
the tile's setup, the top's setup and the flat setup; the causes are in
sections 2 and 8. The figures of release 1.2 are the record run's: the
ECO's own stages repeat exactly at eight threads, and the ECO tile's DEF
of both runs and of the rebuild in section 8 are the same.

12. Second layout of the change
===============================

The first layout missed three margins of release 1.1 (section 11). Its
figures were first made again on a new machine from commit de24dd7, with
the released databases rebuilt from synthesis: tile setup +4.19 ps and hold
+5.41 ps at sign-off (``--only slack,clocks``), flat func setup +2.5 ps at
SS, on the same paths as in run ``release-1-2``. In the top's own timing,
with the released top's parasitics and the ECO tile's views, the worst
output port ``psl_out[369]`` had 42.5 ps against 51.4 ps with the released
views; the same measure is used for the top's ports below. Each trial below
ran the ECO stages of both levels (``make eco-tile eco-tile-views
eco-top``, about five minutes), the flat check at func SS and the tile's
sign-off timing (``signoff run signoff/ec_tile_eco.toml --only
slack,clocks``, about seven minutes).

12.1 Causes
-----------

- Tile setup and flat setup: the worst path of both is the increment path
  ``powers[34]`` to ``increments[2]``. It runs through release 1.1's shift
  logic into the data input of ``right_shifts``, which the first form
  reads, and then through the select of the first bit out. The shift logic
  was made for a full cycle to ``right_shifts`` and leaves too little for
  the select behind it.
- Top setup: new wires beside the output wire of ``psl_out[369]`` in the
  tile (section 8). The wire's driver has 33 ps against the port budget in
  the tile, so no tile-level list kept wires away from it, while at the top
  its path is the block's worst.

12.2 Trials
-----------

.. list-table:: Trials of the second layout (ps; top ports in the top's own timing)
   :header-rows: 1

   * - Trial
     - Result
   * - new cones ended at routed nets proved equal by an SMT solver
       (candidates from 512 random patterns, each match that ends a cone
       proved, 595 candidates refuted)
     - cone 2,061 cells; after placement and repair the U stage -1.4 and
       the increment -54.9, against +13.8 and +9.7 with the register cut
       alone, because the proved nets are the released shift logic's, far
       and loaded; the route left 3 markers after three tries. Dropped
   * - placement repair aimed 20 ps past zero
     - U stage +8.7, increment -2.2 after placement. Dropped
   * - timing-driven placement of the new cells
     - the placer stopped with an internal error when started from the
       cells' places (``-skip_initial_place``); with ``-incremental`` and
       no resizing, U stage +9.1, increment +7.8 after placement. Dropped
   * - first form, the nets of the 37 output ports under 70 ps at the top
       kept apart, and input-port nets judged by the port's slack in the
       protected and tight lists (44 tight)
     - top port +53.4 (``psl_out[369]``); tile setup +4.17, hold +4.35
       (``ft_in[11]``: the port budget's reference clock arrived 1.6 ps
       earlier); flat +1.9
   * - first form, output ports alone
     - top port +53.4; tile setup +0.93 on the increment path; hold +5.23;
       flat -0.1
   * - one-hot form (``eco/1-rtl-rounding.patch``), output ports kept apart
     - the increment paths left the tile's five worst; tile setup +3.05 on
       ``tile_id[3]``,
       whose port buffer's net had gained pins of the new cones; hold
       +5.22; top port +52.9; flat +5.3 on the U stage
   * - the same, with new pins on nets behind an input port's buffer under
       30 ps fed through a buffer at the port buffer (4 nets)
     - the stage that routes the repaired cells again left three pins
       open, on ``clknet_leaf_116_clk`` and two new nets: the legalizer
       had moved a new cell after repair, and its nets kept their wires.
       The repair's snapshot now holds the cells' places
   * - the same, with the snapshot fixed (committed, 56d6bae)
     - tile setup +4.89 (``psx_in[240]``, a port path of release 1.1),
       hold +5.32; top setup +54.75 and hold +7.31 at sign-off
       (``--only slack``); flat func +10.4 at SS (increment path) and hold
       +5.3 at FF; 4,229 cells added, 8,897 nets rerouted

The goals of ``signoff/ec_tile_eco.toml`` were set again from the last
trial before the release run: at most 4,600 cells added (4,161 cone cells,
9 flops and 4 port-net buffers, and a tenth more) and 9,400 nets rerouted
(8,897 and a twentieth more).

12.3 Mutant of the one-hot form
-------------------------------

The tile's mutant draw (``signoff run signoff/ec_tile_eco.toml --only
design,bench,mutants,coverage``) on the one-hot form caught 29 of 30;
mutant 15, ``|powers[coef][BITS-1:k+1]`` stuck at 0 in the leading one of
coefficient 5 at bit 13, survived. A four-state run of the test
``rounding`` with that mutant written into a scratch copy showed why: the
runs of the power estimates written to 0xffff reach the accumulators with
their first errors only about 20 updates after the start, when every
estimate has fallen below 0x5000, so a leading one taken at bit 13 under a
set bit 14 or 15 never met an error. A run with errors of one set bit, and
the estimates written again once the errors flowed, did not catch it
either, and the test ran 60,450 of the watchdog's 63,761 cycles. The test
now repeats the run at the largest shifts with the coefficients of b and c
at 0 and a sample of +127: the first error is +508, whose nine-fold
multiple 4,572 has bit 12 set and bit 13 clear, and an estimate falling
from 0x8000 passes 0x7fff to 0x6000 with bit 13 set under its leading one,
where every update must add 0. In the scratch run the mutant then failed
11 of 12 register checks and the model comparison, the same mutant at bits
12 and 10 failed too, and the unchanged RTL passed in 43,323 cycles. The
tile's draw on the changed test caught all 30.

13. Release run of the second layout
====================================

A clean clone of commit 56d6bae, with an empty build folder and an empty
HOME, ran ``make signoff SIGNOFF_ARGS=--record`` (run ``release-1-2b``) in
105 minutes on this machine (15 cores), and exited 0. ``make handoff HANDOFF_RUN=release-1-2b`` then
wrote the hand-off in the same clone. The figures of release 1.1's own
levels in that run equal release 1.1's; the ECO's rows of
``runs/signoff.csv`` were renewed by the run.

.. code-block:: text

   SIGNOFF PASS ec_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS arvika_ec: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS ec_tile_eco: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS arvika_ec_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

.. code-block:: text

   ec_tile_eco goals: cells_added 4229 (at most 4600), cells_removed 2932 (3151), cells_moved 0,
                      cells_resized 0, nets_rerouted 8897 (at most 9400)
   ec_tile_eco mutants: 30 of 30 caught (1 proved equivalent), 20 of 20
   arvika_ec_eco mutants: 28 of 30 caught (3 proved equivalent), 19 of 20;
                          survivors 24, 29 (all), 93 (control), those of release 1.1
   own checks on the ECO: flat func SS setup +10.4 ps, FF hold +5.3 ps; shift SS +348.0 ps,
                          FF hold +5.3 ps; insertion 553.2 ps, skew 73.0 ps; utilization 52.9%

.. list-table:: Release 1.1, the first layout and the second in runs release-1-2 and release-1-2b
   :header-rows: 1

   * - Figure
     - Release 1.1
     - First layout
     - Second layout
     - Change from release 1.1 and cause
   * - tile setup at SS
     - +4.77 ps
     - +4.19 ps
     - +4.89 ps
     - +0.12 ps: the worst path is ``psx_in[240]``'s port path, unchanged
       but for neighbours; the increment paths left the five worst
   * - tile hold at FF
     - +5.04 ps
     - +5.41 ps
     - +5.32 ps
     - +0.28 ps
   * - top setup at SS
     - +53.2 ps
     - +44.4 ps
     - +54.8 ps
     - +1.5 ps: the 37 weakest output ports kept new wires apart
   * - top hold at FF
     - +7.3 ps
     - +7.3 ps
     - +7.3 ps
     - none
   * - flat, func, setup at SS and hold at FF
     - +20.8 ps, +5.1 ps
     - +2.5 ps, +5.4 ps
     - +10.4 ps, +5.3 ps
     - -10.4 ps: the increment path in tile 1, ``error_value[1]`` to
       ``increments[6]``; the re-placed U stage also stays below +20.8 ps
   * - flat, shift, setup at SS and hold at FF
     - +348.0 ps, +5.1 ps
     - +348.0 ps, +5.4 ps
     - +348.0 ps, +5.3 ps
     - hold +0.2 ps
   * - clock insertion and skew, both levels
     - 553.3 ps, 73.1 ps
     - 553.3 ps, 73.2 ps
     - 553.2 ps, 73.0 ps
     - leaf nets that gained the new flops routed again
   * - tile cell area, utilization
     - 5,213 um2, 51.7%
     - 5,318 um2, 52.7%
     - 5,342 um2, 52.9%
     - +129 um2: 4,161 cone cells, 9 flip-flops, 4 port-net buffers and
       55 repair cells in, 2,932 cells out
   * - power at TT, tile and block
     - 22.16 mW, 284.7 mW
     - 22.54 mW, 289.2 mW
     - 22.43 mW, 287.9 mW
     - +0.27 mW a tile
   * - IR drop, worst rail, tile and top
     - 0.57%, 1.77%
     - 0.57%, 1.80%
     - 0.57%, 1.79%
     - each tile's power is higher
   * - scan chain 6, tile and block
     - 683, 8,595
     - 690, 8,679
     - 692, 8,703
     - all nine new flip-flops joined chain 6; the block's chain keeps its
       odd length, the tile's becomes even
   * - coverage, tile and top (lines, branches)
     - 100%/100%, 98.5%/97.35%
     - 100%/100%, 98.5%/97.35%
     - 100%/100%, 98.55%/97.42%
     - counted on the one-hot form's RTL with the changed test

Release 1.2's second layout misses one bar of the change: flat setup at
func SS, +10.4 ps against release 1.1's +20.8 ps. Every other margin is at
or above release 1.1's. The trials of section 12 put the flat loss in the
re-synthesized and re-placed cones (U stage +1.9 to +11.7 ps flat in the
trials) and in the increment path; no trial reached +20.8 ps.

14. Third layout trials (not released)
======================================

The flat setup bar of +20.8 ps was tried again on a new machine, from
commit b6f69ec with release 1.1 rebuilt from synthesis. The released
second layout came out as in run ``release-1-2b``: flat func setup
+10.4 ps at SS on ``error_value[1]`` to ``increments[6]``. A timing run
with the own flat check's loading (``scripts/flat_design.tcl``) and a
report of the worst path into each register group, written for these
trials and not committed, split it up:

.. list-table:: Flat func setup at SS by register group, second layout and release 1.1 (ps)
   :header-rows: 1

   * - Group (end registers)
     - Release 1.1
     - Second layout
   * - U stage (``accumulators``)
     - +20.8
     - +13.2
   * - increment (``increments``)
     - -
     - +10.4
   * - power update (``powers``)
     - +34.2
     - +11.3
   * - G stage (``products``)
     - +100.5
     - -

14.1 Causes
-----------

- Increment: the path runs through release 1.1's error multiples and
  product negation into the data net of ``products`` bit 13, which the new
  cone reads as the product's sign, and then through two new gates. The
  released logic ahead of that net leaves too little.
- Power update: the new cones add three pins to each power estimate's
  register output (fanout 8 to 11, 6.6 to 8.7 fF at the placement
  estimate). Its update runs through a ripple of weak full adders (FAx1)
  whose every stage slows with the slew at the register: the register's
  own delay grew by 11.6 ps and the ripple added 11.8 ps more (23.4 ps on
  ``powers[51]`` to ``powers[62]``).
- U stage: its placement repair stopped early. The released tile has
  ends that miss at the placement estimate (``scan_out[2]`` at
  -16.9 ps), which the repair cannot change, and with a larger aim it took
  its later steps back (a trial at 25 ps left the U stage at -13.0 ps).

14.2 Trials
-----------

Each trial ran the ECO of both levels in a build folder of its own and the
flat check at func SS. The files of the last form tried are kept:
``eco/trial/c-late-select.patch`` (RTL) and
``eco/trial/flow-focused-repair.diff`` (the tile ECO's scripts, trial 10).

.. list-table:: Third layout trials (flat func setup at SS, ps, worst path into each group)
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - A
     - the product's sign taken as the error's sign, inverted for a negated
       regressor, in place of the data net of ``products`` bit 13 (a zero
       error marks no bit, so its increment is 0 either way)
     - the cone copies the regressor's sign select (4,260 cells); at
       placement the increment path starts at ``error_base[4]`` through
       two inverters of fanout 24 and 22. The route left 12 markers at a
       new OA331 gate that reads one net on two pins, below released cells,
       in all three tries
   * - 1, 3
     - A, every new cell padded by one site, register nets with new pins
       read through a buffer, placement repair aimed 25 ps
     - the route failed at the same spot (14 markers); with the larger aim
       the repair took its steps back at ``scan_out[2]`` and left the U
       stage at -13.0 ps at placement
   * - 4
     - the placement repair sees only the paths into the cone's registers
       (the released ends taken out of setup timing for the repair alone,
       and put back before any report)
     - U stage +55.1, increment +60.7 at placement, but a released port
       path fell to -57.9 ps: the repair buffered a released net whose wire
       the change had taken up. With every net that feeds a released timed
       input held during the repair: U stage +26.0, increment +6.4; the
       increment then runs through the released net of the regressor's
       magnitude (an inverter of fanout 19) and ten new gates after it
   * - 5
     - the late-select form (``eco/trial/c-late-select.patch``): the
       increment formed for each magnitude and for either sign, selected
       last by the regressor's magnitude and sign
     - U stage +43.7, increment +62.5, power update +10.5 at placement;
       the route failed at the same OA331 gate (11 markers)
   * - 6
     - 5, with two free sites beside each new cell of six or more inputs
       (401 cells)
     - routed; flat +13.1 (power update), U stage +22.5, increment +37.7,
       products +60.1
   * - 7
     - 6, with the buffer of a register net also taking over the released
       loads of 100 ps or more (register nets under 45 ps)
     - flat +14.5 (U stage), power update +17.1, increment +52.0, products
       +48.2
   * - 8
     - 7, placement repair aimed 35 ps and the routed repair aimed 25 ps
       at the cone's paths alone
     - U stage +36.8, increment +44.1, power update +17.2, but products
       -7.0: flat fails
   * - 9
     - 8, register nets under 100 ps buffered, routed repair aimed 40 ps
     - power update +44.0, U stage +35.7, increment +44.3, products +10.3
   * - 10
     - 9, with the new cells on held released nets kept at their size
       during the repair
     - products -2.8: flat fails. Frozen figures (``signoff run
       signoff/ec_tile_eco.toml --only frozen,goals`` on its tile):
       4,523 cells added, 2,932 removed, 9,284 nets rerouted, frozen
       check passed

The U stage of the re-placed cones lost 20 to 30 ps between the placement
estimate and the flat timing in trials 6 and 7. Aiming the routed repair
at the cone's paths recovered it (trials 8 to 10), but then the released
path into ``products`` fell below zero: its nets carry the new cells of
the copied regressor select (a word register's output at 12.7 fF, the
magnitude net's inverter at fanout 19), and the routed change slowed them
further. The best flat figure of the trials is +14.5 ps (trial 7), still
below +20.8 ps, and none of them had a sign-off run. Release 1.2 therefore
stays the second layout of run ``release-1-2b``. What the trials point to
for a next layout: the regressor's sign from a released register's data
net instead of a copied select, so that the copy and its loads on the
regressor's nets go; two free sites beside complex gates; register nets of
the power estimates read through a buffer that also takes over their slow
released loads; and the setup repair aimed at the cone's paths, with the
released paths' loads held.

14.3 Mutant of the late-select form, and the negated sweep
----------------------------------------------------------

The tile's mutant draw on the late-select form (``--only
design,bench,mutants,coverage``, with that form as the RTL patch) passed,
but mutant 10 survived: ``!firsts[m]`` stuck at 1 in the negated
candidate of coefficient 2, which rounds a negated product of a positive
error up on a first bit out of the positive multiple. The rounding test
met negated products only at the largest shifts, where nothing is
rounded up. Its sweep of every first bit out now runs a second time with
every symbol -1 and the samples negated, so that every linear regressor
is -1 and the negated products meet every shift with errors of both
signs. The test then runs 74,809 cycles, and its watchdog in the patched
testbench was raised from 60 to 100 us. In a four-state run of the test
``rounding`` with the mutant written into a scratch copy, the model
comparison failed on 20 samples; the unchanged late-select form and the
released one-hot form both passed it.

With the longer test, ``signoff run --only design,bench,mutants,coverage``
of both ECO configurations at commit 2ee28e8, on the released one-hot form
(run ``mutants-1-2c``), passed every check it ran:

.. code-block:: text

   ec_tile_eco    mutants 30 of 30 caught (1 proved equivalent), 20 of 20; coverage 151 of 151, 68 of 68
   arvika_ec_eco  mutants 28 of 30 caught (3 proved equivalent), 19 of 20;
                  survivors 24, 29 (all), 93 (control), those of release 1.1;
                  coverage 98.55% (339 of 344), 97.42% (151 of 155)
   SIGNOFF PARTIAL (not signed off): 4 passed on each, the others not run

15. Fourth layout trials (not released)
=======================================

The trials of section 14 were taken up again from commit 0c7faab, on the
same machine, with release 1.1's databases of section 14. Each trial ran
the ECO of both levels in a build folder of its own (``make ECO_BUILD=...
eco-tile eco-tile-views eco-top``, eight threads, about ten minutes) and
the own flat check at func SS, with the worst path into each register group
found as in section 14. The area figures are the own check's cell area
(``scripts/floorplan_targets.tcl``: every cell but taps, fillers and
decaps) over the core of 10,092.4 um2; the utilization bound of 52% within
one point allows at most 5,349.3 um2. The trials' scripts start from those
of trial 10 (``eco/trial/flow-focused-repair.diff``); their changes are
described below and were not committed, since none of them was released.

15.1 The path into the products
-------------------------------

Trial 10's scripts and RTL run again in a new folder (trial 11) gave the
same flat figure, -2.8 ps on ``older.word[46]`` to ``products[39]``, path
for path; the ECO stages repeat at a fixed thread count. On that path the
word register's output carried 12.7 fF (136.6 ps) against 4.5 fF (92.9 ps)
in the second layout, with the same three pins: the next flop's scan
input, the released inverter of the regressor select and a new inverter of
the copied select, which the placement had put far from the register. The
slack at the released inverter's pin was 128 ps in the tile's own timing
(85 ps flat), above trial 10's register limit of 100 ps, so the net was
not read through a buffer.

15.2 Trials
-----------

.. list-table:: Fourth layout trials (flat func setup at SS, ps; utilization by the own check)
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - 12
     - trial 10 (late-select form), register nets read through a buffer
       below 150 ps of kept slack, and released loads with 150 ps or more
       moved behind it (107 buffers)
     - flat +21.6 on ``accumulators[36]`` to ``terms_l[111]``, a released
       path whose register now drives a buffer and three released pins
       (2.7 fF against 1.2 fF); U stage +39.7, increment +45.9, power
       update +47.8, products +64.2; flat FF hold +5.3, shift +348.0 and
       +5.3. Tile at sign-off (``--only slack,clocks,frozen``): setup
       +4.97, hold +5.35, 4,509 cells added, 9,294 nets rerouted; top
       (``--only slack``): +54.4 and +7.3. But the tile's utilization is
       53.2% (5,371.0 um2): the own check fails
   * - 13
     - 12 with the repair's area recovery after the setup repair
     - the setup repair rebuilt 232 cones of logic (39.0 um2 of new
       gates); 53.2% at placement. Stopped
   * - 14
     - 12 with buffers of the smallest drive, loads moved when their
       slack exceeds the net's least by 40 ps, and repair aims of 25 and
       30 ps
     - 53.1% at placement. Stopped
   * - 15
     - 14 with the setup repair bounded to a utilization of 52.9%
     - the repair stopped at once with an error: it counts 53.5% where the
       own check counts 52.96%, taps included. Dropped
   * - 16
     - 14 with area recovery that rebuilds no logic, at aims 35/40 and
       25/30
     - 53.2% and 53.1% at placement. Stopped
   * - 17
     - 16 with the setup repair rebuilding no logic (and delay cells as the
       register buffers)
     - 277 buffers in place of the rebuilt cones, 53.2% at placement.
       Stopped
   * - 18
     - 16 (25/30) with the released one-hot form
     - the setup repair rebuilt 400 cones, 53.3% at placement. Stopped
   * - 19
     - one-hot form with the register buffers of trial 14, no padding,
       the repair aimed at the cone at placement (released margin of 4 ps)
       and on the routed change (30 ps, and 20 ps in a second run), and
       area recovery that rebuilds no logic after each
     - routed; flat +29.5 (increment; U stage +35.9, power update +49.3,
       products +80.9) and +26.2 (U stage); hold +20.3 and +20.9 at SS.
       Utilization 53.35% and 53.28% (5,384.5 and 5,377.6 um2): the
       repairs added 325 rebuilt gates (35.5 um2) and 196 buffers
       (20.9 um2)
   * - 20
     - one-hot form, no padding, register limit 100 ps, the released
       repair at placement, the aimed repair only on the routed change
       (10 and 15 ps)
     - 52.92% at placement, but the route left 3 markers (a short beside
       ``clknet_leaf_14_clk``) in all three tries
   * - 21
     - 20 with the padding of six-input cells again
     - 52.95% after the routed repair, but the second route left 7
       markers: the repair had sized up three cells (an AO22, an AO32 and
       a buffer), legalization moved them by one or two rows, and their
       pins lay under held wires
   * - 22
     - 21, the padding kept in the repair's legalization too
     - the same three pins without access. Dropped
   * - 23
     - 21, sizing bounded to the cells' footprints
     - the repair still sized the same cells up, and the same pins had no
       access
   * - 24
     - 21, the routed repair without sizing (buffers, threshold and pin
       swaps)
     - at 15 ps one marker left (cut spacing on a released net); at 10 ps
       routed, but flat +8.3 (U stage;
       increment +12.7) and 53.01% (5,349.8 um2)
   * - 25
     - 21 at 15 and 25 ps, the cells that the routed repair added or sized
       kept one site from their neighbours in its legalization
     - the second route still left 13 and 3 markers
   * - 26
     - 25, and the second route also takes up the held wires over the pins
       of cells that the repair sized or moved (before, only of cells that
       it added)
     - both routed, at 52.96% and 52.95% (5,344.7 and 5,344.2 um2), but
       flat +3.0 and -1.4 ps (U stage; increment +11.1 and +2.3)
   * - 27
     - the first form (``eco/trial/g-loaded-shift.patch``, the first bit
       out selected by the shift at the data input of ``right_shifts``)
       with the scripts of trial 19 at 20 ps
     - cone 3,885 cells; routed at 52.74% (5,323.1 um2), but flat
       -74.9 ps on ``powers[2]`` to ``increments[0]`` (-312.2 ps at the
       placement estimate before repair, -65.8 ps after), U stage -8.5,
       while the shift reaches ``right_shifts`` with +170.9 ps: its select
       of the first bit out, read from the shift's nets, is too slow
   * - 28
     - a smaller one-hot form (``eco/trial/e-decoded-index.patch``): the
       position ``sh - step - 1`` formed from the leading one and the step
       and decoded to the one-hot mark, in place of moving a one-hot
       leading one by the step for each coefficient; the scripts of trial
       19 at 20 ps, with the register limit of 150 ps
     - synthesis 31.6 um2 smaller than the one-hot form's (4,296.8 against
       4,328.5 um2), cone 3,949 cells; the second route left 3 markers
   * - 29
     - 28 with the padding of six-input cells
     - the first route left a pin without access in all tries
   * - 30
     - 28 with the repair's cells padded by one site and the second route
       taking up the wires over sized or moved cells (trials 25 and 26)
     - routed. Flat func SS +22.4 ps (increment, ``powers[116]`` to
       ``increments[7]``; U stage +30.9, power update +49.9, products
       +43.0); utilization 52.96% (5,344.7 um2). Tile at sign-off
       (``--only slack,frozen``): setup +5.31, hold +4.35 on the port path
       of ``ft_in[11]``; 4,265 cells added, 8,972 nets rerouted, frozen
       check passed. Top (``--only slack``): +55.5 and +7.3. Flat FF hold
       +5.0 on a scan path (``newer.word[45]`` to
       ``g_entry[0].word[28]``, whose launch clock came 0.3 ps earlier than
       in the second layout through the extraction of the tile's clock
       nets); shift +348.0 and +5.0. Two hold bars missed: tile +4.35
       against +5.0, flat +5.0 against +5.1

15.3 What the trials show
-------------------------

- The flat setup bar and the utilization bound can be met together:
  trial 30, with the smaller increment of ``eco/trial/e-decoded-index.patch``,
  gave +22.4 ps flat at 52.96%. Its scripts are those of trial 19 at 20 ps
  with the additions of trials 14, 25 and 26: the power-estimate, error and
  other register outputs that the new cones read taken through a buffer of
  the smallest drive at the register when their kept loads have less than
  150 ps, with the loads 40 ps or more above the least moved behind it; no
  padding of six-input cells; the setup repair aimed at the cone's paths
  at placement (released margin) and on the routed change (20 ps), each
  followed by an area recovery that rebuilds no logic; the cells that the
  routed repair adds or sizes padded by one site; and the second route
  taking up the held wires over cells that the repair sized or moved.
  None of these was committed to the ECO's scripts, since trial 30 misses
  two hold bars by 0.65 and 0.1 ps and so was not released.
- Those hold misses lie on released paths that the change's repair cannot
  touch: the port path of ``ft_in[11]`` (a trial of section 12 missed
  there too, at +4.35 ps, when the port budgets' reference clock arrived
  1.6 ps earlier; whether the same moved here was not examined), and a
  scan path whose launch clock moved by 0.3 ps. A next layout would keep
  the form and scripts of trial 30 and find what moves these two paths,
  for instance the clock leaves that the new flip-flops take.
- The repair that lifts the U stage costs area: with the one-hot form it
  added 22 to 42 um2 in every trial, over the 12 to 14 um2 that the cone
  swap leaves, and a repair of the routed change alone fitted the bound
  but left the U stage at -1.4 to +8.3 ps. The smaller increment of trial
  30 frees about 30 um2 for it.
- Taking the cones' inputs from released nets of the same logic does not
  free the area. Measured on the cone alone, not laid out: nets whose
  gates, pins and leaves equal a net of the released synthesis gate for
  gate (6,024 matched) gave a cone of 3,600 cells (406.8 um2) for 2,632
  removed (301.6 um2); nets of equal simulated signals (256 random
  patterns, 15,988 matched, no proof) gave 1,110 cells (127.9 um2) for 168
  removed (21.8 um2), since the old cones' cells then stay where the new
  cones read them. The growth stays at 105 to 106 um2 against 118 um2.
- The first form's increment (trial 27) is smaller still, but its select
  behind the shift's nets missed by 74.9 ps flat.

15.4 Equivalence of the second layout
-------------------------------------

``make eco-lec`` on the second layout (the ECO tile of run
``release-1-2b``, rebuilt from commit 0c7faab) ended:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
   with registers free (not paired one to one), assuming inputs held at constants: scan_en=0;
   ... instances dropped: 0 in the golden, 1828 in the candidate

The 1,828 instances dropped from the final netlist are its tap cells
(``TAPCELL_ASAP7_75t_L``), which have no function.
