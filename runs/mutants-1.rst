=====================================
Mutants 1: first draw on the top
=====================================

The mutant and coverage checks ran on the top at commit b9e0eb4, with 3
cores, in 13.5 minutes. Both passed.

.. list-table:: Function checks of the top
   :header-rows: 1

   * - Check
     - Result
   * - coverage
     - pass, 3 of 3 items (lines, branches, toggles)
   * - mutants
     - pass, 2 of 2 items; 4 survivors

The survivors are listed below. Each needs a better test, which the bench's
next revision adds.

.. list-table:: Survivors
   :header-rows: 1

   * - No.
     - Draw
     - Mutant
   * - 13
     - all
     - bit 1 of the leading-one position inverted in tile 8's adaptation
       shift
   * - 24
     - all
     - bit 18 of tile 7's phase 1 P sum stuck at 0 in the saturation test
   * - 29
     - all
     - tile 1's power-estimate write select compares a stuck address bit
   * - 93
     - control
     - the AHB-Lite slave captures the address on every ready cycle, with or
       without a transfer
