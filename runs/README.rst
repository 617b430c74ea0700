..
   ----------------------------------------------------------------------
   README.rst                        Implementation runs
   ----------------------------------------------------------------------

==================================
Kylite-TRG runs
==================================

1 Partition trg_quadrant
========================

Every run is at full size. Setup slack is the functional mode's at the
slow corner (ss, 1.60 V, 100 C) with 5% derates and 375 ps of setup
uncertainty. Hold is the fast corner's, at placement before any hold
repair, which the flow does after the clock tree. Overflow is that of
global routing, on the placed database up to q6. The runs are given in
the following table.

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
q7      clock tree   +0.725      0.000       +0.073      --        --     214,909 (49.2%)  ``quadrant_cts_2``
q7      global rte   +0.543      0.000       +0.101      0         --     214,961 (49.2%)  ``quadrant_route_1``
q7      detail rte   --          --          --          0         0      215,567 (49.3%)  ``quadrant_route_1``
q8      placement    +2.366      0.000       -0.089      --        --     182,910 (41.9%)  ``quadrant_route_2``
q8      clock tree   +0.692      0.000       +0.066      --        --     205,618 (47.1%)  ``quadrant_route_2``
q8      global rte   +0.394      0.000       +0.100      0         --     205,959 (47.1%)  ``quadrant_route_2``
q8      routed       +0.547      0.000       +0.077      0         0      209,545 (48.0%)  ``quadrant_route_2``
q9      placement    +2.348      0.000       -0.087      --        --     182,993 (41.9%)  ``quadrant_route_2``
q9      clock tree   +0.893      0.000       +0.071      --        --     205,140 (47.0%)  ``quadrant_route_2``
q10     clock tree   +0.893      0.000       +0.063      --        --     205,201 (47.0%)  ``quadrant_route_3``
q10     global rte   +0.625      0.000       +0.101      0         --     205,562 (47.0%)  ``quadrant_route_3``
q10     routed       +0.763      0.000       +0.080      0         0      208,625 (47.8%)  ``quadrant_route_3``
q11     placement    +2.293      0.000       -0.055      --        --     182,914 (43.9%)  ``quadrant_route_4``
q11     clock tree   +0.83       0.000       --          --        --     201,483 (48.4%)  ``quadrant_route_4``
q11     global rte   +0.32       0.000       --          0         --     206,563 (49.6%)  ``quadrant_route_4``
q11     routed       +0.65       0.000       --          0         0      208,095 (49.9%)  ``quadrant_route_4``
q11     sign-off     +0.564      0.000       +0.081      --        --     --               ``quadrant_route_4``
q12     global rte   --          --          --          17        --     --               ``quadrant_route_5``
q12a    global rte   --          --          --          15        --     --               ``quadrant_route_5``
q13     placement    +1.054      0.000       -0.225      --        --     182,868 (43.9%)  ``quadrant_route_5``
q13     clock tree   --          --          --          --        --     201,202 (48.3%)  ``quadrant_route_5``
q13     global rte   +0.436      0.000       +0.101      0         --     206,355 (49.5%)  ``quadrant_route_5``
q13     routed       +0.38       0.000       +0.08       0         0      209,333 (50.2%)  ``quadrant_route_5``
q13     sign-off     +0.401      0.000       +0.080      --        --     --               ``quadrant_route_5``
q14     sign-off     +0.401      0.000       +0.080      --        --     --               ``top_route_10``
q15     routed       --          --          --          0         0      --               ``quadrant_route_6``
q16     global rte   +0.32       0.000       +0.10       22        --     --               ``quadrant_route_6``
q16     routed       --          --          --          --        0      --               ``quadrant_route_6``
q16     sign-off     +0.390      0.000       +0.081      --        --     202,724 (50.3%)  ``quadrant_route_6``
q17     sign-off     +0.390      0.000       +0.081      --        --     202,724 (50.3%)  ``top_route_20``
======  ===========  ==========  ==========  ==========  ========  =====  ===============  =====================

A dash marks a figure that the run did not measure. The clock tree rows
time the tree with propagated clocks after the flow's repair, and their
hold is after hold repair. The global route rows are timed with the global
router's parasitics, and the routed rows with the flow's own extraction,
both with the slow and fast corners in one session. The DRC column of the
routed rows counts the detailed router's markers, and the sign-off runs of
q8, q10 and q11 are in their records. Run q2 used the stock synthesis
script, and the others the flow's. Runs q6 to q10 use a floorplan of
661.02 x 666.40 um, and q11 the specification's 649.06 x 647.36 um. Runs
q7 to q10 ran on 5 or 6 cores, and q11 on 8. Run q11's clock tree, global
route and routed rows are the flow's own reports of worst setup slack, and
its routed row is before the repair on its extraction. Runs q1 to q7 are
at a candidate depth of 4 and q8 to q10 at 2. Run q9 was stopped at global
routing, and q10 continued from its placed database.

The candidate depth was set from the first synthesis at three depths, in
run ``quadrant_synth_depth``: 17,559, 18,616 and 22,301 cells at depths 2, 4
and 8.

Runs q12 to q13 carry the port budgets by group of the specification,
section 7.4, and ran on 8 cores. Runs q12 and q12a were stopped at
global routing with the overflow given, and q12a continued from q12's
clock tree with more of met2 for the router. Run q13 also carries the
frame-control budgets and more of met4. Its routed row is the repair's
own report on its extraction, which changed no cell. Run q14 is the
partition rebuilt from a clean clone with a minimum of -0.15 ns on the
state requests and ``scan_out``: its netlist, DEF and views are the same
bytes as q13's, and it gives ``SIGNOFF PASS`` on the new budgets.
Run q15 is the partition on the flow of commit f15b9c4, the inputs of
run c4, rebuilt to its routed ECO, where its port nets were measured.
Run q16 takes q15's stages up to the clock tree, whose inputs are the
same, and places each port cell beside its pin before its own global
route stage, which leaves 22 gcells of overflow that the detailed route
clears; its abstract states antenna figures that hold with its own
metal. It ran on 8 cores, gives ``SIGNOFF PASS`` (run record
quadrant_route_6). Run q17 is the same flow built from RTL on an empty
build folder, on 8 cores, and gives ``SIGNOFF PASS`` with q16's
figures; it is the partition of record (run record top_route_20).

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
t7      placement    -1.646      -22.351     --          --        --     297,123      ``top_place_7``
t7      clock tree   -1.668      -206.3      -0.453      --        --     314,620      ``top_cts_2``
t7      global rte   --          --          --          31,824    --     --           ``top_route_1``
t8      global rte   -3.117      -1,989      -0.266      35,560    --     --           ``top_route_2``
t9      placement    +2.033      0.000       --          --        --     239,576      ``top_place_8``
t10     placement    +1.957      0.000       --          --        --     258,260      ``top_route_3``
t10     clock tree   met         0.000       +0.050      --        --     --           ``top_route_3``
t10     global rte   --          --          --          7,121     --     --           ``top_route_3``
t11     placement    +1.031      0.000       --          --        --     273,774      ``top_route_3``
t11     clock tree   met         0.000       +0.050      --        --     --           ``top_route_3``
t11     global rte   --          --          --          668       --     --           ``top_route_3``
t11     detail rte   --          --          --          --        58     --           ``top_route_4``
t12     placement    +1.048      0.000       --          --        --     260,781      ``top_route_4``
t12     clock tree   met         0.000       +0.050      --        --     --           ``top_route_4``
t12     global rte   --          --          --          299       --     --           ``top_route_4``
t12     detail rte   --          --          --          --        0      --           ``top_route_4``
t12     sign-off     -5.527      -383.2      -0.880      --        --     --           ``top_signoff_1``
t13     ECO, est.    +0.06       0.000       +0.29       --        --     --           ``top_eco_1``
t13     detail rte   --          --          --          --        0      --           ``top_eco_1``
t13     sign-off     -1.659      -23.21      +0.201      --        --     --           ``top_signoff_2``
t14     placement    +1.915      0.000       +0.146      --        --     --           ``top_route_5``
t14     clock tree   met         0.000       -0.016      --        --     --           ``top_route_5``
t14     global rte   +0.41       0.000       -0.19       0         --     --           ``top_route_5``
t14     ECO, est.    +0.66       0.000       +0.13       --        --     --           ``top_route_5``
t14     detail rte   --          --          --          --        85015  --           ``top_route_5``
t14     global rte   --          --          --          1,967     --     --           ``top_route_5``
t15     clock tree   met         0.000       +0.050      --        --     --           ``top_route_5``
t15     global rte   -0.64       --          -0.10       0         --     --           ``top_route_5``
t15     detail rte   --          --          --          --        49910  --           ``top_route_5``
t16     placement    +1.419      0.000       +0.127      --        --     --           ``top_route_6``
t16     ECO, est.    -0.45       --          +0.15       --        --     --           ``top_route_6``
t18     placement    +2.134      0.000       +0.131      --        --     --           ``top_route_6``
t18     clock tree   met         0.000       +0.050      --        --     --           ``top_route_6``
t18     global rte   -0.89       --          -1.97       0         --     --           ``top_route_6``
t18     ECO, est.    +0.10       0.000       +0.14       --        --     --           ``top_route_6``
t18     detail rte   --          --          --          --        0      --           ``top_route_6``
t18     sign-off     -0.295      -2.088      +0.095      --        --     --           ``top_route_6``
t18a    detail rte   --          --          --          --        0      --           ``top_route_6``
t19     ECO, extr.   +0.12       --          +0.06       228       --     --           ``top_route_6``
t19     detail rte   --          --          --          --        9      --           ``top_route_6``
t20     clock tree   met         0.000       +0.050      --        --     --           ``top_route_7``
t20     global rte   -1.77       --          -3.16       300       --     --           ``top_route_7``
t20     ECO, est.    -0.31       --          +0.13       --        --     --           ``top_route_7``
t20     detail rte   --          --          --          --        448    --           ``top_route_7``
t21     clock tree   met         0.000       +0.050      --        --     --           ``top_route_7``
t21     global rte   -2.08       --          -2.51       275       --     --           ``top_route_7``
t22     ECO, est.    +0.22       0.000       +0.14       --        --     --           ``top_route_7``
t22     detail rte   --          --          --          --        0      --           ``top_route_7``
t22     sign-off     -0.784      -6.44       -0.058      --        --     --           ``top_route_7``
t22c    ECO, est.    +0.25       0.000       +0.14       --        --     --           ``top_route_7``
t22c    detail rte   --          --          --          --        0      --           ``top_route_7``
t22c    sign-off     -0.101      -0.101      +0.059      --        --     --           ``top_route_7``
t22d    last ECO     +0.12       0.000       +0.05       --        0      --           ``top_route_8``
t22d    sign-off     -1.380      -4.466      +0.048      --        --     --           ``top_route_8``
t22e    antenna      --          --          --          --        0      --           ``top_route_8``
t22f    last ECO     +0.06       0.000       +0.05       --        0      --           ``top_route_8``
t22f    sign-off     +0.002      0.000       +0.062      --        --     --           ``top_route_8``
t23     clock tree   --          --          --          --        --     --           ``top_route_9``
t24     placement    +0.382      0.000       +0.119      --        --     --           ``top_route_9``
t24     global rte   --          --          --          0         --     --           ``top_route_9``
t24     ECO, est.    +0.04       0.000       -0.05       --        --     --           ``top_route_9``
t24     detail rte   --          --          --          --        0      --           ``top_route_9``
t24     last ECO     +0.17       0.000       +0.05       --        0      --           ``top_route_9``
t24     sign-off     +0.393      0.000       +0.045      --        --     --           ``top_route_9``
t25     placement    +1.872      0.000       +0.116      --        --     --           ``top_route_10``
t25     clock tree   +0.050      0.000       --          --        --     --           ``top_route_10``
t25     ECO, est.    +0.30       0.000       +0.13       --        --     --           ``top_route_10``
t25     detail rte   --          --          --          --        420    --           ``top_route_10``
t26     ECO          --          --          --          --        --     --           ``top_route_10``
t27     placement    +1.786      0.000       +0.120      --        --     --           ``top_route_10``
t27     clock tree   +0.050      0.000       --          --        --     --           ``top_route_10``
t27     global rte   --          --          --          0         --     --           ``top_route_10``
t27     ECO, est.    +0.33       0.000       +0.02       --        --     --           ``top_route_10``
t27     detail rte   --          --          --          --        0      --           ``top_route_10``
t27     sign-off     +0.147      0.000       +0.022      --        --     --           ``top_route_11``
t29     last ECO     +0.15       0.000       +0.02       --        18040  --           ``top_route_11``
t29     sign-off     --          --          --          --        --     --           ``top_route_11``
t30     clock tree   +0.050      0.000       --          --        --     --           ``top_route_11``
t30     detail rte   --          --          --          --        0      --           ``top_route_11``
t30     last ECO     +0.07       0.000       +0.05       --        17075  --           ``top_route_11``
t31     last ECO     --          --          --          --        19167  --           ``top_route_11``
t32     last ECO     +0.15       0.000       +0.06       --        18035  --           ``top_route_12``
t32     sign-off     +0.359      0.000       +0.060      --        0      --           ``top_route_12``
t34     last ECO     +0.07       0.000       +0.05       --        17117  --           ``top_route_12``
t34     sign-off     +0.255      0.000       +0.057      --        0      --           ``top_route_12``
c4      placement    +1.962      0.000       +0.493      --        --     --           ``top_route_15``
c4      ECO, grt     -1.20       --          -0.25       --        --     --           ``top_route_15``
c4      detail rte   --          --          --          --        0      --           ``top_route_15``
c4      first fin.   -1.194      -1.386      -0.243      --        0      --           ``top_route_15``
c4      last ECO     +0.10       0.000       +0.05       --        24627  --           ``top_route_15``
c5      placement    +2.008      0.000       +0.506      --        --     --           ``top_route_16``
c5      ECO, grt     -0.91       --          +0.15       --        --     --           ``top_route_16``
c5      detail rte   --          --          --          --        4      --           ``top_route_16``
c5      last ECO     -1.32       -21.28      +0.05       --        2      --           ``top_route_16``
c5      sign-off     -1.221      -17.17      -0.003      --        0      --           ``top_route_16``
c6      placement    +0.846      0.000       +0.472      --        --     --           ``top_route_17``
c6      ECO, grt     +0.31       --          +0.14       --        --     --           ``top_route_17``
c6      detail rte   --          --          --          --        0      --           ``top_route_17``
c6      last ECO     +0.18       0.000       +0.05       --        0      --           ``top_route_17``
c6      sign-off     -0.041      -0.041      -0.092      --        0      --           ``top_route_17``
======  ===========  ==========  ==========  ==========  ========  =====  ===========  =====================

Run c4's ECO row gives the first ECO's repair on the global route, its
first-finish row sign-off's ``func`` figures of the top as finished after
the first ECO, and its last-ECO row the repair's estimate with the
violations of the detailed route when it was stopped.
Run c5's rows are read the same way. Its detail-route row gives the
first ECO's antenna stage, which ended with 4 violations, its last-ECO
row the repair's figures on sign-off's parasitics with the violations
left by the full route, and its sign-off row the DRC deck's count, with
``routing`` and ``lvs`` failing on that route's two shorts.
Run c6's rows are read as run c5's, and its sign-off hold is the fast
corner's (-0.101 ns at tt).

Runs t1 to t6 were made at a candidate depth of 4, and t7 to t9 at 2,
with the top's own registers scanned. Run t9 has the candidate register
beside each first merge and the read-back selected inside each bank. Run
t10 adds the state read chain, a die of 2820 x 2555 um and the cleared
cluster channels, t11 a die of 2820 x 2615 um and t12 a die of 2870 x
2615 um with a 200 um west strip. Run t11's detailed route was stopped
at iteration 45. Their clock-tree rows
give the repair's figures after the tree, with placement parasitics. Hold of t5 and t6 is read with the
fast corner alone in the session. The global routes of t7 and t8 did not
converge and were stopped, and their overflow is a lower bound from the
router's last congestion report. Run t8 is a die widened by 230 um, made
from the command line and not kept, and its setup slack is after its
clock tree. The stock clock tree of the top was tried once
(``top_cts_1``) and not kept. Run t13 is the ECO on the detailed route of
t12: its first row gives the ECO's own figures with the global route's
parasitics after its incremental global route. A second and a third ECO
round were made on it and not kept (``top_eco_1``). Run t14 is the top
on the partition of run q11 and the per-quadrant frame controls, with the
fitted wire values from its clock tree on. Its ECO row is the repair on
its global route, and its detailed route row the router's count when the
route was stopped after two passes. Its last row is the global route with
part of met1 to met4 reserved, stopped after 15 extra iterations. Run
t15 is t14's netlist placed at a target density of 0.40, and its detailed
route row the count after the router's first pass. Run t16 is the top
with the pin-access halo and antenna jumpers, stopped in its ECO, whose
row is read after the ECO's legalisation and incremental global route.
Run t18 adds the fine clock balance and the channel rule, and its ECO's
detailed route is its only one. Run t18a is t18's routed database with
1,974 antenna diodes and the whole top routed again. Run t19 is the
ECO's second round on t18a, on its extracted parasitics, and was stopped
in its detailed route with 9 violations left. Runs t20 and t21 are t18's
placement with repeaters on long clock nets after the tree; t20's
detailed route was stopped at 448 violations after 9 passes, and t21 was
stopped in its ECO. Runs t22 and t22c start from t18's global route with
the ECO's copies of detoured gates, and t22c also with repeaters along
the global routes of long clock nets. Runs t22d and t22f are the last
ECO on t22c's routed database and sign-off parasitics; their last-ECO
rows are the stage's own figures before its route, and the DRC column
the incremental route's count. t22d gave the nets that its repair made
no wire, and t22f estimates them. Run t22e is t22d's result with one
more antenna round, finished to GDS and not signed off. Run t22f is the
top of record, signed off with ``SIGNOFF PASS``. Runs t23 and t24 carry the
per-copy ``run`` registers and run on 8 threads. Run t23 is built on
the views of q11 and stopped after its clock tree, where both levels
were timed flat on placement parasitics. Run t24 is built on the views
of q13, and its placement row gives hold at the fast corner. Runs t25 to
t27 are built on the views of q13 with the frame-control copies beside
their partitions and the clock-gate tree out of the cluster (run record
top_route_10). Run t25 was stopped in its first ECO's detailed route,
whose row gives the count after 12 passes, and its clock-tree row is
the repair's own final report. Run t26, on t25's placement, stopped in
its first ECO (EST-0104). Run t27 carries the fences, and its clock-tree
row is the repair's own final report. Its first ECO's detailed route
reached no violation after 17 passes, and its antenna round's after
15; flat timing of that route on sign-off's extraction met setup by
0.147 ns and hold by 0.022 ns with 3 ports over in each corner, and the
run was stopped in its last ECO. Its sign-off row is that of its route
ahead of the last ECO, finished to GDS, which failed on antenna,
electrical, clocks and record. Runs t29 to t31 are the last ECO of the
two-way clock balance (run record top_route_11): t29 and t31 on t27's
first-ECO route, t31 with the balances off and stopped after its sixth
pass, and t30 the flow from t27's placement. Their last-ECO rows give
the stage's own figures before its route, and the DRC column the count
where the route stopped converging (t31: where it was stopped, after six
passes). t29's sign-off passed slack and DRC and failed antenna (1 net),
electrical (12 pins) and clocks (port skew 0.724 ns); its LVS error is
the clone's missing partition sign-off.
Runs t32 and t34 are the last ECO with the port balance on sign-off's
measure and the slew round's net splits (run record top_route_12), t32
on t27's first-ECO route and t34 on t30's; their last-ECO rows are as
t29's, and their sign-off rows ``SIGNOFF PASS`` with the DRC deck's
count. t32 is the top of record (runs/signoff.csv holds its figures).

3 Both levels from a clean checkout
===================================

``make signoff`` builds both levels from a clean checkout. Its runs are
given in the following table.

==========  =======  ==============  ==============  =========================  ======================
Run         Commit   Partition       Top             Result                     Record
==========  =======  ==============  ==============  =========================  ======================
--          11fec8a  PASS, as q11    stopped         the top's databases equal  ``top_route_8``
                                                     t22c's up to its first
                                                     detailed route
c1          b5c2a6b  PASS, as q11    PASS, as t22f   both levels' databases     ``clean_checkout_1``
                                                     equal those of q11 and
                                                     t22f
c2          a5c7fdd  PASS, as q14    FAIL:           last ECO of 5904476;       ``top_route_13``
                                     electrical (13  databases equal q14's
                                     pins), record   and t30's up to the first
                                                     finish; flat timing 4
                                                     ports over
c3          547d857  PASS, at        stopped in the  partition from a clean     ``top_route_14``
            and      db660d1         first ECO's     clone of 547d857; top on
            0624d0b                  antenna route   the repaired RTL of
                                     (12             0624d0b; not a clean run
                                     violations)     of one commit
c4          73dc1d2  PASS            stopped in the  repaired RTL; the first    ``top_route_15``
            and                      last ECO's      finish signed off: FAIL
            98849f0                  route (24,627   on antenna, electrical,
                                     violations)     slack, clocks, record
c5          28a315f  PASS, as c4     FAIL: routing,  top only, on c4's          ``top_route_16``
            and      (inputs         lvs; open:      partition; last ECO's
            41f5256  unchanged)      antenna,        antenna rounds and slew
                                     electrical,     round not run
                                     slack, clocks,
                                     record
c6          8099113  PASS, as c4     open: antenna,  top only, on c4's          ``top_route_17``
            to       (inputs         electrical,     partition; last ECO
            4e53c47  unchanged)      slack, clocks,  without antenna rounds
                                     record
c7          f03c951  PASS, as c4     PASS (c7x)      top only, from c6's first  ``top_route_18``
            to       (inputs                         finish, with four
            f15b9c4  unchanged)                      touch-ups and a clock
                                                     edit of its own; not a
                                                     clean run of one commit
c8          b4a0819  PASS (q16)      open: antenna   top from synthesis on      ``top_route_19``
            to                       (254 nets; GDS  q16; stages after three
            9687278                  239),           mended faults went on
                                     electrical (12  from where they stopped;
                                     pins)           touch-up stopped
c9          5c0f788  PASS (q17)      stopped in the  top from synthesis on      ``top_route_20``
            and                      first ECO's     q17; antenna and slew
            47cc5d8                  route           repair in the session of
                                                     the route; not finished
==========  =======  ==============  ==============  =========================  ======================
