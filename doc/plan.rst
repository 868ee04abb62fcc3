======================================
Arvika-EC Echo Canceller Specification
======================================

Arvika-EC is the decision-directed backreflection echo canceller of one lane
of a 50G single-wavelength bidirectional PAM4 optical DSP. Every cycle of the
1.0625 GHz compute clock it takes 25 received samples and the 25 symbols that
the lane transmits, and returns 25 cleaned samples and 25 decisions
(26.5625 GBd). The block is built on ASAP7 as twelve instances of one
logic-only tile (``ec_tile``) in an east-west row and a control top
(``arvika_ec``) at the east end of the row. There are no memory macros.

Port lists, the register map and the bus responses are given in the
*Arvika-EC Interface Specification*. This document defines the function to
the bit and the cycle, the pipeline, and the physical plan.

1. Function
===========

1.1 Echo model
--------------

Square-law detection turns each backreflection into a linear term, a
square-law term and a signal-beat term. Each tile models one echo cluster
with ``TAPS`` symbol-spaced taps at a programmed delay ``D`` (in symbols):

.. code-block:: text

   P(j) = sum_k [ a_k x(j-D-k) + b_k x(j-D-k)^2 ]      k = 0 .. TAPS-1
   Q(j) = sum_k   c_k x(j-D-k)
   echo(j) = P(j) + d(j) Q(j)

Here ``j`` is the global symbol index (word ``n`` and phase ``p`` give
``j = 25 n + p``), ``x`` is the transmit symbol as a PAM4 level and ``d(j)`` is
the tentative decision on received sample ``j``. The partial sums of all
twelve tiles add up along the row. ``TAPS`` is 3, chosen by the first
synthesis (section 3.4).

1.2 Number formats
------------------

All values are two's complement unless marked unsigned. A sample LSB is the
LSB of a received sample. The formats below are exact; every model and test
uses them.

.. list-table:: Number formats
   :header-rows: 1

   * - Quantity
     - Bits
     - LSB (sample LSB)
     - Notes
   * - received sample ``r``
     - 8
     - 1
     - ``rx_sample[8p+7:8p]``
   * - transmit symbol ``x``
     - 2 (Gray)
     - level
     - 00 = -3, 01 = -1, 11 = +1, 10 = +3
   * - coefficients ``a``, ``b``
     - 12
     - 2^-4
     - top 12 bits of a 24-bit accumulator
   * - coefficient ``c``
     - 12
     - 2^-6
     - top 12 bits of a 24-bit accumulator
   * - linear-plus-square term ``a s + b s^2``
     - 16
     - 2^-4
     - exact, never saturates
   * - cross term ``c s``
     - 14
     - 2^-6
     - exact
   * - partial sum ``P``
     - 16
     - 2^-4
     - saturated at every tile
   * - partial sum ``Q``
     - 16
     - 2^-6
     - saturated at every tile
   * - slicer level ``L``
     - 7 unsigned
     - 1
     - register LEVEL, reset 32
   * - ``y_t``, ``y``
     - 18
     - 2^-4
     - never saturate
   * - error ``e``
     - 10
     - 2^-2
     - ``err_value``, saturated
   * - cleaned sample
     - 8
     - 1
     - ``out_sample``, rounded and saturated
   * - accumulators
     - 24
     - 2^-12 of the coefficient LSB
     - saturated
   * - power estimates ``pw``
     - 16 unsigned
     - 2^-8 of a squared level
     - reset 256 (1.0)
   * - normalization shift ``sh``
     - 4 unsigned
     - 
     - reset 8
   * - step sizes
     - 4 unsigned
     - 
     - one each for a, b and c in every tile, reset 0

The operators used below are defined here. ``sat_N(v)`` limits ``v`` to
``[-2^(N-1), 2^(N-1)-1]``. ``v >>> s`` is an arithmetic right shift, which
rounds toward minus infinity. ``lead(v)`` is the bit index of the most
significant one of an unsigned value, and ``lead(0) = 0``. ``level(g)`` maps a
Gray code to its PAM4 level and ``gray(d)`` is the inverse.

1.3 Tile arithmetic
-------------------

For each tap ``k`` the tile keeps term registers that hold, for each symbol
value ``s`` in {-3, -1, +1, +3}:

.. code-block:: text

   T_k(s) = a_k * s + b_k * s^2        (16 bits, LSB 2^-4)
   X_k(s) = c_k * s                    (14 bits, LSB 2^-6)

For word ``n`` and phase ``p`` the tile sums its taps and adds the incoming
partial sums:

.. code-block:: text

   psl_out[p] = sat_16( psl_in[p] + sum_k T_k( x(25n + p - D - k) ) )
   psx_out[p] = sat_16( psx_in[p] + sum_k X_k( x(25n + p - D - k) ) )

The local sums are exact. Only the sum with the incoming value saturates.
Tile 11, at the west end, has its partial-sum inputs tied to zero.

1.4 Decision and error
----------------------

The top combines the received word with the partial sums ``P`` and ``Q`` that
leave tile 0. For every phase:

.. code-block:: text

   y_t  = 16 r - P                                   (LSB 2^-4)
   d_t  = slice(y_t)
   z    = level(d_t) * Q                             (LSB 2^-6)
   y    = y_t - ((z + 2) >>> 2)                      (product rounded half up)
   d    = slice(y)
   e    = y - 16 * L * level(d)
   out_sample   = sat_8( (y + 8) >>> 4 )              (rounded half up)
   out_decision = gray(d)
   err_value    = sat_10( e >>> 2 )

The slicer compares with the thresholds 0 and +-2L (``32 L`` in units of
2^-4):

.. code-block:: text

   slice(v) = +3 if v >= 32 L;  +1 if 0 <= v < 32 L;
              -1 if -32 L <= v < 0;  -3 if v < -32 L

1.5 Adaptation
--------------

Adaptation is power-normalized LMS in a diagonal RLS form. Each cycle the top
broadcasts the error of one phase (section 2.4). For that phase's word ``n``
and phase ``p``, each tile forms the regressors of its coefficients from the
symbols ``s_k = x(25n + p - D - k)`` and the broadcast tentative decision
``d_t``:

.. list-table:: Regressors
   :header-rows: 1

   * - Coefficient
     - Regressor ``u``
     - Power target ``u^2``
   * - ``a_k``
     - ``s_k``
     - 1 or 9
   * - ``b_k``
     - ``s_k^2``
     - 1 or 81
   * - ``c_k``
     - ``d_t s_k``
     - 1, 9 or 81

For every coefficient ``j`` the tile first forms the gradient, then updates
the accumulator and the power estimate together:

.. code-block:: text

   gs_j  = (e * u_j) << step                      (step of the coefficient's family)
   acc_j = sat_24( acc_j + (gs_j >>> sh_j) )
   pw_j  = pw_j + ((256 u_j^2 - pw_j) >>> 4)
   sh_j  = lead(pw_j)                              (updated every cycle)

The coefficient is ``acc_j[23:12]``. The step size is a power of two, and the
division by the power estimate is a right shift by its leading-one position.
Note that a step size of 0 does not stop a coefficient: the right shift rounds
toward minus infinity, so an accumulator that sees only small errors drifts
down by one LSB per update. A tile without an echo in its window therefore
still adapts while CTRL enables adaptation, and its coefficients settle near
the noise that it sees.
``pw`` stays within the smallest and largest target once it is inside that
range, so it needs no saturation. The exact timing of each of these registers
is given in section 2.5.

2. Pipeline
===========

2.1 Cycle numbering
-------------------

A word is one cycle of 25 phases, and phase 0 is the earliest sample. The
input registers capture port word ``n`` at clock edge ``n``. Edge 0 is the
first edge at which the compute reset of every tile and of the top is
released (section 4.1). A register "loaded at edge e" holds its value during
cycle ``e``, until edge ``e+1``. A register read by logic that is loaded at edge
``e`` is taken with the value it held during cycle ``e-1``.

2.2 Transmit path and history
-----------------------------

The transmit word ``m`` is captured by the top's input register at edge ``m``,
and passes the 16 registers of the westward bus in the north channel (edges
``m+1`` to ``m+16``) to tile 11's ``ft_in``. Every tile writes the word on its
``ft_in`` into its history and loads its feedthrough register ``ft_out`` at the
same edge. Tile ``i`` therefore writes word ``m`` at edge ``m + 28 - i``.

The history has 32 entries. An entry that was written at edge ``w`` has age
``a = e - w`` when it is read into a register at edge ``e``, and ages 1 to 32
can be read. Age 32 returns the entry that is overwritten at that edge, with
its old content. A free-running 5-bit write pointer, reset to 0, selects the
entry. The history itself is not reset.

2.3 Tile datapath
-----------------

The delay register holds ``W`` (words) and ``o`` (offset, 0 to 24), and
``D = 25 W + o``. For word ``n``, tile ``i`` runs four stages, loaded at the
edges ``e_R = n - 3 - i`` and the three after it.

.. list-table:: Tile datapath stages
   :header-rows: 1

   * - Stage
     - Edge
     - Registers
   * - R, read
     - ``e_R``
     - port A: word ``n-W`` (age ``W-31``); port B: word ``n-W-1`` (age ``W-30``)
   * - A, aligned window
     - ``e_R+1``
     - the ``24+TAPS`` symbols ``x(25(n-W) - o - (TAPS-1) + q)``, q = 0 .. 23+TAPS;
       the carry register, loaded at ``e_R`` from the last ``TAPS-1`` symbols of
       the previous port B word, supplies word ``n-W-2``
   * - L, local sums
     - ``e_R+2``
     - ``sum_k T_k`` and ``sum_k X_k`` of every phase, exact (carry-save form is
       allowed)
   * - S, partial sums
     - ``e_R+3``
     - ``psl_out``, ``psx_out``: the saturated sums with ``psl_in``, ``psx_in``

The delay register is read in the cycle before ``e_R``, and the offset travels
with the read to stage A. The carry register holds what port B read at the
previous edge, so the first word after a delay change combines the new read
with the carry of the old delay. Tile ``i+1`` loads its S
stage one edge before tile ``i``, so the partial sums move one tile per cycle,
and tile 0 loads ``P`` and ``Q`` of word ``n`` at edge ``n``.

2.4 Top decision pipeline and error broadcast
---------------------------------------------

The received word ``n`` is captured at edge ``n``, together with ``P`` and ``Q``
from tile 0. The decision pipeline has three stages for all 25 phases.

.. list-table:: Decision pipeline
   :header-rows: 1

   * - Stage
     - Edge
     - Registers
   * - 1
     - ``n+1``
     - ``y_t``, ``d_t`` and ``Q`` of every phase
   * - 2
     - ``n+2``
     - ``y`` and ``d_t`` of every phase
   * - 3
     - ``n+3``
     - ``out_sample``, ``out_decision``, ``out_valid``; the error register

The slicer level ``L`` is read in the cycle before each stage's edge. The
error register loaded at edge ``E`` holds ``err_valid``, ``err_phase = E mod 25``,
``err_value = sat_10(e >>> 2)`` and ``err_decision = gray(d_t)`` of that phase
of word ``E-3``. The phase is selected ahead of the register, so the error
register is the stage 3 register. It is copied into a north channel register at
``E+1``, and every tile loads it into its own error register at ``E+2``.

2.5 Adaptation pipeline
-----------------------

For the broadcast error of word ``n`` and phase ``p`` (error register at edge
``E = n + 3``), tile ``i`` runs the stages below.

.. list-table:: Adaptation stages
   :header-rows: 1

   * - Stage
     - Edge
     - Action
   * - tile error register
     - ``E+2``
     - loads the broadcast error; the two adaptation read ports load words
       ``n-W-δ`` and ``n-W-1-δ``, where ``δ = 1`` if ``p < o`` and else 0
   * - G, gradient
     - ``E+3``
     - ``gs_j`` of every coefficient, with the step registers read in the cycle
       before
   * - U, update
     - ``E+4``
     - ``acc_j`` and ``pw_j`` when the update is valid
   * - term registers
     - ``E+5``
     - ``T_k(s)`` and ``X_k(s)`` from the accumulators held during cycle ``E+4``

The term registers and the shift registers ``sh_j = lead(pw_j)`` are loaded at
every edge. The update at edge ``E+4`` uses ``sh_j`` as held during cycle
``E+3``. The loop from the error register to the updated term in use takes 5
cycles in every tile, against the limit of 8.

An update is valid when the broadcast ``err_valid`` was 1 and the tile's
hold-off counter was 0 in the cycle before ``E+2``. A delay write loads the
hold-off counter with 20, and it counts down to 0 by one every cycle. The
adaptation reads use the delay register of the cycle before ``E+2``, and the
hold-off covers every error whose datapath read used the previous delay (at
most ``8 + i`` cycles).

2.6 Delay windows
-----------------

Tile ``i`` can cancel a delay when its datapath reads have ages of at least 1
and its adaptation reads ages of at most 32. The datapath ages are ``W-31``
and ``W-30``, the adaptation ages ``W+δ-23+i`` and one more. Hence, in words,
``32 <= W <= 54 - i`` with offset 0 and ``32 <= W <= 53 - i`` with an offset, so
every tile's window in symbols is ``800 <= D <= 1350 - 25 i``. The lower bound
is the 32-cycle lead. A delay write outside this window gets the ERROR
response and leaves the delay unchanged.

.. list-table:: Delay window of each tile (symbols)
   :header-rows: 1

   * - Tile
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
   * - Lowest D
     - 800
     - 800
     - 800
     - 800
     - 800
     - 800
     - 800
     - 800
     - 800
     - 800
     - 800
     - 800
   * - Highest D
     - 1350
     - 1325
     - 1300
     - 1275
     - 1250
     - 1225
     - 1200
     - 1175
     - 1150
     - 1125
     - 1100
     - 1075

A tile whose delay is ``D`` cancels echoes at ``D`` to ``D + TAPS - 1`` symbols.

2.7 Fill counter and outputs
----------------------------

The fill counter is 7 bits, cleared by the compute reset, and counts every
cycle up to 67, where it stops. The output registers and the error register
loaded at edge ``e`` take ``out_valid = 1`` (and may take ``err_valid = 1``) only
if the counter held 67 during cycle ``e-1``, that is from edge 67 on. The first
valid output is word 64: every history entry and carry register that any tile
can read for that word was written at edge 0 or later, and so was every
pipeline stage. While ``out_valid`` is 0, ``out_sample`` and ``out_decision``
are 0. The error register loaded at edge ``e`` takes ``err_valid = 1`` if the
counter held 67 and the adaptation enable (register CTRL) was 1 during cycle
``e-1``, so the first valid error is that of word 64, loaded at edge 67.

2.8 Throughput
--------------

The block streams without handshake. From edge 67 on, every cycle returns 25
decisions, so the sustained throughput is 25 symbols per cycle.

3. Units
========

3.1 Tile
--------

The tile holds the history (32 x 50 flip-flops with a clock gate per entry),
two datapath read ports and two adaptation read ports of 50 bits each, the
carry register and the window shifter (``24+TAPS`` symbols from
``49+TAPS``), the tap arithmetic for 25 phases, the term registers, the
adaptation for ``3 x TAPS`` coefficients, the feedthrough register, the
configuration registers and the read-back register.

The tap arithmetic selects the linear-plus-square term by the symbol (four to
one) and the cross term by the symbol's magnitude (``c`` or ``3c``) with a
conditional negate. The local sums are kept in carry-save form and resolved in
the S stage together with the incoming partial sum.

3.2 Top
-------

The top holds the input registers, the westward transmit bus, the decision
pipeline, the error select and broadcast, the fill counter, the compute reset
synchronizer and pipeline, the AHB-Lite slave and the handshake, the
configuration bus and the read-back chain, and the twelve tile instances.

3.3 Configuration bus and read-back chain
-----------------------------------------

The compute side of the handshake drives the configuration bus for one cycle.
A north channel register repeats it to every tile, and each tile loads it into
its own register one edge later. A tile whose ``tile_id`` matches the address
performs the access at the following edge and loads its read-back register
with ``cfg_rvalid = 1`` and the read value (0 for a write). The read-back
chain has one register per tile in the north channel, loaded with the OR of
its tile's read-back register and the chain register west of it. A tile
access issued at edge ``b`` is performed at edge ``b+3`` and reaches the top's
end of the chain at edge ``b+4+i`` for tile ``i``.

3.4 Sizes
---------

``TAPS`` was set by the first synthesis of the tile, which was to come
nearest the estimate of 27,000 cells. Each unit was synthesized alone and the
whole tile once, at 941 ps with the SS LVT and RVT libraries, before scan
insertion. The counts are given below.

.. list-table:: Cells at the first synthesis
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
   * - history with 32 clock gates
     - 3,304
     - 1,605
   * - read ports (4)
     - 4,976
     - 200
   * - window shifter and carry register
     - 495
     - 67
   * - phase sums (25)
     - 18,600
     - 2,475
   * - term registers
     - 1,593
     - 308
   * - adaptation
     - 6,716
     - 711
   * - configuration
     - 652
     - 89
   * - whole tile, TAPS = 4
     - 30,932
     - 5,478
   * - whole tile, TAPS = 3
     - 27,838
     - 5,107

The units were counted at TAPS = 4. Synthesized whole, the tile is smaller
than the sum of its units, because the adaptation's older read port keeps only
the symbols that it uses. TAPS = 3 comes nearest the estimate, so the tile has
three taps and each cluster spans three symbols. The adaptation is far above
the plan's 2,500 cells, because every coefficient has its own
29-bit normalization shifter. The planned tile size is therefore 28,000
cells before scan insertion, and the block about 350,000 with the top.

4. Resets and clock-domain crossings
====================================

4.1 Compute reset
-----------------

``rst_n`` is asynchronous. It passes a two-flop synchronizer on ``clk``, so the
clock must run while it is asserted. The synchronized reset is stretched by a
counter to at least 32 cycles after it is released, and then passes three
registers of equal depth to every compute register of the top and of each
tile, so every tile leaves reset at the same edge. Every flip-flop has a
synchronous reset or none. If ``rst_n`` is sampled high for the first time at
edge ``k`` after being low, edge 0 is edge ``k + 37``.

.. list-table:: Compute reset registers
   :header-rows: 1

   * - Register
     - Next value at every clk edge
   * - ``rs1``, ``rs2``
     - ``rs1 = rst_n``, ``rs2 = rs1``
   * - ``rcount`` (6 bits)
     - 0 if ``rs2`` is 0; else ``rcount + 1`` until it reaches 32
   * - ``rq0``
     - 1 if ``rs2`` is 0 or ``rcount`` is not 32
   * - ``rq1``
     - ``rq0`` (north channel)
   * - ``rq2`` and each tile's reset register
     - ``rq1``; every compute register is reset while this is 1

A compute reset alone returns the compute domain to its defaults: the
configuration registers, the accumulators, the power estimates, the shift
registers, the hold-off counters, the write pointers, the fill counter, the
output registers, the handshake's compute side and the read-back chain. The
history, the input registers, the westward bus and the datapath stages are
not reset. The fabric side answers ERROR to every access until it has seen
the compute domain leave reset (section 4.3).

4.2 Fabric reset
----------------

``hresetn`` is released synchronously to ``hclk`` and may assert at any time.
It passes a two-flop synchronizer (``hs1``, ``hs2``), and the fabric logic is
reset at an edge where both ``hresetn`` and ``hs2`` are 0. The reset therefore
acts from the third edge of a low ``hresetn`` on, and a pulse of fewer than
three cycles is ignored; ``hresetn`` must be held low for at least three
``hclk`` cycles. Release takes effect at the first edge at which ``hresetn`` is
high, so a transfer whose address phase is in the first cycle after release is
served. A fabric reset alone returns the slave and the fabric side of the
handshake to idle. The compute domain keeps running with its configuration, and
an access that it has started is finished and not acknowledged.

4.3 Handshake
-------------

One four-phase request and acknowledge handshake carries each access into the
compute domain. ``req``, ``ack`` and the compute reset flag ``rq2`` are each
synchronized by two flip-flops into the other domain (``req_s``, ``ack_s``,
``crst_s``). The address, write flag and write data are held in fabric
registers while ``req`` is high, and the read data in a compute register while
``ack`` is high, so each crossing of a data bus is qualified by a synchronized
control bit. The read-data register is not reset.

The fabric side has the states below. Its outputs are ``hreadyout`` and
``hresp``; ``hrdata`` is the captured read data in DONE after a read, and 0
otherwise. A transfer is an address phase with ``hsel``, ``hready`` and
``htrans[1]`` all 1.

.. list-table:: Fabric side states
   :header-rows: 1

   * - State
     - hreadyout, hresp
     - Next state at the hclk edge
   * - IDLE
     - 1, 0
     - DECODE on a transfer (address, write flag and size captured), else IDLE
   * - DECODE
     - 0, 0
     - write data captured; ERR1 if the access is refused (below), else WAIT1
   * - WAIT1, WAIT2
     - 0, 0
     - WAIT2, WAIT3
   * - WAIT3
     - 0, 0
     - ERR1 if ``crst_s``; WAIT3 while ``hs2`` is 0 or ``ack_s`` is 1; else REQ
       with ``req`` set
   * - REQ
     - 0, 0
     - DONE with ``req`` cleared and the read data captured if ``ack_s``; else
       ERR1 with ``req`` cleared if ``crst_s``; else REQ
   * - DONE
     - 1, 0
     - as IDLE
   * - ERR1
     - 0, 1
     - ERR2
   * - ERR2
     - 1, 1
     - as IDLE

An access is refused when its size is not a word, its address is not word
aligned or not mapped, it writes a delay outside the tile's window, or
``crst_s`` is 1.

The compute side has the states below. ``req_s`` low at any edge of an access
marks it abandoned, and an abandoned access completes without ``ack``.

.. list-table:: Compute side states
   :header-rows: 1

   * - State
     - Next state at the clk edge
   * - IDLE
     - on ``req_s``: the command is captured, TOP for a top register, else BUS
   * - TOP
     - the access is performed; then ACK with ``ack`` set, or IDLE if abandoned
   * - BUS
     - the configuration bus is driven; WAIT
   * - WAIT
     - on a valid response at the chain's end: the read data is captured, then
       ACK with ``ack`` set, or IDLE if abandoned
   * - ACK
     - IDLE with ``ack`` cleared once ``req_s`` is 0

The fabric's address, write flag and write data registers are not reset. After
``req`` falls they keep their value for at least one ``hclk`` cycle (4.0 ns),
which is longer than the three ``clk`` cycles (2.8 ns) in which the compute
side can still capture them on a stale ``req_s``. The crossing therefore
relies on ``clk`` being at least 1.5 and at most 10 times as fast as ``hclk``
in the functional mode. The upper bound lets the fabric side see a compute
reset through its synchronizer and drop ``req`` within the 32 cycles by which
the reset is stretched (section 4.1), so that the compute side never leaves
reset on a stale request and performs a write that was answered ERROR.

A write is performed whole whether or not its access is abandoned, so a write
that is in flight at either reset is applied whole or not at all. The compute
side always waits for the response of its own access, so no response can be
returned to a later access.

5. Clocks and modes
===================

The compute clock ``clk`` has a 941 ps period and the fabric clock ``hclk``
4.0 ns, and the two are asynchronous. Uncertainty is 28 ps for setup and 8 ps
for hold, with 5% on-chip variation. Sign-off is at SS 0.63 V 100 C, with hold
also at FF.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - clk
     - hclk
     - scan_en
   * - ``func``
     - 941 ps
     - 4.0 ns
     - 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1

6. Floorplan
============

6.1 Tile
--------

The tile is upright with a height of 1.5 times its width. Its core is sized
so that the cells of the finished, routed tile fill 52% of it, within one
point either way. Tap, fill and decap cells are not counted. The flow sizes
the core from the synthesized cells, with every flip-flop counted as its scan
twin, grown by the share that the layout adds: port buffers, hold buffers,
the clock tree and timing repair. On the routed tile of run record *Tile
route 4* these added 11.4% to the synthesized area, and the flow uses a
growth of 1.121. The outline follows from the synthesis that keeps every
register of the RTL as below, on the rows and sites of the kit.

.. list-table:: Tile outline
   :header-rows: 1

   * - Quantity
     - Value
   * - synthesized cell area with scan flip-flops
     - 4,672 um2
   * - expected final cell area (growth 1.121)
     - 5,237 um2
   * - core area at 52% utilization
     - 10,092 um2
   * - core width x height
     - 81.972 um x 123.120 um (456 rows)
   * - die (core with its margins)
     - 83.052 um x 124.200 um (10,315 um2)
   * - final cell area and utilization (*Tile route 4*)
     - 5,206 um2, 51.6%
   * - register file region
     - 30.5 um high (rows 153 to 265), 24.8% of the core
   * - routing layers
     - M1 to M5
   * - power
     - M1 and M2 rails, 15 M5 straps of each net at a pitch of 5.4 um (the
       tile's power pins)

The final cell area of *Tile route 4* is made up as below.

.. list-table:: Final cell area of the tile by origin
   :header-rows: 1

   * - Origin
     - Cells
     - Area (um2)
     - Share of the core
   * - synthesized, scan flip-flops included
     - 27,841
     - 4,665
     - 46.2%
   * - port buffers (one at each port)
     - 1,808
     - 150
     - 1.5%
   * - hold buffers
     - 1,411
     - 88
     - 0.9%
   * - clock tree
     - 273
     - 58
     - 0.6%
   * - timing repair (added buffers and resizing)
     - 1,932
     - 244
     - 2.4%
   * - routed changes and tie cells
     - 35
     - 2
     - 0.0%

From north to south the tile contains the north band (north-edge pins,
configuration, error input, adaptation and term registers), the tap
arithmetic of phases 13 to 24, the history with its read ports and shifter,
and the tap arithmetic of phases 0 to 12. The history, its read ports, the
window shifter and the logic that feeds them lie in one fenced region, so the
read ports feed both arithmetic bands from the middle. The region holds about
1,160 um2 of synthesized cells and is sized to them at the synthesized share
of the core (52% divided by the growth), which gives 24.8% of the tile against
the limit of 50%. A band of 38% was tried first, but
the placer keeps all other cells out of a fence, so it was filled to 25% while
the rest of the core rose to 68%. The feedthrough pins lie at the history's
height. The 850 partial-sum pins of each side are spread over the whole west
and east edges in phase order on M4 and M2, each west pin at the height of
the matching east pin, because one band's height cannot hold its phases'
pins (design review, finding 8). Error, configuration, reset, scan and clock
pins are on the north edge on M3, with ``clk`` in its middle.

6.2 Top
-------

The twelve tiles sit in one east-west row in orientation R0, tile 11 at the
west end and tile 0 next to the east block. The floorplan takes the tile's
size from its abstract (83.052 um x 124.2 um) and derives the rest from it.
The pitch is the tile's width and a 4.05 um channel, rounded up to a whole
step of the tile origin (0.108 um, the least common multiple of the site and
the M3 track pitch), so that every tile's pins lie on the top's tracks. This
gives a pitch of 87.156 um.

.. list-table:: Top floorplan
   :header-rows: 1

   * - Item
     - Size
   * - tile pitch
     - 87.156 um
   * - west margin (tile 11 feedthrough entry, partial-sum ties)
     - 4.10 um
   * - channel between tiles (repeaters and hold buffers)
     - 4.104 um (at most 10 um)
   * - north channel (transmit bus, error broadcast, configuration, read-back,
       reset, clock trunk, long-net repeaters)
     - 10.26 um (38 rows)
   * - east block (decision pipeline, AHB-Lite slave)
     - 40.01 um wide, full height
   * - die
     - 1086.966 um x 137.160 um (149,088 um2)

Received samples, transmit symbols and the outputs use the east edge, with
``clk`` at the northeast corner, and the AHB-Lite and scan ports use the north
edge. The top routes signals on M1 to M7. Its long east-west buses and the
clock trunk run on M6, and M7 carries the drops to the tiles' north edges.

6.3 Long nets
-------------

The error broadcast, the compute reset and the configuration bus leave the
north channel registers at the middle of the row and reach every tile in the
same cycle, up to 480 um away. They are built as repeater chains, not left to
timing repair. The floorplan finds every tile input that all twelve tiles
share and that matches ``err_*``, ``rst_n``, ``cfg_valid``, ``cfg_write``,
``cfg_addr`` or ``cfg_wdata`` (55 inputs), and gives each a root repeater at
the row's middle and a chain west and a chain east with one repeater above
each tile's pin, one tile pitch apart. Each repeater drives its tile's pin
and the next repeater. The two tiles next to the middle take their pin
through an HB2 beside their repeater, because their data arrives one segment
after the early-clocked register and their hold would otherwise be mended on
the shared root. The compute reset of the read-back links (``rq2``) runs in
one chain from the east end, with a tap buffer at each tile that drives the
reset input of that tile's 33 link registers. The compute reset's hop from
its first stage (``rq1``, at the middle beside the roots) to its second
(``rq2``, at the east end, where the links' chain starts) takes a chain of
six repeaters, one above each tile east of the middle.

The repeaters are placed and fixed in the floorplan and kept from the
repairs, and so are the broadcast registers (SDFHx4) and the inverters in
front of the roots (INVx4). The segments of the error broadcast and of the
links' reset, with the least margin, are given the router's M6 to M7 range,
and the others M4 to M5. No chain takes a wider rule: on a rule of double
width and spacing the global router could not fit the error broadcast into
M6 above the north channel and moved parts of its segments to M2, and the
detailed router drew them at the default width all the same (run record
*Top route 4*).

The stage delay follows from the SS Liberty and the kit's M6 values
(11.86 ohm/um, 0.176 fF/um), for one tile pitch of wire.

.. list-table:: Stage delay of a chain at SS
   :header-rows: 1

   * - Quantity
     - Value
   * - repeater
     - BUFx12f, SLVT (input 2.34 fF)
   * - segment
     - 87.156 um on M6: 1.03 kOhm, 15.4 fF
   * - load
     - 20.0 fF (segment, next repeater, tile pin of 2.3 fF)
   * - cell delay
     - 25.8 ps
   * - wire delay (Elmore)
     - 10.4 ps
   * - stage with the 5% late derate
     - 38.0 ps (49.7 ps if the segment falls to M4)

The path from a broadcast register to tile 11 (or tile 0) is the register
and inverter (73 ps), the root (38 ps), five stages (190 ps) and the last
repeater with its short drop (30 ps), 331 ps in all. The far tile's pin must
see the data 941 - 28 - 286 - 125 = 502 ps after the register's clock edge:
the period less the setup uncertainty, the tile's setup time at its error
pins, and the 125 ps by which the broadcast registers are clocked after the
tile pins (section 7). With the required 94 ps (10% of the period) in hand,
the path may take 408 ps, so the design keeps 77 ps beyond that margin on
paper.
Global route and detailed route gave 367 ps and 369 ps on the rule of
double width (run record *Top route 3*), because the routed segments step
between M6 tracks on M7 around the supply mesh's via stacks. On single-width
segments the final layout keeps 99.5 ps at global route, 100.9 ps after
detailed route and 102.3 ps at sign-off, and a rebuild with half of the M9
straps drawn in the fill stage keeps the same (run record *Top route 4*).
The chains on M4 and M5 (configuration, the tiles' reset and the reset hop)
keep over 220 ps at global and detailed route.

7. Clock distribution
=====================

The compute clock enters at the northeast corner, about 1,080 um from the
west end of the row. The top drives a buffered trunk along the north channel on M6
with a double-width, double-spacing rule (which the detailed router does not
realize: it draws 2,388 um of the trunk's 2,391 um of wire at the default
width, run record *Top route 4*), built as a one-axis balanced tree so
that the branch to every tile's ``clk`` pin has the same delay. The registers
of the east block and of the north channel are delayed to the tile registers'
arrival (tile pin arrival plus the tile's own latency from its timing view),
so paths between the levels do not carry the tile's latency as skew (design
review, finding 7). The broadcast registers of the north channel are clocked
earlier by the broadcast advance, 90 ps on the placement's estimates, which
their long outputs need (section 6.3). The tree builder reaches it with whole
delay buffers of about 25 ps and then the one trim cell that brings the
registers nearest it. The advance counts in the skew through both levels:
with the wires' via resistance, an advance of 100 ps in whole buffers gave
105 ps of skew without the derates. In the routed layout the trim moved the
broadcast registers by less than 2 ps (run record *Top route 4*).
The limits of 595 ps and 100 ps hold with on-chip variation: insertion is
taken with the 5% late derate, and skew with the derates on and the common
path's pessimism removed. So measured, the routed layout of release 1.1
has 591.9 ps of insertion and 118.5 ps of skew through both levels, and
the skew misses its limit. The worst pair is a broadcast register,
taken early, against a register of a far tile, taken late; their paths part
at the trunk's middle buffer (run record *Clock OCV 1*).

The larger tile lengthens the row by 54 um. At about 0.3 ps per um of trunk
the tile pins were estimated 16 ps later than on the current tile (330 ps
to 346 ps), while the tile's own latency fell from 227 ps to 205 ps, so
both levels were estimated at 550 ps. The budgets below are at SS.

.. list-table:: Clock budgets
   :header-rows: 1

   * - Segment
     - Insertion
     - Skew
   * - ``clk`` port to every tile pin
     - 350 ps
     - 40 ps
   * - tile pin to tile registers
     - 205 ps
     - 50 ps
   * - ``clk`` port to top registers
     - 555 ps
     - 80 ps (broadcast registers 90 ps early)
   * - both levels
     - 560 ps (limit 595 ps)
     - 100 ps (limit 100 ps)

Port budgets count from the mean clock arrival at the block's registers. The
neighbours' port registers must therefore be clocked at that arrival, which
the integration notes state as a requirement. The fabric clock reaches only
the east block's registers and needs no trunk.

8. Power
========

The static drop limit of 3% of the supply on each rail is shared between the
levels, because their drops add: 1.0% inside the tile, fed at its M5 straps,
and 2.0% at the top, from the feed points to the tile pins. The top's grid is
on M8 and M9 and joins the tiles' M5 straps through stacked vias at every
crossing with an M8 strap of the same rail.

The M8 straps are 1.6 um wide, in pairs every 10.8 um, and one pair is
centred on the tiles' middle height, so that both rails cross a tile's M5
straps 1.6 um from its middle. The M9 straps are 1.8 um wide, one of each rail
every 6.25 um, all drawn by the power-grid stage. The feed points that
integration must provide are bumps of 16 um in three rows across the height
of the die, at a sixth, a half and five sixths of it, with a bump of each rail
every 50 um in each row. Each bump stands centred on an M9 strap of its rail,
with the two neighbouring straps of that rail also under it.

9. Scan
=======

Every flip-flop is a scan flip-flop after the floorplan, and the chains are
stitched by location after global placement, each within the ``clk`` domain
or the ``hclk`` domain, and never ending on a synchronizer's first stage.
Clock gates take ``scan_en`` on their test enable. The tile has eight chains of
683 flip-flops. The top joins the twelve tiles' chain ``j`` in the north
channel, with a share of its own ``clk`` flip-flops, into its own chain ``j``
(0 to 7). Each of these chains then holds about 8,600 flip-flops (12 x 683
and about 400 of the top), and one load takes about 86 us at the 100 MHz
shift clock. The ``hclk`` flip-flops of the
AHB-Lite slave form the top's chain 8 alone.

10. RTL freeze
==============

The RTL is frozen at commit 8654d22. The changes before it came from the
first synthesis (three taps), the first placement (the adaptation read
address formed ahead of the late error phase), the scan plan (a ninth chain
for ``hclk``) and the testbench (the configuration bus loaded at the edge
that leaves BUS). At freeze the testbench covers 98.5% of the lines and 97.3%
of the branches of the top's RTL and every line and branch of the tile's,
and it catches 28 of 30 and 19 of 20 of the top's drawn mutants and all of the
tile's. From freeze on, every RTL change needs a reason from a report, a
review or a failing test, stated in its commit and its run record.

The outlines at freeze follow from the tile's final cell area at 52%
utilization (section 6.1), which gives goals of at most 10,800 um2 for the
tile's die and 156,000 um2 for the top's. The tile's die of *Tile route 4*
is 10,315 um2. The RTL did not change for the larger outline, and neither
did the tile's port list. The north input budget moved 30 ps from the top to
the tile (*Arvika-EC Integration Notes*, section 8.2), because the error
phase path of the larger tile ended within a few picoseconds of zero at the
old split in five builds.

.. list-table:: Outlines at freeze
   :header-rows: 1

   * - Level
     - Die
     - Area
   * - ``ec_tile``
     - 78.57 um x 117.45 um
     - 9,228 um2
   * - ``arvika_ec``
     - 1032.588 um x 130.410 um
     - 134,660 um2

11. Release 1.2: rounding of the coefficient update
===================================================

Release 1.2 changes one function of release 1.1. The right shift of the
coefficient update rounds to nearest instead of toward minus infinity, so
that the update of ``-g`` is the exact negative of the update of ``g``. The
change is made as an ECO on the routed layouts of both levels of release
1.1, without a new synthesis of the block. Sections 1 to 10 describe release
1.1 and hold for release 1.2 wherever this section does not replace them.

11.1 Function
-------------

For every coefficient of every family and tap, the normalized gradient is
rounded to nearest, with ties away from zero, before it is added to the
accumulator. The product ``g_j = e u_j`` of the broadcast error and the
regressor (14 bits) is extended by 15 zero bits to ``x``, which is
sign-extended, so that every bit of ``x`` above bit 28 is a copy of its
sign. With ``r`` the total right shift, the update replaces the accumulator
line of section 1.5:

.. code-block:: text

   x     = g_j * 2^15                             (sign-extended)
   r     = 15 - step + sh_j                       (0 to 30)
   c     = 1 if r > 0, bit r-1 of x is 1, and either x >= 0
             or a bit of x below bit r-1 is 1; else 0
   q     = floor(x / 2^r) + c
   acc_j = sat_24( acc_j + q )

For ``r = 0`` nothing is shifted out and ``q = x``. The update of section
1.5, ``gs_j >>> sh_j`` with ``gs_j = g_j << step``, is the same shift of
``x`` by ``r`` rounded toward minus infinity, that is ``floor(x / 2^r)``,
so release 1.2 only adds ``c``. The power estimate, its shift by 4, the shift
``sh_j``, the saturation of the accumulator, the bus writes (a write still
wins over an update at the same edge) and the reset are those of release
1.1.

Section 1.5 states that a step size of 0 lets an accumulator that sees only
small errors drift down by one LSB per update. This does not hold in release
1.2. An update whose exact value ``x / 2^r`` lies within half an LSB of zero
is 0, and errors ``e`` and ``-e`` at the same step and ``sh`` give updates
that cancel exactly, so a zero-mean error no longer drifts the accumulator.
At step 0 and ``sh = 8`` (``r = 23``), for example, every product of
magnitude below 128 leaves the accumulator unchanged. A step size of 0
still does not stop a coefficient, because a larger error still moves it,
but a tile without an echo in its window no longer settles with a negative
bias.

11.2 Properties
---------------

The rule has the properties below, which the tests of section 11.6 check.

Rounding takes effect only where ``r > 15``. The low 15 bits of ``x`` are 0,
so for ``r <= 15`` no set bit is shifted out, ``c = 0`` and
``q = x / 2^r`` exactly, as in release 1.1. Since ``r > 15`` means
``sh > step``, the two releases differ only for a coefficient whose ``sh``
exceeds the step of its family. At step 15 they agree for every ``sh``.

For ``x >= 0`` the rule gives ``floor(x / 2^r + 1/2)`` and for ``x < 0`` it
gives ``ceil(x / 2^r - 1/2)``. The largest error after rounding is therefore
half an LSB of the accumulator, reached only at a tie, where ``q`` lies away
from zero. Release 1.1's update lay less than one LSB below the exact
value, and never above it.

The rule is odd, ``q(-x) = -q(x)``, wherever ``-x`` is a value that ``x``
can take. The error is at most 512 in magnitude and the regressor at most 9,
so every product lies within +-4,608. The 14-bit product holds -8,192 to
8,191, so the negation of every product fits, and
``update(-g) = -update(g)`` holds for every step and ``sh`` from 0 to 15.
The saturation of the sum (``-2^23`` to ``2^23 - 1``) is not symmetric, so
an accumulator returns exactly to its start after ``g`` and ``-g`` only
while neither update saturates it.

The product of largest magnitude gives ``|x| <= 4,608 * 2^15 < 2^28``. For
every ``r`` of 29 or more, ``|x / 2^r| <= 4,608 / 2^14 < 1/2``, so ``q = 0``.
In the bits of ``x``, a value ``x >= 0`` has bit ``r-1`` clear, and a value
``x < 0`` has bit ``r-1`` set and a lower bit set, so that
``q = -1 + 1 = 0``. Bit ``r-1`` lies above the 29 bits of ``x`` for
``r = 30``, which is why the rule is stated on ``x`` sign-extended (design
review, finding 13). ``r`` reaches 29 at step 0 with ``sh = 14`` (an
estimate near the power target 81) and at step 1 with ``sh = 15``, and 30
only at step 0 after ``pw`` is written to 0x8000 or more (``sh = 15``).

The U stage adds the 24-bit accumulator, the 29-bit shifted product and
``c`` in 30 bits. The accumulator is at most ``2^23`` in magnitude and the
shifted product at most ``4,608 * 2^15 < 2^28``, and ``c`` is 1 only where
``r >= 16``, where the shifted product is at most 2,304. The sum therefore
stays below ``2^29`` in magnitude, the carry-in cannot overflow the 30 bits,
and the saturation to 24 bits sees the exact sum.

11.3 Implementation
-------------------

The increment ``c`` is formed in the G stage and registered beside
``products`` and ``right_shifts``, which load the product and the shift
that it belongs to at the same edge. The U stage adds it as the carry-in of
the accumulator's adder. The increment thus travels with its product, and
the loop from the error register to the updated term in use stays at 5
cycles (section 2.5). A STEP or POW write cannot give an update whose
increment belongs to another shift, because all three are loaded at the
same edge from the same registers.

The increment is formed so that the late signals of the G stage pass few
gates. Only ``r >= 16`` shifts out a bit of the product, and then bit
``r-1`` of ``x`` is bit ``r-16`` of the product. The position
``sh - step - 1`` of the first bit out is formed from the leading one of
the power estimate, which gives ``sh``, and the step alone, and decoded to
a one-hot mark of that bit (none when ``sh <= step``), so the increment
does not wait for the shift register's input, whose adder settles late. Every product is an odd multiple of the error (1, 3 or 9
times ``+-e``), so its bits below the first bit out are clear exactly when
the error's are, and that test is made on the error under the same mark.
The first bit is taken from the three positive multiples ``e``, ``3e`` and
``9e`` ahead of the regressor select. The negated multiple has that bit
inverted exactly when a lower bit is set, and the product's sign bit,
against the error's, tells whether the product was negated. An increment is
used only by a valid update. The register that the change adds is listed
below. An earlier form, which read the shift as its register loads it,
stays as ``eco/trial/g-loaded-shift.patch``. Its increment paths were the
tile's worst at sign-off, with 4.2 ps of setup slack; with the one-hot mark
they are no longer among the tile's five worst (run record *ECO 1*).
A later form, ``eco/trial/c-late-select.patch``, takes the product's sign
from the error's sign and the regressor's sign, and selects the increment
last by the regressor's magnitude and sign. It removes the released
product negation from the increment path, but the change's cone then
copies the regressor's sign select, whose new cells load the released
regressor nets; with the trial scripts of
``eco/trial/flow-focused-repair.diff`` its best flat setup was +14.5 ps,
and no sign-off run was made on it (run record *ECO 1*, section 14). A
further round reached the flat bar with either form, with the registers
that the new cones read taken through buffers and the setup repair aimed
at the cone's paths, but every such
layout left the tile above its utilization bound of 52% within one point
(53.2% to 53.35%). A smaller form, ``eco/trial/e-decoded-index.patch``,
forms the position ``sh - step - 1`` from the leading one and the step and
decodes it to the one-hot mark, in place of moving a one-hot leading one by
the step for each coefficient (31.6 um2 less in synthesis); with those
scripts it met the flat setup bar within the bound, but missed two hold
bars of release 1.1 on released paths, so it was not released then (run
record *ECO 1*, section 15). Release 1.2 is that smaller form: with the
released ends' hold repair of section 11.4 it meets every margin of
release 1.1 (run record *ECO 1*, sections 16 and 17).

.. list-table:: Register added by release 1.2
   :header-rows: 1

   * - Register
     - Bits
     - Loaded
     - Content
   * - ``increments``
     - 9, one per coefficient
     - at every edge, at ``E+3`` (G) for the error of edge ``E``
     - ``c`` of the product and right shift loaded at the same edge

Like ``products``, ``increments`` has no reset, and the accumulator uses it
only when the update is valid. The nine new flip-flops join the tile's
chains.

The path from ``right_shifts`` through the U stage's shifter and adder to
the accumulators was the block's worst flat setup path on an earlier outline
(run record *Own checks 2*). An increment formed in the U stage adds the
select of bit ``r-1``, the OR of the bits below it and the carry-in to that
path (design review, finding 11). A trial with that form, copied into the
routed tile by the ECO stages, left the U stage +12.4 ps at SS against
+20.8 ps in release 1.1, short of the release's flat margin of +20.8 ps, so
the increment is formed in the G stage (run record *ECO 1*).

11.4 ECO rule
-------------

The design of release 1.1 is frozen. Its RTL, model, testbench,
constraints and flow scripts are not edited, so ``make`` still rebuilds
release 1.1 unchanged. Every change of the RTL, the model and the tests is
a patch in ``eco/``, a unified diff for ``patch -p1`` that also adds any new
file. ``make eco-sources`` applies the patches in name order to a copy of
the trees ``rtl``, ``model``, ``tb`` and ``tests`` in ``build/eco/src``. The
tests patch alone is applied to a second copy of release 1.1
(``build/eco/release-src``), so that the change's tests also run on the
released RTL. The patches are listed below.

.. list-table:: Patches of release 1.2
   :header-rows: 1

   * - Patch
     - Contents
   * - ``eco/1-rtl-rounding.patch``
     - the adaptation unit (``rtl/ec_adapt.sv``): the increment and
       ``increments``
   * - ``eco/2-model-rounding.patch``
     - the reference model: the same rounding, bit for bit
   * - ``eco/3-tests-rounding.patch``
     - the change's tests (section 11.6)

The tile's ECO is a scripted stage on the released routed database
(``build/ec_tile/12_fill``). It runs the steps below.

1. The patched RTL is synthesized with the release's synthesis script and
   settings (``build/eco/ec_tile/synth.v``).
2. The fan-in cones of the changed registers (the accumulators and
   ``increments``) are copied from that netlist into the routed database.
   Register names match between the two, and gate and net names do not.
3. The gates that no longer drive anything are removed.
4. The new cells are placed with every unchanged cell locked.
5. The changed nets are routed with every other net, the clock nets
   included, held as special wiring, and their wiring is spliced into the
   database. The router otherwise moves neighbouring nets and clock wires,
   whatever their wire type (design review, finding 14).
6. Timing is repaired on the extracted wires and the changed nets are
   routed again in the same way.
7. Released ends that the change brought below the hold margin get a delay
   cell, and only the nets that these split, and the routed nets over
   their pins, are routed again in the same way.
8. The tile is filled, and the ECO tile's GDS, netlist, LEF, SPEF and
   Liberty views (SS, TT, FF) are written.

A new cone ends at register outputs, at ports behind their buffers and at
the data input of every unchanged register, which carries the same signal
in both netlists. Each new register takes the clock leaf, the scan enable
and the chain place of the nearest routed register of its clock. A routed
net with a wire within 36 nm of a new cell's pin is routed again with the
changed nets, unless it is a clock net or had less than 40 ps of setup or
15 ps of hold slack in release 1.1. The clock tree's branches and the nets
with less than 10 ps of setup slack keep new wires one spacing further away,
and so do the nets of the tile's output ports whose paths at the released
top have less than 70 ps of setup slack (37 ports), ahead of their port
buffers and behind them: coupling beside them slows the top's paths and not
the tile's. A released net that a port's input buffer drives, with less
than 30 ps of setup slack, feeds the new cones through a buffer of its own
at the port buffer (four nets), so that its port path keeps its load. When
repair or legalization moves a new cell, the nets on its pins lose their
wires and are routed again.

The change's setup repair is aimed at the paths into the changed
registers: at placement to a margin of 4 ps and on the routed change to
20 ps, each followed by an area recovery of the new cells that rebuilds no
logic, so that the tile stays within its utilization bound of 52% within
one point. Register outputs that the new cones read, whose released loads
have less than 150 ps of setup slack, feed the new pins through a buffer
at the register, which also takes over the released loads 40 ps or more
above the net's least. The cells that the routed repair adds or sizes keep
one free site beside them.

The change's wires run beside the clock tree's leaf nets and its new
flip-flops load the leaves, which moved a few released hold paths by up to
1 ps (run record *ECO 1*, section 16). After the change's second route, a
stage of its own times the tile at both corners and gives every released
register input with less hold slack than the flow's hold margin (6 ps) a
delay cell in front of it, with every other cell and net held. An end fed
from an input port gets a guard of 3 ps on top, because its budget refers
to the register nearest the mean clock arrival, which that session picks
over both corners and the sign-off timer at the fast corner alone: in the
trial the stage saw the port ends 1.9 to 4.2 ps above the sign-off timer.
The delay cells, the nets that they split and the routed nets over their
pins are then routed with every other wire held.

The ECO tile's final database is ``build/eco/ec_tile/20_eco_fill``, linked
under the released final stage's name (``12_fill``) for the view script. A
sub-make on the change's build folder, without the release's layout stages,
runs the release's rules for the views, the GDS and the checks. The cells
that the ECO removes and adds are listed in
``build/eco/ec_tile/eco_cells.txt``, one per line as ``removed NAME`` or
``added NAME``.

The top is not synthesized again. Its released database
(``build/arvika_ec/11_eco``) is timed again with the ECO tile's views, and
its GDS is merged again with the ECO tile's GDS. With the ECO tile's views
its setup and hold keep positive slack, so its database is taken over
unchanged as ``build/eco/arvika_ec/12_retime``, with its GDS, netlist and
SPEF in ``build/eco/arvika_ec/final``.

11.5 Sign-off of the change
---------------------------

Each level of the change has a sign-off configuration of its own, which
includes the level's locked limits (``signoff/ec_tile.limits.toml`` and
``signoff/arvika_ec.limits.toml``), so every limit of release 1.1 holds
unchanged. The tile's ``[frozen]`` table takes the released routed database
as its start (``build/ec_tile/12_fill.def``) and keeps the items below, each
exception with its reason. The top's routed DEF does not change, and the
sign-off command takes a start equal to the final layout for no comparison,
so the top's table starts from the released netlist
(``build/arvika_ec/11_eco.v``) and keeps its ports, its netlist (every cell
and connection) and its clock tree.

.. list-table:: Items kept by the frozen table
   :header-rows: 1

   * - Item
     - Kept
     - Exception
   * - ``ports``
     - the level's ports
     - none
   * - ``pins``
     - the pin shapes
     - none
   * - ``outline``
     - die and core
     - none
   * - ``clock_tree``
     - its cells, places and sinks
     - the added flip-flops (``increments``), which are new sinks of the
       tile's tree
   * - ``placement``
     - no start cell moved or removed
     - the removed cone cells, which the cone swap deletes

The configurations' own goals bound the figures of the frozen check. They
were derived from the cone's size and from the routed trial of the change's
second layout (run record *ECO 1*), and were set before the final run. The
released layout, the change's third, uses a smaller increment, buffers on
released nets that the new cones read, aimed repairs and hold delay cells
(section 11.4). Its figures, from run ``release-1-2d``, are given against
each goal below. No goal was raised.

.. list-table:: Goals of the frozen figures
   :header-rows: 1

   * - Figure
     - Goal
     - Derivation
     - Released layout
   * - tile, cells removed
     - at most 3,151
     - the old cones' cells; no other cell may go
     - 2,932
   * - tile, cells moved and resized
     - 0
     - every start cell is locked, and repair sizes only new cells
     - 0 and 0
   * - tile, cells added
     - at most 4,600
     - the second layout's new cones (4,161 cells), 9 flops and 4
       port-net buffers, and a tenth more for repair (55 in that trial)
     - 4,277: 3,958 cone cells with the 9 flops, 109 buffers on released
       nets, 198 repair cells and 12 delay cells
   * - tile, nets rerouted
     - at most 9,400
     - the second layout's 8,897: the nets of the added cells, the removed
       cones' 3,084 nets, the 658 leaves of the new cones and the 767 nets
       that the trial's routes took up near new pins, and a twentieth more
     - 9,014
   * - top, cells added, removed and resized
     - 0
     - the top needs no change with the ECO tile's views
     - 0, 0 and 0

No margin of release 1.2 may fall below that of release 1.1. The timing
and clock figures that bound it are listed below, from run record *Release
1.1*.

.. list-table:: Margins of release 1.1
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.1
   * - tile, setup at SS and hold at FF
     - 0 ps
     - +4.8 ps, +5.0 ps
   * - top, setup at SS and hold at FF
     - 0 ps
     - +53.2 ps, +7.3 ps
   * - flat timing, func, setup at SS and hold at FF
     - 0 ps
     - +20.8 ps, +5.1 ps
   * - flat timing, shift, setup at SS and hold at FF
     - 0 ps
     - +348.0 ps, +5.1 ps
   * - clock insertion and skew through both levels
     - 595 ps, 100 ps
     - 553.3 ps, 73.1 ps without the derates, as the bar was measured;
       591.9 ps, 118.5 ps with OCV, the skew over its limit (run record
       *Clock OCV 1*)

``make signoff`` builds release 1.1 and then the change at both levels from
a clean checkout, and runs the sign-off command on all four configurations.
It then runs the own checks of section 10 on the change's results: flat
timing, clock insertion and skew, tile utilization, the register file
region, the channels, the SLVT share, the scan shift through every chain
and the four-state reset test. Release 1.2 is signed off when one such run
gives SIGNOFF PASS on both levels of the change and every own check passes.

11.6 Verification
-----------------

The reference model carries the new rounding bit for bit, and every
testbench run compares the change's RTL and netlists with it. The tests of
the change are listed below.

.. list-table:: Tests of release 1.2
   :header-rows: 1

   * - Test
     - Runs on
     - Requirement
   * - unit test ``ec_tile_rounding``
     - the change and release 1.1
     - on one phase, with the transmit word held and ``pw`` written to
       each target, an error ``e`` and then ``-e`` at steps 0, 7 and 15.
       Every accumulator returns exactly to its start after each pair and
       after 2,000 pairs. Release 1.1 fails at steps 0 and 7 (at step 0
       and ``sh = 8`` each pair ``g = 4, -4`` loses 1) and passes at step
       15, where nothing is shifted out
   * - testbench test ``rounding``
     - the change
     - ``x / 2^r`` exactly plus and minus one half, ``r = 0``, ``r`` of 29
       and 30 (step 0 with ``pw`` written to 0x8000 and to 0xFFFF), the
       saturating accumulator at both ends, and every first bit out (14
       down to 0) in every coefficient of every tile, at steps 0 and 7 with
       ``pw`` written to 0xFFFF, against the model, once with every symbol
       +1 and once with every symbol -1, so that both signs of the error
       meet both signs of a linear regressor at every shift. ``r`` of 29
       and 30 once
       more with a positive error of +508, where an estimate falling from
       0x8000 has bit 13 set under its leading one and every update of b
       and c must add 0
   * - mutants and coverage
     - the change's RTL
     - the bars of release 1.1 (85% and 70% of the drawn mutants caught,
       90% of lines and branches). A surviving mutant gets a better test
   * - equivalence
     - the ECO netlists
     - proved equal to the patched RTL

The unit test's failure on release 1.1 is recorded in run record *ECO 1*.

11.7 Hand-off
-------------

``make handoff`` builds the change's views. The hand-off of release 1.1
copies ``model/*.sv``, which the change keeps frozen. For ``g = -1`` at
step 0 and ``sh = 8`` that model gives -1, where the change's netlist gives
0. The hand-off of release 1.2 therefore ships the patched model from the
change's build copy (``build/eco/src/model``), and its manifest says so
(design review, finding 15).

12. Release 1.3: four-tap derivative
====================================

Release 1.3 is a derivative of release 1.2 with four taps in every tile, so
each of the twelve echo clusters spans four symbols (``D`` to ``D + 3``)
and the block covers 48 taps in place of 36. Its function is that of
release 1.2, the rounding of the coefficient update included, and every
limit of sections 1 to 11 holds for it unchanged: formats, ports, clocks,
modes, port budgets, uncertainty, insertion and skew through both levels,
52% tile utilization, channels, SLVT share, the IR split, the floorplan
rules, scan and throughput. The derivative is built from synthesis beside
the released block, which keeps building unchanged. Sections 1 to 11 hold
for it wherever this section does not replace them.

12.1 Sources and levels
-----------------------

The frozen sources are not edited. The derivative's sources are the frozen
trees with the patches of release 1.2 (``eco/``) and the derivative's own
patches (``t4/``), which make applies in name order to a copy under
``build/t4/src``. The derivative's patches set ``TAPS = 4`` in the RTL
package, in the model's default and in the model's self-test, and rename the
tile module ``ec_tile_t4`` in the tile and in the top's twelve instances, so
that both tiles can stand in one library. The flow takes the tile's name
from one variable, whose default is the released ``ec_tile``. The tile's
ports do not depend on ``TAPS``, and the clocks, modes and port names are
those of the released levels.

.. list-table:: Levels of the derivative
   :header-rows: 1

   * - Level
     - Sign-off configuration
     - Locked limits
     - Instances
   * - four-tap tile
     - ``signoff/ec_tile_t4.toml``
     - ``signoff/ec_tile_t4.limits.toml``
     - 12, as macro ``ec_tile_t4``
   * - four-tap top
     - ``signoff/arvika_ec_t4.toml``
     - ``signoff/arvika_ec_t4.limits.toml``
     - 1

12.2 Delay windows at four taps
-------------------------------

With four taps the aligned window of stage A holds the 28 symbols
``x(25(n-W) - o - 3 + q)``, q = 0 to 27, and the carry register keeps the
last three symbols of the previous port B word. The oldest symbol read is
therefore ``x(j - D - 3)``, one symbol older than with three taps. For
offsets of 23 and 24 it lies in word ``n-W-2``, of which at most the last
two symbols are read, and the carry register holds that word's last three.
The adaptation's older read port keeps
the three symbols of word ``n-W-1-δ`` that the fourth tap reads. The read
ages of section 2.6 (``W-31`` and ``W-30`` in the datapath, ``W+δ-23+i``
and one more in the adaptation) and the carry register's source do not
depend on ``TAPS``, so every tile's window stays ``800 <= D <= 1350 -
25 i``. A tile whose delay is ``D`` cancels echoes at ``D`` to ``D + 3``.
The testbench checks both edges of every tile's window at four taps, with
an echo at ``D + 3`` cancelled at the upper edge.

12.3 Register map at four taps
------------------------------

The register map of the interface specification holds with ``k`` from 0
to 3. The six registers below of every tile become mapped, where the
three-tap block answers with an ERROR response. The model, its self-test
and the testbench follow ``TAPS``.

.. list-table:: Tile registers mapped at four taps
   :header-rows: 1

   * - Offset
     - Name
   * - 0x1C
     - ACC_A[3]
   * - 0x2C
     - ACC_B[3]
   * - 0x3C
     - ACC_C[3]
   * - 0x4C
     - POW_A[3]
   * - 0x5C
     - POW_B[3]
   * - 0x6C
     - POW_C[3]

12.4 Size
---------

The derivative's size was planned by scaling the released tile with the
flat synthesis of both sizes in run record *Tile synthesis 1* (26,990 and
31,750 cells, 4,194.7 and 4,851.2 um2 before scan), with the rounding's
cells added. The derivative's own first synthesis, with the release's
script and settings, is given against that plan below (run record *Release
1.3*).

.. list-table:: First synthesis of the four-tap tile
   :header-rows: 1

   * - Figure
     - Released tile (frozen RTL)
     - Plan
     - Four-tap tile
   * - cells after synthesis
     - 27,935
     - about 31,950
     - 32,577
   * - flip-flops
     - 5,464
     - 5,757
     - 5,757
   * - cell area after synthesis
     - 4,273.6 um2
     - 15.7% more
     - 4,949.5 um2 (15.8% more)
   * - coefficients (accumulator, power estimate, increment each)
     - 9
     - 12
     - 12
   * - window shifter and carry register
     - 27 and 2 symbols
     - 28 and 3 symbols
     - 28 and 3 symbols

The cell count is 2% above the plan, within the cell ceiling of 64,000, and
the area and flip-flops are as planned, so the planned size stands. The
history register file and its clock gates do not change.

12.5 Floorplan and timing
-------------------------

The rules of section 6 hold. The tile's outline is derived by the released
floorplan from the derivative's own synthesis with scan flip-flops and the
release's growth of 1.121, at 52% utilization and 3:2 upright. This gives
a die of 88.938 um x 133.110 um (11,838 um2), against the plan's 11,870
um2 and the outline goal of 12,500 um2. The register file keeps its fenced
band across the core (103 rows, 21.1% of the core). The tile has eight
chains of 719 or 720 flip-flops.

The fourth tap adds one operand to each phase's exact local sums in the L
stage, which is register to register, and the S stage keeps its logic. The
adaptation's older read port keeps three symbols in place of two, so its
address select from ``err_phase`` grows, on the north input whose budget
is 420 ps (integration notes, section 8.2). At the first placement, at SS
with scan flip-flops, clock gates, OCV and uncertainty, the tile's worst
setup slack was +15.4 ps (release: +9.4 ps at the same stage), the worst
``err_phase`` path +27.7 ps (``err_phase[1]`` to the newer read port; the
older port's worst +28.2 ps) and the worst L stage path +110.4 ps.

The top follows the rules of sections 6.2 to 9 over the longer row: the
tile pitch is the tile's width and the channel rounded up to a step of the
tile origin, and the north channel, east block, M8 pairs centred on the
tile's middle height, M9 straps and bump rows follow the same rules. The
plan gives a pitch of about 93.2 um and a die of about 1,159.5 um x 146.2
um (169,500 um2, goal 178,000 um2). The longer row adds about 73 um of
trunk, about 22 ps of insertion against the 42 ps left under 595 ps, and
the error broadcast and configuration nets grow by the same length. Each
top chain 0 to 7 holds about 9,040 flip-flops, which load in about 90 us at
100 MHz. Power and area both grow by about 16%, so the power density and
the IR split of 1.0% in the tile and 2.0% at the top stand.

The routed top (run record *Release 1.3*, section 4) has a pitch of
92.988 um, channels of 4.050 um and a die of 1,157.004 um x 146.070 um
(169,004 um2). Clock insertion through both levels is 616.4 ps with the 5%
late derate and skew 139.5 ps with OCV, both over their limits of 595 ps
and 100 ps (run record *Clock OCV 1*). The chains 0 to 7 hold 9,027 to 9,040 flip-flops. The static
drop is 0.59% in the tile and 1.97% at the top on ``VDD``: over the taller
tile the top's M8 pair leaves no ``VDD`` strap above the rows south of the
tiles, so those rows are kept only between the tiles, where the channels'
straps feed them. Power at TT in the workload is 25.37 mW a tile and
323.5 mW for the block, 12.9% and 12.2% above release 1.2.

12.6 Sign-off, CI and hand-off
------------------------------

Both levels of the derivative are signed off like the released ones, with
the project's own checks at the same targets. ``make signoff`` builds and
signs off releases 1.1 and 1.2 and the derivative from a clean checkout.
CI runs the two products' steps side by side and prints each step's time:
for the derivative its lock, design, bench, mutant and coverage checks at
both levels, its unit tests and model self-test, and its tile's flow
through global placement with the constraint, supply and floorplan checks
and the equivalence of the placed netlist, and its early check. The
derivative has its own hand-off views and manifest, and its hand-off ships
the patched model, whose default is four taps.
