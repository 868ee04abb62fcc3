==================================================================
Liberty check 2: the tile's timing views at three input slews
==================================================================

The tile's Liberty views are raised to the routed tile's checks from port
timing at one input slew (20 ps) and one output load (3 fF). ``make
liberty-check`` compares the released views (*Release 1.1*, the views of
release 1.0, unchanged) with the routed tile in the same way as *Liberty
check 1*, and was run here at two more input slews, on the release clone's
hand-off folder:

.. code-block:: text

   make liberty-check LIBERTY_SLEW=5  LIBERTY_CHECK=build/liberty-check-slew5
   make liberty-check LIBERTY_SLEW=60 LIBERTY_CHECK=build/liberty-check-slew60

Each took about 5 minutes. The margins are the flat timing's of release
1.0 (``LIBERTY_MARGIN_SS`` and ``LIBERTY_MARGIN_FF``: setup +20.8 ps and
hold +20.1 ps at SS, setup +254.6 ps and hold +5.1 ps at FF).

1. Results
==========

.. list-table:: Largest amount by which a view flatters the routed tile (ps)
   :header-rows: 1

   * - Input slew
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
     - Verdict
   * - 5 ps
     - 0.60 (``psl_in[36]``)
     - 0.23 (``ft_in[37]``)
     - 1.31 (``psl_in[34]``)
     - 0.13 (``psx_in[313]``)
     - PASS at SS and FF
   * - 20 ps (release run)
     - 0.36
     - 0.24
     - 0.47
     - 0.13
     - PASS at SS and FF
   * - 60 ps
     - 2.46 (``psl_in[36]``)
     - 0.20 (``psx_in[313]``)
     - 2.95 (``psl_in[85]``)
     - 0.47 (``psx_in[313]``)
     - PASS at SS and FF

The raise, measured at 20 ps, holds within 3 ps of setup and 0.5 ps of hold
at a quarter and at three times that slew, well inside the margins. The
views' clock-to-output figures flatter by at most 0.08 ps at every slew.
Where a difference does not flatter, the view is pessimistic by up to
14.6 ps (hold of ``psx_in[313]`` at SS, at each slew).

2. Not checked
==============

The output load stayed at 3 fF, since the script takes no other, and the
clock's own slew followed the input slew. Other corners than SS and FF
were not compared.
