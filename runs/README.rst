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

The candidate depth was set from the first synthesis at three depths, in
run ``quadrant_synth_depth``: 17,559, 18,616 and 22,301 cells at depths 2, 4
and 8.

2 Top kylite_trg
================

Every run is at full size on 4 cores, timed as for the partition. The area
is that of the standard cells with taps, without macros. Runs t1 to t3 used
a stand-in abstract of the partition, t4 its view from before its clock
tree, and t5 and t6 views written from its clock-tree database, one corner
per session. The runs are given in the following table.

======  ===========  ==========  ==========  ==========  ========  =====  ===========  =====================
Run     Stage        WNS (ns)    TNS (ns)    Hold (ns)   Overflow  DRC    Area (um2)   Record
======  ===========  ==========  ==========  ==========  ========  =====  ===========  =====================
t1      placement    -0.277      -0.277      +0.069      --        --     218,153      ``top_place_1``
t2      placement    +1.536      0.000       +0.077      --        --     212,027      ``top_place_2``
t3      placement    +1.111      0.000       +0.085      --        --     222,098      ``top_place_3``
t4      placement    -3.977      -52.472     -7.265      --        --     241,179      ``top_place_4``
t5      placement    -0.569      -9.367      +0.091      --        --     265,888      ``top_place_5``
t6      placement    +0.241      0.000       +0.081      --        --     262,016      ``top_place_6``
======  ===========  ==========  ==========  ==========  ========  =====  ===========  =====================

Runs t1 to t6 were made at a candidate depth of 4. Hold of t5 and t6 is
read with the fast corner alone in the session. The stock clock tree of
the top was tried once (``top_cts_1``) and not kept.
