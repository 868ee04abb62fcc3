==========================================
Bench 1: configuration bus one edge early
==========================================

The first runs of the top-level testbench against the model failed in every
run. The first mismatch was at hclk cycle 72 of ``test=workload``, on the
write of tile 1's DELAY register:

.. code-block:: text

   hclk cycle 72: hreadyout expected 0, actual 1

The design loaded the configuration bus at the clk edge that entered the BUS
state, while the compute-side state table of the specification (section 4.3)
loads it at the edge that leaves BUS. Every tile access was performed one
edge early and completed one hclk cycle early. In ``test=windows`` the early
write showed at the outputs (clk cycle 179, ``out_sample`` phase 0 expected
62, actual 68).

The compute side now sets the bus's valid bit at the edge that leaves BUS,
with the command fields held since the edge that entered it. A second
difference, the first valid error at edge 67 or 68, came from an unclear
sentence of the specification (section 2.7), which now says edge 67; the
model follows.

.. list-table:: Bench runs before and after
   :header-rows: 1

   * - Run
     - Before (d26cfe3)
     - After (b9e0eb4)
   * - test=workload
     - fail
     - pass, ``FIGURE symbols_per_cycle 25``
   * - test=windows
     - fail
     - pass
   * - test=resets
     - fail
     - pass
   * - test=errors
     - fail
     - pass
   * - test=collisions
     - fail
     - pass

All five runs took 12.0 s of simulation together in Verilator. The mutant
and coverage checks of the top then passed (run Mutants 1).
