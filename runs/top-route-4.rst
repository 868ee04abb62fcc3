=====================================================================
Top route 4: the error broadcast on planned layers, the reset hop
=====================================================================

The top rebuilt on the release tile (its views unchanged, compared byte for
byte) to give the error broadcast its 94 ps (10% of the period) at SS after
global route, which build E of *Top route 3* missed by 0.9 ps. Builds F to
I were trials on the router's estimates in the working tree; build I2 is
commit 265fd4b, the final layout, and build J is that commit with the
change of commit 63873b8 taken back, so that half of the M9 straps are
drawn in the fill stage as in run c of *Top route 2*. Every figure is
setup slack at SS with the 5% derates, at global route on the router's
estimates and after detailed route on the flow's extraction (without via
resistance), unless a sign-off run is named. Each build took about two
minutes on four cores, from the floorplan to the ECO stage.

1. The advance
==============

The broadcast tap's advance was made of whole delay buffers (BUFx4) of about
25 ps, which could give the broadcast registers an advance of 75 ps (build
E, skew 73.1 ps through both levels) or 100 ps (build C, 105.1 ps, over the
limit of 100 ps) and nothing between. Build F ends the broadcast tap with the
one of five small buffers (``trim_cells``) that brings its registers'
mean arrival nearest the target, at an advance of 90 ps:

.. code-block:: text

   clock: trim of tap broadcast with BUFx2_ASAP7_75t_SL: 517.1 ps
   clock: trim of tap broadcast with BUFx3_ASAP7_75t_SL: 510.3 ps
   clock: trim of tap broadcast with BUFx2_ASAP7_75t_L: 523.4 ps
   clock: trim of tap broadcast with BUFx2_ASAP7_75t_R: 533.7 ps
   clock: trim of tap broadcast with BUFx3_ASAP7_75t_R: 524.2 ps
   clock: registers of tap broadcast at 510.3 ps (target 505.4 ps) behind 8 delay buffers, trim BUFx3_ASAP7_75t_SL

On the placement's estimates that is 10 ps earlier than build E's 520.6 ps.
In the routed layout with via resistance, though, the broadcast registers of
build I2 are clocked at 481.4 to 482.9 ps, against 480.6 ps in build E: the
trim made no measurable advance there, and the skew through both levels
stayed 73.1 ps. The error broadcast's gain below comes from its wires.

2. Cause
========

Build F's error broadcast kept 72.5 ps at global route, 20 ps less than
build E's, although its register was clocked 11.5 ps earlier on the same
estimates. Stage by stage, the path to tile 11 was 25.7 ps slower between
the root and the tile pin, all of it on the wires: the inputs of the
repeaters saw slews of 75 to 92 ps, against 62 to 78 ps. The router's
guides of the chain's segments held long runs of M2 and M4, although the
segments had the router's M6 to M7 range (guide lengths in um,
err_phase[0], segments 8 to 10):

.. code-block:: text

   build F   M2 24.0  18.8  33.6   M4 18.4  48.0  22.8   M6 45.6  21.2  30.8
   build E   M2 12.4   5.2   6.8   M4 28.0  40.4  40.0   M6 47.2  42.0  40.4

At x = 70 um, 10 error segments of build G crossed on M6 and 8 on M2 and
M4, while M6 over the tiles beside the band stayed nearly empty (6.9% of
M6 used over the die).

Two trials did not move them:

- Build G bounded each error segment's length at global route to 1.1 times
  its half-perimeter plus 4 um, with the router's own option
  (``tools/README.rst``), which also routes such nets first. The error
  broadcast kept 78.8 ps; the guides were unchanged. The bound was taken
  out.
- Build H gave the error broadcast and the links' reset M6 and M7 and moved
  the other chains (configuration and the tiles' reset, with over 150 ps of
  margin) to M4 and M5. The error broadcast kept 76.1 ps at global route,
  133.5 ps after detailed route; segments 1, 3 and 8 of err_phase[0] still
  ran 60 to 80 um on M2, one of them for 70 um at y 128.25 um.

The error and link chains carried a rule of double width and spacing on M6
and M7. Its wider tracks do not fit where the band is full, and the router
then left the range for M2, which has no such rule. The detailed router, for
its part, drew those segments at the default width (the routed DEF marks
216 of the 236 wire pieces of one segment ``TAPER``), so the rule bought
nothing in the final layout. A global route of build H without the rule put
every segment of err_phase[0] on M6 and M7 and gave the error broadcast
112.2 ps. In build I2, 4 um of the error segments' 19,000 um of guides lie
on M2.

3. Fix
======

Three changes are in commit 265fd4b:

- The chains take no wider rule (``long_nets.tcl``).
- The error broadcast and the links' reset take M6 and M7; the other chains
  take M4 and M5 (``route_global.tcl``, ``long_net_high``).
- The compute reset's hop from its first stage (``rq1``, at the row's
  middle beside the roots it clocks early) to its second (``rq2``, at the
  east end, where the links' chain starts) had been left to the repairs. In
  build I, the first with the two changes above, the repairs strung 30
  buffers on it, and it kept -104.5 ps at global route and +12.3 ps after
  the ECO stage, where builds E and H had kept 173 ps and 239 ps. The
  floorplan now gives it a chain of six repeaters, one above each tile east
  of the middle, from the net that drives ``rq2``'s D; the last net stays
  free of the repairs' protection, since the scan stage swaps ``rq2``
  for its scan twin.

4. Results
==========

.. list-table:: Long-net setup slack at SS (ps)
   :header-rows: 1

   * - Group
     - E, global route
     - E, detailed route
     - I2, global route
     - I2, detailed route
     - J, global route
     - J, detailed route
   * - error broadcast
     - 93.1
     - 99.1
     - **99.5**
     - **100.9**
     - **99.5**
     - **100.9**
   * - compute reset from ``rq1`` (tiles and ``rq2``)
     - 173.1
     - 163.7
     - 291.9
     - 303.1
     - 291.9
     - 303.3
   * - configuration
     - 298.0
     - 275.5
     - 247.3
     - 228.1
     - 247.3
     - 228.2
   * - compute reset from ``rq2`` to the read-back links
     - 205.7
     - 208.0
     - 145.4
     - 154.6
     - 145.4
     - 155.7
   * - whole top (setup, hold)
     - 27.5, 7.3
     - 32.5, 7.2
     - 46.9, 6.9
     - 48.9, 7.1
     - 46.9, 6.9
     - 48.9, 7.1

Both builds keep the error broadcast above 94 ps after global and after
detailed route. The M9 straps lie above every signal layer, and now that no
long net is left to the repairs, drawing half of them in the fill stage
changes nothing before detailed routing: builds I2 and J have the same
global-route figures to 0.1 ps. The configuration chains lose about 50 ps
on M4 and M5, as the specification's stage delay foretells for M4, and keep
over 200 ps.

On build I2's routed layout, sign-off's slack and electrical checks (run
top-route-4-i2-s, ``--only slack,electrical``) passed with setup +53.2 ps
at SS and hold +7.3 ps at FF. Its timing table gives, on parasitics with via
resistance:

.. code-block:: text

   error broadcast            102.3 ps  u_error_select.err_phase[4] to u_tile_0/err_phase[4]
   compute reset, hop         502.1 ps  u_reset_control.rq1 to u_reset_control.rq2/D
   compute reset, tiles       316.0 ps  u_reset_control.rq1 to u_tile_0/rst_n
   compute reset, links       146.3 ps  u_reset_control.rq2 to u_readback_chain.link_data[269]/D
   configuration              241.9 ps  u_config_bus.cfg_wdata[6] to u_tile_0/cfg_wdata[6]

The own clock check on build I2 read an insertion of 553.3 ps and a skew of
73.1 ps through both levels (limits 595 ps and 100 ps), and the flat timing
passed in both modes at SS and FF.

5. Not checked
==============

Builds F to I and J were not signed off; their figures are the flow's. The
trial builds' guides were read for the error segments named above only.
Build I2 was signed off as a whole by the release run (run record *Release
1.1*).

6. Found on the way
===================

The clock trunk carries the same kind of rule (double width and spacing on
M6 and M7), and the final DEF marks 2,388 um of its 2,391 um of routed
wire ``TAPER``, at the default width: the rule is not realized there either.
The skew and insertion figures are those of the trunk as routed. Taking the
rule off the trunk was not tried.
