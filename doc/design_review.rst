=============================
Arvika-EC Design Review Table
=============================

The plan of Arvika-EC was reviewed before design work by working concrete
cases through it: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's own
hazards. A second review of the plan added five cases (R1 to R5). Every
finding is listed below with its failing case, its severity, the fix that the
specification took, and the test or run that covers it. The status column
says what has been run on the design as it stands.

1. First review
===============

The findings of the first review are listed below.

.. list-table:: First review
   :header-rows: 1
   :widths: 4 20 26 8 24 18

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - Two read entries cannot hold the tap window for every offset
     - TAPS 4, delay 823 symbols: phase 24 tap 0 needs word n-32, phase 0
       tap 3 needs word n-34
     - serious
     - carry register with the last TAPS-1 symbols of the older port's
       previous word; shifter of 49+TAPS symbols; adaptation entries chosen
       by phase and offset (specification 2.3, 2.5)
     - testbench run ``test=windows``: offsets 0, 23 and 24 at both window
       ends of tiles 0 and 11, bit-exact against the model
   * - 2
     - The window top holds only if the error register is the stage 3
       register
     - selecting the phase after stage 3 adds a register, and tile 0 reads
       age 33 at its highest delay
     - minor
     - phase selected ahead of the stage 3 register; every tile's window
       recomputed in symbols from the final pipeline (specification 2.6)
     - window table of the specification; ``test=windows``
   * - 3
     - A synchronizer on ``hresetn`` loses the first transfer after a fabric
       reset
     - NONSEQ write in the first cycle after release is cleared by the
       synchronized reset, and OKAY is returned
     - serious
     - release acts at the first edge with ``hresetn`` high; the synchronized
       copy only gates assertion (specification 4.2)
     - ``test=resets``: write and read in the first cycle after each reset
   * - 4
     - The handshake can hand one transfer's acknowledge to the next
     - hresetn pulse during a tile 11 read, then a read of another register
     - serious
     - no request while the synchronized acknowledge is high; abandoned
       accesses finish without acknowledge; compute reset ends an access with
       ERROR (specification 4.3)
     - ``test=resets``: fabric reset during a tile 11 read, then a read and a
       write; compute reset during an access
   * - 5
     - Adaptation and outputs use history written before a reset
     - adaptation enabled soon after a compute reset reads entries written
       before it
     - serious
     - fill counter holds ``out_valid`` and ``err_valid`` low until edge 67
       (specification 2.7)
     - ``test=resets`` with adaptation on; gate-level simulation from random
       starts (sign-off); four-state simulation of the control outputs
   * - 6
     - A delay outside a tile's window is accepted
     - D = 50 words on tile 11 reads age 37, which wraps to 5
     - minor
     - DELAY writes outside the window get ERROR and change nothing
     - ``test=errors``: writes one symbol outside both ends on tiles 0 and 11
   * - 7
     - Top registers balanced to the tile pins, not the tile registers
     - 230 ps of skew between the levels, hold misses at FF
     - serious
     - top registers delayed to the tile registers' arrival (specification,
       clock distribution)
     - own insertion and skew script and flat timing of both levels on the
       released layouts, on parasitics with via resistance: flat hold
       +5.1 ps at FF (run record *Release 1.1*); with OCV, insertion
       591.9 ps and skew 118.5 ps, over the skew limit of 100 ps and
       listed as a miss (run record *Clock OCV 1*)
   * - 8
     - Partial-sum pins cannot fit at their band's height
     - 416 pins per side on 238 slots of the lower band
     - serious
     - 850 pins per side spread over the whole edge in phase order on M4 and
       M2
     - floorplan check script in CI; the tile routed with no overflow and no
       routing violation, and its sign-off routing check passed (run record
       *Tile route 3*)
   * - 9
     - The tap arithmetic does not fit 12,500 cells
     - selects and adders of 25 phases x 4 taps need 15,400 to 21,800 cells
     - serious
     - estimates corrected; TAPS set by the first synthesis
     - first synthesis, recorded in the run records
   * - 10
     - The clock trunk cannot run east-west on M7
     - M7 is vertical in the technology LEF
     - minor
     - trunk and long buses on M6 with a double-width, double-spacing rule,
       M7 for drops
     - the top's trunk runs on M6 (run records *Top clock tree 1* and *Top
       route 1*); keeping the long buses on M6 and M7 was tried and taken
       back, as it lost time once routed (*Top route 1*); the top's
       sign-off routing check passed (*Top sign-off 2*). Open: the detailed
       router draws the trunk at the default width (2,388 um of its 2,391 um
       of wire marked ``TAPER`` in the final DEF), so the rule is not
       realized; the long-net chains no longer take it (*Top route 4*)

2. Second review
================

The cases of the second review are listed below.

.. list-table:: Second review
   :header-rows: 1
   :widths: 4 20 26 8 24 18

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Port delays had no stated clock reference
     - with all top registers 560 ps after the ``clk`` port, outputs launched
       at 560 ps miss a 425 ps budget counted from the port, and inputs need
       568 ps of hold padding
     - serious
     - port budgets count from the mean clock arrival at the block's
       registers; the neighbours' port registers must be clocked at that
       arrival, per corner, as an integration requirement
     - the constraints (``at_mean_arrival``); sign-off timing of the routed
       levels checks the port budgets and the port registers' spread (tile:
       38.9 ps of 47.05 ps, run record *Tile route 3*; top: *Top sign-off
       2*)
   * - R2
     - ``hresetn`` may assert asynchronously
     - a fall just before an edge clears some data flip-flops while the
       request flip-flop loads, and a corrupt write is applied
     - serious
     - the fabric is reset only where ``hresetn`` and its synchronized copy
       are both low, and a request is raised three cycles after capture and
       only while that copy is high (specification 4.2, 4.3)
     - ``test=resets``: pulses of one and two cycles are ignored, three
       cycles reset the fabric; a write interrupted by the reset is read back
       whole or unchanged
   * - R3
     - An abandoned read's data can be returned to the next read
     - a fabric reset during a tile 11 read, then a read of tile 10 that
       completes with tile 11's data
     - serious
     - the compute side waits for the response of its own access before it
       takes another (specification 4.3)
     - ``test=resets``: fabric reset during a tile 11 read, then a read of
       tile 10 checked against the value written there
   * - R4
     - The binary points of coefficients and partial sums were undefined
     - r = 40, a = 16, s = +1 gives 24 or 39 depending on the reading
     - serious
     - every format, rounding and saturation is stated (specification 1.2,
       1.4)
     - ``test=windows`` and the model's self-test, with hand-computed values
   * - R5
     - A short compute reset can be missed by the fabric side
     - a 3 ns ``rst_n`` pulse resets the compute side, which then takes the
       still-raised request as new and acknowledges it with OKAY
     - serious
     - the synchronized compute reset is stretched to at least 32 cycles
       (specification 4.1)
     - ``test=resets``: a short ``rst_n`` pulse during an access ends it with
       ERROR

3. Findings of verification
===========================

The testbench and the mutant draws left the points below, which no test can
show at the specification's clock ratio and formats. Each was shown by
reasoning and checked by simulating the change by hand on a copy of the RTL
(every run still passes). They are listed so that a later change of the
design or of its clocks reopens them.

.. list-table:: Points that no test can reach
   :header-rows: 1
   :widths: 30 70

   * - Point
     - Reason
   * - bit 18 of a tile's P sum before saturation (mutant 24 of the top's
       draw)
     - a tile's total is at most 3 x 24,573 + 32,768 = 106,487, below 2^17,
       so bits 18 and 17 are always equal. With four taps it is at most
       4 x 24,573 + 32,768 = 131,060, still below 2^17 (mutant 25 of the
       derivative's draw)
   * - the compare of the third tap's power-estimate write select (mutant 29)
     - a stuck address bit only adds tap 3, which the fabric side refuses
       with ERROR before the configuration bus. With four taps tap 3 is
       mapped and its registers are tested (release 1.3)
   * - the fabric's address capture on a ready cycle without a transfer
       (mutant 93)
     - the command registers change only one hclk cycle or more after
       ``req`` falls, when the compute side's synchronizer has already
       dropped the request; this holds while ``clk`` is at least 1.5 times
       as fast as ``hclk``
   * - Q saturation in tile 11
     - its input is zero and its own sum is at most 18,432, so it never
       saturates
   * - an abandoned access to a top register
     - ``req`` stays high for at least 4.25 ``clk`` cycles, longer than the
       access, so the compute side never sees it fall during one
   * - a step size of 0
     - does not stop adaptation: the gradient's right shift rounds down, so
       an idle tile's coefficients settle near the noise that it sees
       (specification, section 1.5)

4. Review of release 1.2
========================

The rounding change of release 1.2 was reviewed by reading only, from the
requirements, the change's plan and the released specification and RTL of
the adaptation unit. The findings are listed below, numbered on from the
first review.

.. list-table:: Review of release 1.2
   :header-rows: 1
   :widths: 4 20 26 8 24 18

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 11
     - The round bit lands on the tile's worst internal path
     - the U stage (``right_shifts`` to the accumulators) was the block's
       worst flat setup path on an earlier outline (run record *Own checks
       2*). Forming the increment there adds the select of bit r-1, the OR
       of the bits below it and the adder's carry-in, and with every other
       cell locked and no register added, the ECO cannot win the time back
     - serious
     - the increment is formed in the G stage from the error's multiples,
       a one-hot leading one of the power estimate moved by the step and
       the next product's sign, and registered in ``increments`` (one scan
       flip-flop per coefficient, stitched into the tile's chains and
       listed under the frozen table's exceptions). A trial of the patched
       cone in the routed tile is timed at SS before the ECO script
       (specification 11.3)
     - trial timing of the cone, with the U stage's slack before and
       after, in run record *ECO 1*
   * - 12
     - The drift test as planned cannot separate the designs
     - at step 15, r = sh (8, 11 or 14), nothing is shifted out and both
       designs give the same update. In the top's testbench the error
       follows the partial sums, so after one update of g = -4 at sh 8 the
       errors are no longer symmetric and the accumulators move in steps
       of 512
     - serious
     - a tile unit test drives e and then -e on one phase, with the
       transmit word held and pw written to its target, and requires an
       exact return. Release 1.1 fails it at steps 0 and 7 (at step 0 and
       sh 8 each pair g = 4, -4 loses 1), and step 15 is kept as the case
       where both agree (specification 11.6)
     - unit test ``ec_tile_rounding``, run on release 1.2 and on release
       1.1, with release 1.1's failure recorded in run record *ECO 1*
   * - 13
     - At the largest shift the round bit does not exist
     - r runs from 0 to 30 (step 0 with pw written to 0x8000 or more gives
       sh 15). The 29 bits of ``{products, 15'b0}`` have no bit 29, so for
       g = -1 the floor gives -1 with no increment, the old drift, and a
       model that rounds the exact value disagrees after a write of 0xFFFF
       until the estimate falls below 0x8000
     - serious
     - the rule is defined on x sign-extended, which gives q = 0 for every
       r of 29 or more, because the product stays within +-4,608
       (specification 11.1, 11.2)
     - testbench test ``rounding``, the directed check of the limits (step
       0 with pw written to 0x8000 and 0xFFFF, r = 0, ties of exactly plus
       and minus one half, and the saturating accumulator at both ends),
       and the rule on x sign-extended (specification 11.1)
   * - 14
     - The router changes clock wires and neighbouring nets
     - an incremental detailed route on a routed block also moves
       neighbouring nets and clock wires, whatever their wire type. A goal
       on nets rerouted that is set from the cone's nets alone then fails,
       and a moved clock wire shifts port-register clocks against the hold
       margins of release 1.1 at FF (+5.0 ps in the tile, +5.1 ps flat)
     - serious
     - the cone's nets are routed with every other net held as special
       wiring, and the result is spliced in. If clock wires still move,
       both levels are timed again, and the clock nets changed and the
       skew before and after are recorded. The goals on the frozen figures
       are set from a trial (specification 11.4, 11.5)
     - the ``[frozen]`` figures of the change's sign-off runs at both
       levels. Hold at FF at both levels and in flat timing (own checks on
       the change's results)
   * - 15
     - The hand-off would ship the old model
     - the hand-off copies ``model/*.sv``, which the change keeps frozen.
       For g = -1 at step 0 and sh 8 that model gives -1 and the change's
       netlist 0
     - minor
     - the release 1.2 hand-off ships the patched model from the change's
       build copy, and the manifest says so (specification 11.7)
     - manifest of release 1.2

The review found sound the tie rule, the absence of rounding at r of 15 or
less, the symmetry of the update, the 30-bit sum with its carry-in,
saturation at both ends, a bus write winning over an update, the reset,
and the frozen table's keep list against a cone swap. In release 1.2 the
point of section 3 on a step size of 0 holds only in part. A step of 0
still does not stop adaptation, but an idle tile's coefficients no longer
drift down (specification, section 11.1).

5. Review of release 1.3
========================

The four-tap derivative of release 1.3 was reviewed by reading only, from
the requirements, the derivative's plan (specification, section 12) and the
released specification, RTL, model and flow. The findings are listed below,
numbered on from the review of release 1.2.

.. list-table:: Review of release 1.3
   :header-rows: 1
   :widths: 4 20 26 8 24 18

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 16
     - The size basis was out of date
     - the plan scaled the tile from the unit counts of specification
       section 3.4 (27,838 and 30,932 cells, 5,107 flip-flops at three
       taps), not from the released netlist (5,464 flip-flops). The flat
       synthesis of both sizes (run record *Tile synthesis 1*, 4,194.7 and
       4,851.2 um2, +15.7%) gives a tile die of about 11,870 um2 and a top
       of about 169,500 um2, which left 1 to 2% of room under the outline
       goals first planned
     - serious
     - sizes derived from the flat synthesis with the rounding added: tile
       about 31,950 cells, 8 chains of about 720, pitch about 93.2 um,
       trunk about 73 um longer; outline goals about 5% above the derived
       dies (12,500 and 178,000 um2) and a cell ceiling of 64,000 a tile
       (specification 12.4)
     - the derivative's first synthesis against the plan, and its outline,
       in run record *Release 1.3*
   * - 17
     - CI cannot stay near its aim
     - CI took 26 minutes before the derivative, and the derivative's
       function checks and tile flow through global placement with its
       checks and equivalence add about 9 minutes when run after the
       release's
     - serious
     - the two products' steps run side by side in CI, and each step's
       time is printed (specification 12.6)
     - CI's time from a clean clone, by step: 24 minutes, 21 passed, with
       the derivative's top function checks the longest step (557 s), on
       an idle machine; 40 minutes beside the release run of release 1.3
       (README, *Test*)
   * - 18
     - The model does not take four taps
     - the model's ``TAPS`` defaults to 3 and its self-test sets 3, and its
       window case expects ERROR at tile 0 offset 0x1C, which at four taps
       is ACC_A[3]. A hand-off model that defaults to three taps
       mismatches an echo at D+3
     - serious
     - the derivative's patch sets the model's default and its self-test
       to four, the refusal of ``k >= TAPS`` follows ``TAPS``, and the
       interface notes list the six registers a tile that become mapped
       (specification 12.3)
     - model self-test and testbench at four taps; the default of the
       hand-off model (``TAPS = 4`` in the model that ``make t4-handoff``
       ships, integration notes section 11.6)
   * - 19
     - The delay windows were said to change
     - the oldest symbol read is x(j-D-3), one older than with three taps.
       The datapath ages, the carry register's source and the adaptation's
       ages do not depend on ``TAPS``, so a bound derived from a shifted
       window would refuse D = 1350 on tile 0, which is valid
     - minor
     - the window is stated as unchanged, with its derivation at four
       taps (specification 12.2)
     - testbench test ``windows`` at four taps: both edges of every tile's
       window, with an echo at D+3 cancelled at the upper edge
   * - 20
     - Renaming the tile module alone does not build
     - the top instantiates ``ec_tile`` twelve times, and the synthesis
       script, the design files and the top's flow settings name it too
     - minor
     - the derivative's patch renames the top's instances as well, and the
       flow takes the tile's name from one variable (specification 12.1)
     - the derivative's top elaborates and synthesizes with ``ec_tile_t4``
   * - 21
     - A tile port path does change
     - the adaptation's older read port keeps three symbols in place of
       two, so its address select from ``err_phase`` loads six select bits
       in place of four, on the north input whose budget is 420 ps
     - minor
     - the path is timed at the derivative's first placement
       (specification 12.5)
     - ``err_phase`` paths at the first placement of the derivative tile,
       against their 420 ps budget, in run record *Release 1.3*

6. Findings after release 1.3
=============================

The documents and the own clock check were read again against the three
releases as they stand. The findings are listed below, numbered on.

.. list-table:: Findings after release 1.3
   :header-rows: 1
   :widths: 4 20 26 8 24 18

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 22
     - The fabric clock had no lower bound on its speed
     - ``clk`` at 941 ps and ``hclk`` at 12 ns: a write to POW_A[0] of
       tile 0 that meets a compute reset of two ``clk`` periods is answered
       ERROR, yet the compute side leaves reset on the stale request and
       performs it
     - serious
     - ``clk`` at most 10 times as fast as ``hclk``, so that the fabric
       side drops the request within the 32 cycles of the stretched reset
       (specification 4.3, integration notes 4.3)
     - none: the testbench runs at the specification's clocks, where the
       bound holds; the case was worked by reasoning on the RTL
   * - 23
     - A write that meets an update was not stated for the coefficient's
       other register
     - a write to an accumulator at the edge of an update: the power
       estimate of the same coefficient still updates
     - minor
     - the outcome is stated as the RTL and the model give it (interface
       specification, section 6)
     - the testbench's collision test compares every read-back with the
       model, which updates the other register; whether a write in that
       test meets an update at the same edge was not checked
   * - 24
     - The neighbours' clock tolerance of 30 ps was not backed by the
       slacks
     - a fabric register clocked 25 ps early that changes ``hwrite`` at its
       edge leaves about -17.7 ps of hold at FF
     - serious
     - the tolerance of each port group, early and late, from its slacks
       (integration notes 3.1)
     - ``make integration-timing`` and its ECO and derivative forms on the
       three releases (run record *Clock OCV 1*)
   * - 25
     - The settling of ``scan_en`` was not given
     - both modes hold ``scan_en`` by case analysis, so its tree is timed
       in neither; it reaches its farthest pin 2.3 to 2.6 ns after the port
       at SS
     - serious
     - the delay and the least stable time before a capture edge are
       stated (integration notes 7)
     - ``make integration-timing`` at func SS with the case analysis
       removed (run record *Clock OCV 1*)
   * - 26
     - Clock insertion and skew were measured without on-chip variation
     - release 1.3's insertion of 575.6 ps is 616.4 ps with the late
       derate; with the derates and the common path's pessimism removed,
       every release's skew exceeds 100 ps
     - serious
     - the own check takes the late derate for insertion and the derates
       with the pessimism removed for skew; the four misses are listed in
       ``signoff/pending``
     - ``make own-checks``, ``eco-own-checks`` and ``t4-own-checks``
       (run record *Clock OCV 1*): open, the misses stand
