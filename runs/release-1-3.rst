======================================
Release 1.3: four-tap derivative runs
======================================

The four-tap derivative (specification, section 12) was built beside the
released block on this machine, from the patched copy in ``build/t4/src``,
with the release's flow and settings. The runs that decided something are
recorded here. The derivative is not yet signed off: its top has no
sign-off run, and no clean run of ``make signoff`` has built it.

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
on the released tile, although the register file does not change; the
cause was not looked into.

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
