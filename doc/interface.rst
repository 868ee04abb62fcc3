=====================================
Arvika-EC Interface Specification
=====================================

This document defines what is seen at the ports and registers of Arvika-EC
(``arvika_ec``) and of its tile (``ec_tile``). The function and the cycle
numbering are those of the *Arvika-EC Echo Canceller Specification*.

1. Top-level ports
==================

The ports of ``arvika_ec`` are listed below. Bit ``p`` of a word is phase ``p``,
and phase 0 is the earliest sample. All AHB-Lite ports, and no others, start
with ``h``. Port budgets count from the mean clock arrival at the block's
registers.

.. list-table:: arvika_ec ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock and budget
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - compute clock, 941 ps
     - east, northeast corner
     - compute clock
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - east
     - compute reset, active low
   * - ``rx_sample``
     - in
     - 200
     - clk, 400 ps input delay
     - east
     - received samples, ``rx_sample[8p+7:8p]``
   * - ``tx_symbol``
     - in
     - 50
     - clk, 470 ps input delay
     - east
     - transmit symbols, Gray, ``tx_symbol[2p+1:2p]``
   * - ``out_sample``
     - out
     - 200
     - clk, 425 ps output delay
     - east
     - cleaned samples
   * - ``out_decision``
     - out
     - 50
     - clk, 425 ps output delay
     - east
     - decisions, Gray
   * - ``out_valid``
     - out
     - 1
     - clk, 425 ps output delay
     - east
     - outputs valid
   * - ``hclk``
     - in
     - 1
     - fabric clock, 4.0 ns
     - north
     - AHB-Lite clock
   * - ``hresetn``
     - in
     - 1
     - hclk, 2.0 ns
     - north
     - AHB-Lite reset, active low
   * - ``hsel``, ``hwrite``, ``hready``
     - in
     - 1 each
     - hclk, 2.0 ns
     - north
     - AHB-Lite select, direction, bus ready
   * - ``haddr``
     - in
     - 16
     - hclk, 2.0 ns
     - north
     - byte address
   * - ``htrans``, ``hsize``, ``hburst``, ``hprot``
     - in
     - 2, 3, 3, 4
     - hclk, 2.0 ns
     - north
     - AHB-Lite transfer attributes; ``hburst`` and ``hprot`` are ignored
   * - ``hwdata``
     - in
     - 32
     - hclk, 2.0 ns
     - north
     - write data
   * - ``hreadyout``, ``hresp``
     - out
     - 1, 1
     - hclk, 2.0 ns
     - north
     - slave ready and response
   * - ``hrdata``
     - out
     - 32
     - hclk, 2.0 ns
     - north
     - read data
   * - ``scan_en``
     - in
     - 1
     - shift mode
     - north
     - scan enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9, 9
     - shift mode
     - north
     - scan chains: 0 to 7 on ``clk``, 8 on ``hclk``

2. Tile ports
=============

The ports of ``ec_tile`` are listed below. Names in the RTL, LEF and SDC are
the same. Every input is driven by a register of the top or of the west
neighbour, and every output comes from a register of the tile.

.. list-table:: ec_tile ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - north, middle
     - compute clock
   * - ``rst_n``
     - in
     - 1
     - north
     - synchronous compute reset, active low, registered in the tile
   * - ``ft_in``, ``ft_out``
     - in, out
     - 50, 50
     - west, east
     - transmit word
   * - ``psl_in``, ``psl_out``
     - in, out
     - 400, 400
     - west, east
     - partial sums P, ``psl[16p+15:16p]``
   * - ``psx_in``, ``psx_out``
     - in, out
     - 400, 400
     - west, east
     - partial sums Q
   * - ``err_valid``, ``err_phase``, ``err_value``, ``err_decision``
     - in
     - 1, 5, 10, 2
     - north
     - error broadcast
   * - ``cfg_valid``, ``cfg_write``
     - in
     - 1, 1
     - north
     - configuration access
   * - ``cfg_addr``
     - in
     - 10
     - north
     - ``{tile, word}``: bits 9:6 select the tile, bits 5:0 the word
   * - ``cfg_wdata``
     - in
     - 24
     - north
     - write data
   * - ``tile_id``
     - in
     - 4
     - north
     - tile number, tied at the top
   * - ``cfg_rvalid``, ``cfg_rdata``
     - out
     - 1, 32
     - north
     - read-back register
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - north
     - scan

3. Register map
===============

The registers are 32 bits wide and take word accesses only. Reserved bits
read 0 and ignore writes. The top registers are listed below.

.. list-table:: Top registers
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Description
   * - 0x0000
     - CTRL
     - 0
     - RW
     - 0
     - adaptation enable
   * - 0x0004
     - LEVEL
     - 6:0
     - RW
     - 32
     - slicer level L
   * - 0x0008
     - STATUS
     - 0
     - RO
     - 0
     - ``out_valid``; writes are ignored

Tile ``t`` (0 to 11) has its registers at ``0x1000 + 0x100 t``, at the offsets
below, with ``k`` from 0 to ``TAPS-1``.

.. list-table:: Tile registers
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Reset
     - Description
   * - 0x00
     - DELAY
     - 5:0 WORDS, 12:8 OFFSET
     - 32, 0
     - delay ``D = 25 WORDS + OFFSET``; checked against the window
   * - 0x04
     - STEP
     - 3:0 A, 11:8 B, 19:16 C
     - 0
     - step sizes, as a left shift
   * - 0x10 + 4k
     - ACC_A[k]
     - 23:0
     - 0
     - accumulator of ``a_k``; reads are sign-extended
   * - 0x20 + 4k
     - ACC_B[k]
     - 23:0
     - 0
     - accumulator of ``b_k``
   * - 0x30 + 4k
     - ACC_C[k]
     - 23:0
     - 0
     - accumulator of ``c_k``
   * - 0x40 + 4k
     - POW_A[k]
     - 15:0
     - 256
     - power estimate of ``a_k``
   * - 0x50 + 4k
     - POW_B[k]
     - 15:0
     - 256
     - power estimate of ``b_k``
   * - 0x60 + 4k
     - POW_C[k]
     - 15:0
     - 256
     - power estimate of ``c_k``

All other addresses are unmapped. A DELAY write is in the window of tile
``t`` when ``OFFSET <= 24``, ``WORDS >= 32`` and ``25 WORDS + OFFSET <=
1350 - 25 t``.

4. AHB-Lite slave
=================

4.1 Transfers
-------------

The slave completes one transfer at a time and holds ``hreadyout`` low while
the transfer crosses into the compute domain. A transfer is taken when
``hsel``, ``hready`` and ``htrans[1]`` are 1 at an ``hclk`` edge. IDLE and BUSY
transfers get the zero-wait OKAY response. ``hrdata`` is the read value in the
cycle that completes a read, and 0 in every other cycle. The state sequence is
given in the specification, section 4.3. An accepted access takes one decode
cycle, three cycles before the request is raised, the crossing, and one cycle
to complete.

4.2 ERROR responses
-------------------

The two-cycle ERROR response (``hresp`` 1 with ``hreadyout`` 0, then ``hresp``
1 with ``hreadyout`` 1) follows one decode cycle in the cases below. A refused
access changes no register.

.. list-table:: ERROR cases
   :header-rows: 1

   * - Case
     - Condition
   * - size
     - ``hsize`` is not 2 (word)
   * - alignment
     - ``haddr[1:0]`` is not 0
   * - unmapped
     - the address is not in the register map
   * - delay window
     - a DELAY write outside the addressed tile's window
   * - compute reset
     - the fabric side sees the compute domain in reset (at decode, or while
       the request is raised)

5. Resets
=========

Each clock domain has its own reset. No port accepts a transfer while the
logic behind it is in reset.

.. list-table:: Effect of each reset alone
   :header-rows: 1

   * - Reset
     - Compute domain
     - Fabric domain
   * - ``rst_n`` low
     - returns to its defaults for at least 32 cycles after release;
       ``out_valid`` and the outputs are 0 from the fifth edge after
       ``rst_n`` is first sampled low until the history has refilled (67
       cycles after edge 0)
     - keeps running; every access gets ERROR until the compute domain is out
       of reset, and an access waiting for the compute side ends with ERROR
   * - ``hresetn`` low (at least 3 hclk cycles)
     - keeps running with its configuration; an access it has started is
       finished, and a write is applied whole, but not acknowledged
     - the slave and its side of the handshake return to idle; a transfer in
       the first cycle after release is served

While ``rst_n`` has been low for 8 ``clk`` cycles or more, every ``out_*`` port
is 0. While ``hresetn`` has been low for 3 ``hclk`` cycles or more, the slave
gives ``hreadyout`` 1, ``hresp`` 0 and ``hrdata`` 0.

6. Requests that meet
=====================

The cases below can meet on one register or resource. The outcome is fixed
in each case.

.. list-table:: Outcomes
   :header-rows: 1

   * - Case
     - Outcome
   * - a write to an accumulator or power estimate at the edge where adaptation
       updates it
     - the write wins and that register's update is lost; the coefficient's
       other register and every other coefficient update
   * - a read of an accumulator that adaptation is changing
     - the value held before the edge at which the tile performs the access,
       never a mixed one
   * - a DELAY write while traffic runs
     - the datapath reads with the new delay from the first read edge after the
       write edge; adaptation in that tile is suspended for the next 20 error
       register loads, which covers every error computed with the old delay
   * - a STEP write while adaptation runs
     - used by the first gradient stage after the write edge
   * - a LEVEL write while traffic runs
     - each decision stage reads the level in the cycle before its own edge, so
       a word in flight may see the old level at stage 1 and the new at stage 3
   * - a CTRL write (adaptation enable)
     - ``err_valid`` follows from the next error register load
   * - a fabric reset during an access
     - the compute side finishes the access and does not acknowledge it; a
       later access waits until it has finished
   * - a compute reset during an access
     - the access ends with ERROR, unless the acknowledge had already been
       seen, in which case it ends with OKAY and the captured data

7. Release 1.2: coefficient update
==================================

In release 1.2 each adaptation update changes an accumulator (ACC_A[k],
ACC_B[k] or ACC_C[k]) by the gradient rounded to nearest, with ties away
from zero, and then saturates it to 24 bits as before. The rule is given in
the *Arvika-EC Echo Canceller Specification*, section 11.1. Ports, the
register map, reset values, the bus responses and the outcomes of section 6
are those of release 1.1. A write to an accumulator still wins over an
update at the same edge, and the lost update includes its rounding. The
power estimates POW_A[k], POW_B[k] and POW_C[k] are updated as in release
1.1.

Release 1.2 gives the value of release 1.1 wherever the coefficient's
normalization shift ``sh`` is at most the step of its family (STEP), because
no set bit is then shifted out. ``sh`` is the leading-one position of the
coefficient's power estimate, timed as in the specification, section 2.5.
Where ``sh`` is larger, an accumulator read back after an update can differ
from release 1.1 by one LSB. The examples below give the change of the
accumulator by one update, with the product ``g`` of the broadcast error and
the regressor, and with the total right shift ``r = 15 - step + sh``.

.. list-table:: Change of an accumulator by one update
   :header-rows: 1

   * - Step
     - ``sh``
     - ``r``
     - ``g``
     - Release 1.1
     - Release 1.2
   * - 0
     - 8
     - 23
     - +4, -4
     - 0, -1
     - 0, 0
   * - 0
     - 8
     - 23
     - +128, -128
     - 0, -1
     - +1, -1
   * - 7
     - 8
     - 16
     - +5, -5
     - +2, -3
     - +3, -3
   * - 7
     - 11
     - 19
     - +4, -4
     - 0, -1
     - 0, 0
   * - 15
     - 8
     - 8
     - +4, -4
     - +512, -512
     - +512, -512
   * - 15
     - 0
     - 0
     - +1, -1
     - +32,768, -32,768
     - +32,768, -32,768
   * - 0
     - 15
     - 30
     - +4,608, -4,608
     - 0, -1
     - 0, 0

Two updates with products ``g`` and ``-g`` at the same step and ``sh``
therefore leave an accumulator exactly as it was, unless one of them
saturates it. In release 1.1 such a pair could lower it by one LSB. At step
0 with ``sh`` of 14 or 15 (a power estimate of 0x4000 or more), every update
is 0.

8. Release 1.3: four taps
=========================

Release 1.3 is the block of release 1.2 with four taps in every tile
(``TAPS = 4``): tile ``t`` with delay ``D`` cancels echoes at ``D`` to ``D +
3``, and the block covers 48 taps. The update, its rounding and the power
estimates are those of release 1.2 (section 7). The ports of both levels,
their timing, the resets, the bus responses and the outcomes of section 6
do not change. The tile's module is named ``ec_tile_t4``.

The delay window of section 3 holds unchanged: a DELAY write is in the
window of tile ``t`` when ``OFFSET <= 24``, ``WORDS >= 32`` and ``25 WORDS +
OFFSET <= 1350 - 25 t``. The oldest symbol that a tile reads is one symbol
older than at three taps, and it is still held at the upper edge of every
window (*Arvika-EC Echo Canceller Specification*, section 12.2).

With ``k`` from 0 to 3, the six registers below of every tile are mapped.
At three taps they are unmapped and answer with an ERROR response (section
4.2). Their bits, reset values and behaviour are those of the other taps'.

.. list-table:: Tile registers that four taps add
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Reset
   * - 0x1C
     - ACC_A[3]
     - 23:0
     - 0
   * - 0x2C
     - ACC_B[3]
     - 23:0
     - 0
   * - 0x3C
     - ACC_C[3]
     - 23:0
     - 0
   * - 0x4C
     - POW_A[3]
     - 15:0
     - 256
   * - 0x5C
     - POW_B[3]
     - 15:0
     - 256
   * - 0x6C
     - POW_C[3]
     - 15:0
     - 256

Software written for three taps that reads the whole tile map must expect
these six addresses to answer OKAY on release 1.3.
