========================================================
Early checks 1: constraints of both levels and crossings
========================================================

The early check judges each level's constraints, exceptions and taps in
every mode and corner on a placed layout, with ideal clocks. It ran on the
tile's detailed placement and on the top's run E (see *Top placement 1*).
The crossing check ran on the same layouts. The design descriptions of both
levels were not in the repository yet, so these runs used stand-in
descriptions with the tops, files, clocks and resets of the specification,
outside the repository. The lock comparison could not run there and is
still open.

1. Failures and fixes
=====================

The tile's first run failed only its constraint check, in shift mode:

.. code-block:: text

   fail input_delay/shift: cfg_addr[0], ... and 56 more: no [[timing.port]]
        gives input_ns (the SDC has [-0.032, 0.45] ns as written at SS)
   fail output_delay/shift: cfg_rdata[0], ... and 880 more: no [[timing.port]]
        gives output_ns

Every port is held to a budget in each mode, and the tile's budgets had been
given for the functional mode only. They now hold in both modes, with the
scan ports budgeted per mode, and the top got shift-mode entries beside its
locked functional ones.

The top's first run failed because the checker's reader does not take a
regular expression in ``get_ports``, which left eight scan inputs without a
delay and the tile chain inputs unconstrained:

.. code-block:: text

   fail read/func: arvika_ec.func.sdc:49: port 'scan_in\[[0-7]\]' not found
   fail endpoints/func: 8 endpoints are unconstrained: u_tile_11/scan_in[0], ...

The ports are now named one by one.

The crossing check failed on two entries of the top. The shift-mode entry
for ``rst_n`` matched nothing, because shift mode only shifts chains and is
not searched. ``hresetn``, once named as a synchronizer's input, counted as
asynchronous on every path, including its direct use in the fabric reset:

.. code-block:: text

   fail synchroniser/hresetn: hresetn to u_ahb_slave.cmd_addr[0]: stage 1 of 2
        (u_ahb_slave.cmd_addr[0]) must feed one flip-flop of its own clock

The fabric reset is the AND of ``hresetn`` with its synchronized copy, so an
assertion acts only once the copy is low, and the release is timed as an
AHB-Lite input. ``hresetn`` is now listed with that reason, and the shift
entry of ``rst_n`` is gone.

2. Result
=========

The verdicts before and after the fixes are given below.

.. list-table:: Early and crossing checks
   :header-rows: 1

   * - Level
     - Check
     - First run
     - Last run
   * - ``ec_tile``
     - early (placement, constrained, exceptions, sdc)
     - FAIL (sdc, 18 of 20)
     - PARTIAL, 4 passed
   * - ``arvika_ec``
     - early (placement, constrained, exceptions, sdc)
     - FAIL (constrained 15 of 19, sdc 19 of 21)
     - PARTIAL, 4 passed
   * - ``ec_tile``
     - crossings
     - PASS, 2 of 2
     - PASS, 2 of 2
   * - ``arvika_ec``
     - crossings
     - FAIL, 8 of 10
     - PASS, 9 of 9

On the top, the early check notes that ``rst_n`` is timed by its bound alone,
with no port budget. The crossing check notes that ``hresetn`` is listed with
a reason and not verified.
