====================================================
Hand-off 1: views, parasitics and stand-alone SDC
====================================================

``make handoff HANDOFF_RUN=handoff-1`` at commit 8931511, on the
signed-off layouts of *Tile route 3* (tile) and *Top sign-off 2*, run b
(top), with their sign-off reports, in ``build/handoff``. The layout stages were not run again. The GDS of both
levels was streamed again from the same DEFs, because the stream script is
newer in a fresh checkout than the old GDS. The top's new GDS differs from
the signed-off one only in the date fields of its library and structure
headers (364 of 10,710,655 records). The tile's old GDS was not kept for
the same comparison.

1. Parasitics
=============

The first stand-alone SDC, resolved on the flow's own SPEF of the top, gave
the clock reference register an arrival 16 ps below sign-off's at SS, and a
worst setup slack of +3.2 ps against sign-off's +8.2 ps:

.. code-block:: text

   flow's SPEF:      (clk ^) r 501.60:576.72   worst slack max 3.21
   sign-off's SPEF:  (clk ^) r 517.11:593.87   worst slack max 9.46

The flow extracts with the kit's rules but leaves the cut resistance at 0,
because the technology LEF has none and the router's extractor ignored it
when it was set on the technology. Sign-off sets the kit's via resistance
(17.2 ohm on V1 to V3 down to 6.3 ohm on V8) before it extracts. The
hand-off SPEF is therefore extracted by ``scripts/handoff_spef.tcl`` from
the DEF, with the via resistance of the kit's RC settings, in OpenROAD
(``tools/README.rst``). Apart from its date line, the top's file is equal
to sign-off's ``parasitics/SS.spef``, and both levels' port slacks match
sign-off's (section 2).

The flat timing of *Own checks 2* ran on the flow's SPEF. On the hand-off
SPEF of both levels it gives the figures below (``flat-timing-*`` with
``CHECK_TILE_SPEF`` and ``CHECK_TOP_SPEF`` set to the hand-off files).

.. list-table:: Flat timing, flow's SPEF against hand-off SPEF
   :header-rows: 1

   * - Check
     - Flow's SPEF (*Own checks 2*)
     - Hand-off SPEF
   * - func setup, SS
     - +7.5 ps
     - +14.4 ps
   * - func hold, FF
     - +6.1 ps
     - +4.6 ps
   * - shift setup, SS
     - +213.5 ps
     - +255.5 ps
   * - shift hold, FF
     - +6.1 ps
     - +4.6 ps

All four pass. The hold margin at FF is 1.5 ps smaller on sign-off's
parasitics, inside tile 0's history.

2. Stand-alone constraints
==========================

Each of the 12 SDC files (two levels, two modes, three corners) was read in
a fresh OpenSTA session with the hand-off netlist, the tile's Liberty view
of the corner for the top, and the hand-off SPEF, without the sign-off
procedures. The worst path to every endpoint was listed, and each port's
worst slack was compared with the sign-off table of the same level, mode and
corner:

.. code-block:: text

   PASS handoff_sdc ec_tile func SS: 2710 port slacks within 0.05 ps of sign-off
   PASS handoff_sdc ec_tile shift SS: 2704 port slacks within 0.05 ps of sign-off
   PASS handoff_sdc arvika_ec func SS: 1169 port slacks within 0.05 ps of sign-off
   PASS handoff_sdc arvika_ec shift FF: 1169 port slacks within 0.05 ps of sign-off

The top's func file at SS and FF gives the port slacks below.

.. list-table:: Port slacks of the top, sign-off and stand-alone SDC
   :header-rows: 1

   * - Ports
     - Check
     - Sign-off
     - Stand-alone
   * - ``tx_symbol``
     - setup, SS
     - 8.224 ps
     - 8.224 ps
   * - ``rx_sample``
     - setup, SS
     - 41.479 ps
     - 41.479 ps
   * - ``out_sample``
     - setup, SS
     - 287.490 ps
     - 287.490 ps
   * - ``hwdata``
     - setup, SS
     - 1,384.747 ps
     - 1,384.747 ps
   * - ``haddr``
     - hold, FF
     - 9.453 ps
     - 9.453 ps
   * - ``rx_sample``
     - hold, FF
     - 44.718 ps
     - 44.718 ps

The largest difference over all ports of all 12 files was 0.0022 ps, from
the rounding of the written delays and of sign-off's table to 1 fs. At the
top's func SS, the endpoint lists matched in count (34,065 rows) and in
every worst startpoint.

Three faults were found and mended on the way:

- The timer takes the reference's late arrival for every ``-max`` delay and
  its early arrival for every ``-min`` delay, at outputs too. The first
  version took the other side at outputs, and every output port was off by
  76.66 ps (the reference's late less early arrival at SS).
- In shift, the tile's clock gates have their test enable held at 1, which
  the timer takes as a clock that never rises. The gated history drops out
  of the mean, and another reference register was picked, 2.6 ps
  later. Shift now takes the func references of the same corner, as
  sign-off did (its shift and func references are the same register).
- For the same reason, 6,634 of the tile's 23,640 endpoints are untimed in
  a shift session that reads the SDC. The shift check compares the
  endpoints that the session times and counts the others in its log. Their
  paths are the same in func, where all endpoints are compared.

The check was seen to fail on a copy of the top's func SS file with the
``rx_sample`` ``-max`` delay raised by 1 ps (200 ports 1.0 ps off), and on
the repository's own constraint file, which sources the sign-off procedures:

.. code-block:: text

   setup  rx_sample        200      41.479      40.479     1.0005
   FAIL handoff_sdc arvika_ec func SS: 200 port slacks or endpoints differ by more than 0.05 ps or are missing
   Error: handoff_sdc_check.tcl, 42 handoff_sdc_check: arvika_ec.func.sdc uses 'source'

3. Open
=======

The mean register arrivals of the integration notes were the flow's (539 ps
at SS). They are now sign-off's (555.4 ps), which the hand-off SDC carries.
The TT files were checked like the others, but no limit is judged at TT.
The hand-off was built on the layouts that are being rebuilt, so every
file, the SDC check and the layout tables must be run again on the final
layouts.
