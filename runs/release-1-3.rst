======================================
Release 1.3: four-tap derivative runs
======================================

The four-tap derivative (specification, section 12) was built beside the
released block on this machine, from the patched copy in ``build/t4/src``,
with the release's flow and settings. The runs that decided something are
recorded here.

1. First synthesis and placement (run ``t4-synthesis-1``)
========================================================

Commit 097afb1, ``make t4-tile-synth t4-tile-place t4-tile-ci
t4-tile-early``. The tile's synthesis came 2% above the plan in cells and
on it in flip-flops and area, so the planned size stands (specification,
section 12.4).

.. list-table:: First synthesis and placement against the plan
   :header-rows: 1

   * - Figure
     - Plan
     - Four-tap tile
     - Released tile, same flow
   * - cells and flip-flops after synthesis
     - about 31,950 and 5,757
     - 32,577 and 5,757
     - 27,935 and 5,464
   * - cell area after synthesis
     - 15.7% above the released tile
     - 4,949.5 um2 (15.8% above)
     - 4,273.6 um2
   * - die
     - about 89.1 x 133.2 um (11,870 um2)
     - 88.938 x 133.110 um (11,838 um2)
     - 83.052 x 124.200 um
   * - scan chains
     - 8 of about 720
     - 719 or 720
     - 8 of 683
   * - cells and utilization after detailed placement
     - -
     - 38,497 with 1,960 taps and end caps, 50.2%
     - 33,340, 50.0%
   * - worst setup at SS after detailed placement
     - within about 5% of the period
     - +15.4 ps (``ft_out[31]`` to ``scan_out[1]``)
     - +9.4 ps

The ``err_phase`` paths, whose select grows with the older read port's
third symbol (design review, finding 21), were timed at the same stage
against their 420 ps budget. The worst is +27.7 ps (``err_phase[1]`` to
``u_read_adapt_newer.word[38]``), the older port's worst +28.2 ps, against
+14.4 ps on the released tile at that stage. The L stage's worst path is
+110.4 ps. The constraint, macro and supply checks after global placement
and the floorplan targets passed, the placed netlist was proved EQUIVALENT
to the patched RTL, and the early sign-off check gave SIGNOFF PARTIAL with
lock, placement, exceptions, constrained and sdc passing. The register
file's fence holds 5,168 cells (1,126.7 um2) against 5,747 (1,159.3 um2)
on the released tile, although the register file does not change. A count
of the fenced cells by kind on both floorplans (stage 1) later showed the
cause: the flip-flops and clock gates are the same (1,828 against 1,822
flip-flops, 32 clock gates each), but synthesis mapped the read
multiplexers and write decode of the four-tap tile into fewer, larger
gates (480 AO221 and 474 OA331 against 21 and 109; no OR5 against 355;
7 OA21 against 178), so the fence holds 579 fewer cells and 32.6 um2
less area for the same logic.

2. Function at four taps (run ``t4-function-1``)
================================================

Commit 47b9e9c. ``make t4-unit-tests`` (4 of 4, the rounding test with
72,072 checks), ``make t4-model-selftest`` (6 of 6 cases) and the sign-off
command's lock, design, bench, mutant and coverage checks of both
derivative configurations passed. The first draw kept two survivors in the
leading one that feeds the increment's first-bit position (top mutant 5 and
tile mutant 3), because the rounding test's errors of +84 and -84 have
equal bits ``k`` and ``k+2`` where they act. A rounding pass with a cycle of
errors and estimates at every leading-one position catches both.

.. list-table:: Mutants and coverage at four taps
   :header-rows: 1

   * - Level
     - Release 1.2
     - Four taps, first draw
     - Four taps, with the new rounding pass
   * - tile mutants (all, control)
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - top mutants (all, control)
     - 27 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - top coverage (lines, branches)
     - 98.55%, 97.45%
     - 98.84%, 98.09%
     - 98.84%, 98.09%

The top's remaining survivors are mutant 25 (bit 18 of a tile's P total,
which cannot be reached: 4 x 24,573 + 32,768 = 131,060 is below 2^17) and
mutant 93, as in release 1.2 (design review, section 3). The bench's runs
took 70 s in all, over the command's advice of 40 s.

3. Tile route and sign-off (run ``t4-tile-1``)
==============================================

Commit 8733df8, ``make T4_CPUS=0-7 t4-tile-route t4-tile-views
t4-tile-signoff``. With the released settings unchanged, a timing session
set up as sign-off's found two fast-corner hold misses at the ports
(``err_phase[3]`` to ``u_adapt.error_base[3]``, -4.6 ps, and ``psx_in[68]``,
-1.3 ps). The routed hold repair kept the port reference register that it
chose before extraction, read the first path as +0.7 ps and stopped there to
keep setup slack that sign-off's reference does not need (36 ps). The
derivative's settings therefore time that repair on the extracted wires
with sign-off's reference, at the cost of 88 hold buffers and about 8 um2.

.. list-table:: Tile stages, the flow's own timer
   :header-rows: 1

   * - Stage
     - Worst setup
     - Worst hold
     - Cell area
   * - 6_cts
     - -8.7 ps
     - +6.3 ps
     - 5,901 um2
   * - 7_route_global (overflow 939, 239 after repair)
     - -8.2 ps
     - +16.8 ps
     - 5,993 um2
   * - 8_route_detail (0 markers, 0 antennas)
     - -9.4 ps
     - +14.2 ps
     - 5,993 um2
   * - 9_route_repair
     - +4.6 ps
     - +17.2 ps
     - 6,003 um2
   * - 10_route_hold
     - +5.8 ps
     - +5.9 ps
     - 6,056 um2
   * - 12_fill
     - -3.4 ps (reference chosen before extraction)
     - +21.8 ps
     - 6,056 um2

.. code-block:: text

   SIGNOFF FAIL ec_tile_t4 (not signed off): 27 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ec_tile_t4: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The first run failed only on the missing record row. The second line is
the run with ``--record`` from the same build (19:42 to 20:14, beside other
runs), which wrote the derivative tile's 14 rows of ``runs/signoff.csv``. Sign-off figures: setup +7.7 ps at SS
(``err_phase[1]`` to ``u_adapt.error_base[3]``), hold +5.2 ps at FF (a scan
path in the history), port register skew 28.3 ps (limit 47.05 ps), clock
skew 39.5 ps, clock slew 46.4 ps (limit 60 ps), IR drop 0.59% on ``VDD``
and 0.49% on ``VSS`` (limit 1.0%), 25.37 mW at TT in the workload (22.16 mW
released). The tile's register latency reaches 211.6 ps against 202.7 ps
released; with about 22 ps more trunk the estimate through both levels is
about 587 ps against 595 ps, which the top must confirm. The design rule
deck judged no error; of its unjudged classes GATE.S.1 is new, with 77
markers in the top row at north input buffers that hold repair turned into
delay cells. The own checks on the tile alone passed: utilization 51.7%,
register file region 18.0%, SLVT 0%, and the scan shift through all eight
chains (5,757 flip-flops, no wrong bit). The released tile, rebuilt through
12_fill with the changed settings, gave the released synthesis netlist,
every DEF from stage 4 to 12 and the final netlist byte for byte.

4. Top route and sign-off (run ``t4-top-1``)
============================================

Commit 6330576 built the top with ``make t4-top-handoff`` on the routed
tile's views (build folder ``build/t4``). Commit cdaed92 wrote the sign-off
row from the same build with ``make t4-top-signoff SIGNOFF_ARGS=--record``
(22:56 to 23:29, 33 minutes, eight jobs). The released floorplan derives
the outline from the tile's: pitch 92.988 um (tile width and a channel of
4.050 um, rounded to the tile origin's step), core 1,155.924 um x 144.990
um, die 1,157.004 um x 146.070 um (169,004 um2, plan about 169,500 um2, goal
at most 178,000 um2). The top's synthesis gave 13,211 cells and 3,275
flip-flops (sign-off counts 13,199 cells; release 13,050).

Two settings of the derivative (``flow/arvika_ec_t4/settings.tcl``)
differ from the released top. Both are switches of the released scripts,
off by default. With both off, the released top rebuilt every one of its
24 final and hand-off files byte for byte against run ``release-1-2d``.

- Rows south of the tiles. The top's M8 pair is centred on the tile's
  middle height, and over the taller tile it leaves no ``VDD`` strap above
  the rows between the core's south edge and the tiles, where the released
  die had one cut short by the core's edge. Cells there were fed through
  their rails from the channels alone, 93 um apart, and an IR check read
  8.1% on ``VDD``. The setting keeps those rows only between the tiles
  (78 pieces), so no cell stands under a tile. A placement blockage tried
  first left wells without taps. With the rows cut, sign-off reads 1.97%.
- Repair buffers ahead of a broadcast chain. In one build on the final
  tile views, ``u_config_bus.cfg_valid`` fed a scan successor 135 um away,
  the placement's repair buffered that net ahead of the chain's inverter,
  and the clock tree stage stopped on its check that every broadcast chain
  is driven from a broadcast register. The setting lets that stage hang
  such an inverter back on its register. In the final build it took no
  driver off (``clock: 0 broadcast drivers taken off repair buffers``), so
  it changed nothing there.

.. list-table:: Top stages, the flow's own timer
   :header-rows: 1

   * - Stage
     - Worst setup
     - Worst hold
     - Note
   * - 5_place_detail
     - -14.3 ps
     - +20.3 ps
     - error broadcast 53.7 ps before the clock tree
   * - 6_cts
     - +15.3 ps
     - +6.4 ps
     - tile pins at 409.9 ps, broadcast registers at 531.6 ps (target
       534.5 ps), 55 registers
   * - 7_route_global
     - +29.2 ps
     - +6.9 ps
     - 2 gcell edges one track over, with free tracks
   * - 8_route_detail
     - +31.5 ps
     - +7.5 ps
     - 0 violations after 7 passes, 0 antennas
   * - 11_eco
     - +31.4 ps
     - +7.5 ps
     - 0 markers; long nets: error broadcast 101.0 ps, compute reset
       296.0 ps, links' reset 121.9 ps, configuration 218.6 ps

.. code-block:: text

   SIGNOFF PASS arvika_ec_t4: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Sign-off figures: setup +43.4 ps at SS, hold +7.1 ps at FF, IR drop 1.97%
on ``VDD`` (13.8 mV at ``u_tile_11``) and 1.55% on ``VSS`` (limit 2.0%),
323.5 mW at TT in the workload, port register skew 8.4 ps on ``clk``,
mutants 29 of 30 and 19 of 20 (survivors 25 and 93, section 2), coverage
98.84% of lines and 98.09% of branches. The design rule deck ran on 348 of
the die's 1,740 windows and judged no error. The run before it (build
``build/t4``, same files, without ``--record``) failed only on the missing
record row.

The own checks on the derivative's results (``make t4-own-checks``, commit
5b784d6) passed: the scan shift through all eight tile chains and the
block's nine chains (9,027 to 9,040 flip-flops and 80), clock insertion
575.6 ps and skew 91.5 ps through both levels (limits 595 ps and 100 ps;
tile pins 357.8 ps, tile registers 179.4 ps behind them), flat timing in
func at SS +14.5 ps setup and at FF +5.2 ps hold, in shift +395.4 ps and
+5.2 ps, tile utilization 51.7%, register file 18.0% of the tile's core,
channels 4.05 um, SLVT 0% in the tile and 3.1% at the top, and the reset
test on the patched RTL and on both netlists. A first run failed the reset
test on the RTL, because the check's file list was taken before the top's
sources were known and was empty; 5b784d6 fixed the list.

A clean clone of 2c6a77e built the tile and the top from synthesis with
``make t4-tile-views t4-top-handoff`` in 15 minutes (exit 0). Its tile
DEF, tile netlist, LEF and SS Liberty, and the top's DEF and netlist equal
those of ``build/t4`` byte for byte; the GDS files and the top's SPEF
differ only in their time stamps.

The flat setup at func SS (+14.5 ps) is below release 1.2's +22.4 ps. It
is the rounding's increment path in tile 8 (``powers[4]`` to
``increments[0]``), which the derivative's tile was not tuned for beyond
the released settings. Release 1.2's margins are its own ECO's bars and
are not bars of the derivative; every limit of the specification holds.

5. Release run (run ``release-1-3``)
====================================

A clean clone of commit a25592a, with an empty build folder and an empty
HOME, ran ``make signoff SIGNOFF_ARGS=--release`` from 23:30 to 02:40 (190
minutes) and exited 0. It built releases 1.1, 1.2 and 1.3 from synthesis,
ran the sign-off command with the release bars on the six configurations
one after another, and ran the own checks on the results of all three
releases. CI ran beside it from 23:58 to 00:38 and held the machine's load
at about 25, so the released levels' runs took longer than in run
``release-1-2d``.

.. list-table:: Sign-off runs of release-1-3
   :header-rows: 1

   * - Configuration
     - Run (start to end)
     - Verdict
   * - ``ec_tile``
     - 23:42 to 23:57
     - SIGNOFF PASS, 27 checks passed
   * - ``arvika_ec``
     - 00:00 to 00:31
     - SIGNOFF PASS, 29 checks passed
   * - ``ec_tile_eco``
     - 00:39 to 00:55
     - SIGNOFF PASS, 28 checks passed
   * - ``arvika_ec_eco``
     - 00:55 to 01:16
     - SIGNOFF PASS, 30 checks passed
   * - ``ec_tile_t4``
     - 01:29 to 01:53
     - SIGNOFF PASS, 27 checks passed
   * - ``arvika_ec_t4``
     - 01:56 to 02:30
     - SIGNOFF PASS, 29 checks passed

.. code-block:: text

   SIGNOFF PASS ec_tile_t4: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS arvika_ec_t4: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Under the release bars each run's record check compared its figures with
``runs/signoff.csv`` and passed (16 figures for ``ec_tile_t4``, 17 for
``arvika_ec_t4``), so the derivative's rows written by runs ``t4-tile-1``
and ``t4-top-1`` hold for the release run. ``signoff/pending`` is empty.
The derivative's tile took 13 minutes from its patched sources to its
views, and its top 3 minutes to its hand-off files, since the layout
tools returned stored results for unchanged inputs. The tile's DEF,
netlist, LEF and Liberty views and the top's DEF and netlist equal those of
``build/t4`` byte for byte. The released levels are unchanged by the
derivative's work: the final DEFs and netlists of release 1.1's tile and
top and of release 1.2's ECO tile and top, as this run rebuilt them, equal
those of run ``release-1-2d`` byte for byte.

The own checks passed on all three releases (11 checks each, 02:30 to
02:40). On the derivative they gave the figures of section 4: insertion
575.6 ps and skew 91.5 ps, flat func +14.5 ps at SS and +5.2 ps of hold at
FF, shift +395.4 ps and +5.2 ps, utilization 51.7%, register file 18.0%,
channels 4.05 um, SLVT 0% and 3.1%, every chain of both levels shifting,
and the reset test on the RTL and both netlists.

The hand-off rule of commit a25592a gave its sub-make the top's sources
only, so a hand-off there would have started the tile's synthesis on the
frozen RTL (seen in ``build/t4``, where it failed and removed the tile's
synthesis netlist, which make then rebuilt). Commit 737bef2 mends the rule
and changes nothing that the sign-off runs read. The clone was pulled to
it, and ``make t4-handoff HANDOFF_RUN=release-1-3`` (02:42 to 02:56, exit
0) wrote ``build/t4/handoff``: 25 files with ``manifest.csv`` and
``manifest.rst``, every row naming run ``release-1-3`` and commit
737bef2, the model from the patched copy with ``TAPS = 4`` by default, and
all twelve stand-alone SDC files within 0.05 ps of sign-off's port slacks
(2,702 to 2,718 port slacks a tile file, 1,169 a top file).

6. The derivative against release 1.2
=====================================

Release 1.2's figures are those of run ``release-1-2d`` (run record *ECO
1*, section 18), the derivative's those of runs ``t4-tile-1`` and
``t4-top-1``, which the release run ``release-1-3`` gave again (section
5).

.. list-table:: Release 1.3 against release 1.2
   :header-rows: 1

   * - Figure
     - Release 1.2 (three taps)
     - Release 1.3 (four taps)
   * - cells after synthesis, tile and top (sign-off's count)
     - 28,143; 13,050
     - 32,577; 13,199
   * - flip-flops a tile
     - 5,473
     - 5,757
   * - cell area, tile and top's own cells
     - 5,345.4 um2; 3,311.3 um2
     - 5,999.0 um2; 3,382.3 um2
   * - tile die
     - 83.052 um x 124.200 um (10,315 um2)
     - 88.938 um x 133.110 um (11,839 um2)
   * - top die
     - 1,086.966 um x 137.160 um (149,088 um2)
     - 1,157.004 um x 146.070 um (169,004 um2)
   * - tile utilization
     - 52.97%
     - 51.7%
   * - register file region, channels
     - 21.2% of the tile; 4.10 um
     - 18.0% of the tile; 4.05 um
   * - power at TT in the workload, tile and block
     - 22.46 mW; 288.3 mW
     - 25.37 mW; 323.5 mW
   * - tile setup at SS, hold at FF
     - +5.3 ps, +5.7 ps
     - +7.7 ps, +5.2 ps
   * - top setup at SS, hold at FF
     - +55.5 ps, +7.3 ps
     - +43.4 ps, +7.1 ps
   * - flat timing, func, setup at SS and hold at FF
     - +22.4 ps, +5.8 ps
     - +14.5 ps, +5.2 ps
   * - flat timing, shift, setup at SS and hold at FF
     - +348.0 ps, +5.8 ps
     - +395.4 ps, +5.2 ps
   * - clock insertion and skew through both levels
     - 553.0 ps, 72.8 ps
     - 575.6 ps, 91.5 ps
   * - static IR drop, worst rail, tile and top
     - 0.57%, 1.79%
     - 0.59%, 1.97%
   * - SLVT share, tile and top
     - 0%, 3.0%
     - 0%, 3.1%
   * - scan chains a tile
     - 683 x 6, 691, 684
     - 719 x 3, 720 x 5
   * - block chains 0 to 7, and 8
     - 8,595 to 8,691; 80
     - 9,027 to 9,040; 80
   * - wire length, tile and top
     - 260,572 um; 355,671 um
     - 296,204 um; 349,578 um
   * - timed endpoints, tile
     - 23,676
     - 24,808
   * - bench cycles of the sign-off run
     - 17,308
     - 20,603
