..
   ----------------------------------------------------------------------
   top_route_4.rst                   Detailed routes of the taller dies
   ----------------------------------------------------------------------

=============================================
Runs t11 and t12: detailed routes of the top
=============================================

1 Run t11
=========

Run t11 (2820 x 2615 um, 150 um west strip) was routed by the top's own
global route stage, which keeps the 668 overflowing edges in the guides,
and by the flow's detailed router on 8 threads. The detailed route
converged slowly and was stopped at iteration 45 with 58 violations left.
At iteration 15 all 186 violations were shorts, every one over the NW
partition's north-west corner:

.. code-block:: text

    (('Short', 'met4'), 81), (('Short', 'met3'), 45), (('Short', 'met2'), 39), (('Short', 'met1'), 21)
    by 100 um cell: (200, 1400) 63, (300, 1400) 42, (200, 1300) 38, (100, 1500) 24, (100, 1400) 16

The global route had sent nets through that corner of the partition,
whose abstract blocks met1 to met4, so the detailed router had no legal
track for them. Timing at global route showed why: the SW state bus nets
that find no track in the west strip detour across the die (one buffer
drives 1.5 pF, 8.4 ns of wire delay, -4.43 ns on ``st_rd_data[50]`` of
``u_quad_sw``).

2 Run t12
=========

Run t12 widens the west strip to 200 um (die 2870 x 2615 um), with the
same netlist, flow and settings. The figures are given in the following
table.

=========================================  ==============  ==============
Figure                                     t11             t12
=========================================  ==============  ==============
Setup WNS placed, func, slow (ns)          +1.031          +1.048
Hold buffers after the tree                453             462
Global-route overflow, final               668             299
Detailed-route violations, iteration 5     --              70
Detailed-route violations, final           58 (stopped)    0
=========================================  ==============  ==============

The north-west corner is clear. The last global-route overflow lies at
the cluster centre, where the diagonal exchange nets cross, and in the
vertical channel beside the SE pair's lower band. The detailed router
cleared both.

The first detailed route of t12 reached 0 violations, but the antenna
repair after it stopped on ``ODB-0373``: it tried to put a diode on an
SRAM address net, which the floorplan marks dont-touch so that repair
never buffers the driver chain. The marks now come off before detailed
routing, and the route was run again in two ways from the same global
route: with the antenna repair, and without it.

The repaired route put 3,585 diodes on the 1,365 nets that broke the
antenna rule, routed them clean, found 199 nets still over the ratio and
put 765 more diodes on them. Its third detailed route was stopped at 234
violations for lack of time, so it left no database. The route without
repair reached 0 violations at iteration 7 and kept its 1,365 antenna
violations (``ANT-0002``). Its fill, final report and GDS, merged with
the partition's GDS in all four placements and the SRAM's, are the first
complete layout of the top, and the top's first full sign-off run was
made on it (run record top_signoff_1).

