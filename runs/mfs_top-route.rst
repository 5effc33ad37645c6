Top routing
===========

The top was routed by ``flow/scripts/top_route.tcl`` on the clock tree of
run top-cts-e (commit ``3ce20c7``, eight threads): pin access, global route
on M2 to M7, repair of slew, load, setup (at most 100 moves) and hold on
global-route parasitics, an incremental global route, then detailed
routing.

Global route
------------

The global route left no congestion marker, and no layer is used above
a third of its tracks.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1192883        255226           21.40%             0 /  0 /  0
   M3             2124464        664595           31.28%             0 /  0 /  0
   M4             1783262        368986           20.69%             0 /  0 /  0
   Total          9307398       1871486           20.11%             0 /  0 /  0

Timing after repair, with the flow's constraints:

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree (top-cts-e)
     - global route (top-route-a)
   * - setup, slow
     - -123.4 ps
     - -141.1 ps
   * - total negative slack
     - -6.15 ns
     - -5.16 ns
   * - hold, slow and fast
     - +12.8 and +2.6 ps
     - +6.5 and +2.9 ps

Detailed route
--------------

The router started from 19,284 markers and came down to 2,883, 2,078 and
277 in its next iterations, then stalled between 115 and 240. The report
of the fifteenth iteration had 120 markers, 113 of them at the west edge.

::

   srcs: net:VDD net:c0_rd_ready
   bbox = (0.2480, 66.4070) - (0.3520, 66.4090) on Layer M4

The ports of cores 0 and 1 have M4 pins on the west edge, from 0 to
0.2 um. The first M5 strap of the standard-cell grid was at 0.3 um, and
its via stacks down to the M2 rails left M3 and M4 pads of VDD and VSS in
every row between 0.255 and 0.537 um, across the way into each pin. The
route stage would have stopped without a database if any marker remained
at its end, so it was stopped at the nineteenth iteration (152 markers).

Fixes, committed for the next pass and not yet run: the M5 straps start
half a pitch in, at 2.7 um (commit ``a883a0d``), and router markers no
longer stop the route stage, so that sign-off measures them
(``7bcc81e``). The floorplan stage alone was run again with the moved
strap (``make top-floorplan`` at ``809ed6b``): between 60 and 90 um up the
west edge it leaves no VDD or VSS shape on M3 to M5 within 2 um of the
edge, where the grid of the first pass had 55 of VDD and 56 of VSS. The
remaining seven markers lie at a sensor pin (``sensor_value[2]``) and at
one pin of ``u_bank1``, and are not explained yet.

Scratch detailed route
----------------------

To give the first pass a routed database, detailed routing was started
again in a scratch folder from the saved global route
(``5_route_grt.odb``), with at most 30 iterations and its database written
whatever the markers. It counted 19,297, 2,936 and 2,146 markers after
its first three iterations, stood between 105 and 185 up to the
twentieth, and then fell to 60, 41, 7 and 5 by the twenty-seventh, when
the router's later iterations took wider windows round the pads. So the
shorts at the west edge were not fixed, and the first run was stopped
too early. The scratch run's fill, GDS and sign-off checks were still to
come when this record was written, so the top has no final database, GDS
or sign-off run from this pass.

Not checked
-----------

Nothing after detailed routing ran on the top: fill, GDS, extraction,
hand-off views, flat timing, the scan shift simulation and sign-off's
layout, timing and deck checks. The moved strap has been checked at the
floorplan only.
