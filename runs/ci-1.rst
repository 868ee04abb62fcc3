=======================================
CI 1: first whole CI from a clean clone
=======================================

The CI ran from a fresh clone of commit fd8ef45, with an empty home folder,
on the 15-core machine. Every step passed in 9 minutes 35 seconds.

.. list-table:: CI steps
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - model self-test (4 directed cases)
     - pass
     - 13 s
   * - unit tests (3)
     - pass
     - 1 s
   * - top: lock, design, bench, mutants (8 cores)
     - design 14 of 14, bench 9 of 9, mutants 2 of 2
     - 413 s
   * - tile: lock, design
     - design 14 of 14
     - 5 s
   * - tile flow through global placement, checks, equivalence
     - pass, equivalent
     - 37 s
   * - tile early check on the placed DEF
     - PARTIAL, no failure (23,640 timed endpoints)
     - 71 s
   * - top synthesis
     - pass
     - 4 s
   * - top early check on the synthesized netlist
     - PARTIAL, no failure
     - 31 s

The figures of the function checks are listed below.

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - Value
   * - bench_symbols_per_cycle
     - 25
   * - bench_cycles (workload)
     - 8,696
   * - rtl_simulation_s (five runs)
     - 13.7
   * - mutants_percent
     - 90 (27 of 30)
   * - control_mutants_percent
     - 95 (19 of 20)

The lock comparison printed N/A in this clone, because the locked limits were
not beside it; in the working tree and in the landing CI it compares the
project's copies. Coverage was not part of this run.
