..
   ----------------------------------------------------------------------
   README.rst                        Implementation runs
   ----------------------------------------------------------------------

==================================
Kylite-TRG runs
==================================

1 Partition trg_quadrant
========================

Every run is at full size on 4 cores. Setup slack is the functional mode's
at the slow corner (ss, 1.60 V, 100 C) with 5% derates and 375 ps of setup
uncertainty. Hold is the fast corner's before any hold repair, which the
flow does after the clock tree. Overflow is that of a global route of the
placed database. The runs are given in the following table.

======  ===========  ==========  ==========  ==========  ========  =====  ===============  =====================
Run     Stage        WNS (ns)    TNS (ns)    Hold (ns)   Overflow  DRC    Area (um2)       Record
======  ===========  ==========  ==========  ==========  ========  =====  ===============  =====================
q1      placement    +1.295      0.000       -0.112      0         --     189,509 (44.9%)  ``quadrant_place_1``
q2      placement    -1.128      -12.534     -0.137      --        --     183,460 (43.4%)  ``quadrant_place_2``
q3      placement    +2.384      0.000       -0.092      0         --     192,279 (45.5%)  ``quadrant_place_3``
q4      placement    +2.182      0.000       -0.176      --        --     192,482 (46%)    ``quadrant_place_3``
q5      placement    +2.223      0.000       -0.066      0         --     191,380 (45.3%)  ``quadrant_place_3``
q5      clock tree   +0.487      0.000       +0.100      --        --     216,413 (51.2%)  ``quadrant_cts_1``
q6      placement    +2.272      0.000       -0.282      0         --     191,584 (43.8%)  ``quadrant_cts_1``
q6      clock tree   +0.705      0.000       +0.099      --        --     215,998 (49.4%)  ``quadrant_cts_1``
======  ===========  ==========  ==========  ==========  ========  =====  ===============  =====================

A dash marks a figure that the run did not measure. No run has been
routed, so no DRC count exists yet. The clock tree rows time the tree with
propagated clocks after the flow's repair, and their hold is after hold
repair. Run q2 used the stock synthesis script, and the others the flow's.
Run q6 is the current floorplan (661.02 x 666.40 um).
