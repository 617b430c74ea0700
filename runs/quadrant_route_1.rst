..
   ----------------------------------------------------------------------
   quadrant_route_1.rst              First detailed route
   ----------------------------------------------------------------------

=============================================
Run quadrant_route_1: first detailed route
=============================================

1 Set-up
========

Run q7 took the partition at a candidate depth of 4 from synthesis through
detailed routing on 6 cores, with the clock tree of run
``quadrant_cts_2``, the stock global-route adjustment of 0.2 on every
layer, and antenna repair with a ratio margin of 30% after global routing.

2 Result
========

Global routing had no overflow. Hold repair had inserted 363 buffers after
the tree and added 5 at global route, and antenna repair placed 224
diodes:

.. code-block:: text

   met1             88793         40932           46.10%             0 /  0 /  0
   met2            100130         46421           46.36%             0 /  0 /  0
   met3             69980         11557           16.51%             0 /  0 /  0
   met4             45980          6404           13.93%             0 /  0 /  0
   [INFO GRT-0015] Inserted 182 diodes.

Detailed routing took 40 minutes, most of it in the first three passes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 12743.
   [INFO DRT-0199]   Number of violations = 7861.
   [INFO DRT-0199]   Number of violations = 6968.
   [INFO DRT-0199]   Number of violations = 122.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 0.
   Took 2400 seconds: detailed_route ...
   [INFO GRT-0012] Found 17 antenna violations.

The antenna check after routing found 17 nets over the rule, and the
flow's repair after detailed routing added diodes and routed again, in
8 minutes, to no violation. The figures are given in the following table.

=====================================  ====================
Figure                                 Value
=====================================  ====================
Setup WNS, func, global route (ns)     +0.543
Hold WNS, global route (ns)            +0.101
Global route overflow                  0
Router violations after routing        0
Diodes                                 242
Cell area, routed                      215,567 um2 (49.3%)
=====================================  ====================

3 Decision
==========

The candidate depth changed from 4 to 2 while the run was finishing, so
it was not streamed or signed off, and the partition was built again
(run ``quadrant_route_2``). The global router now keeps 60% of met1 and
45% of met2 free (0.15 on met4), so that the detailed router meets less
crowding at the pins of the two lower layers.
