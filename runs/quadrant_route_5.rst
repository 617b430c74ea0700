..
   ----------------------------------------------------------------------
   quadrant_route_5.rst              Partition on the budgets by group
   ----------------------------------------------------------------------

=================================================
Run quadrant_route_5: port budgets by group
=================================================

1 Set-up
========

Flat timing of the top of run t22f found 11 partition ports over a single
budget of 6.25 ns (run record clean_checkout_1, section 4). The budgets
are now set by group from the outside paths of t22f and the inside paths
of q11 (specification, section 7.4, design review L16). The state bus,
the candidates and ``scan_in`` get more than half the period, the frame
controls 6.50 and 7.00 ns, and the candidates a minimum of -0.25 ns. The
RTL of the partition is that of q11, and the flow ran on 8 cores. The
budgets are hashed into the synthesis stage, so each run below starts
from synthesis, but for q12a, which starts from q12's clock tree.

2 Global route
==============

The first run, q12, had the new budgets but for the frame controls,
which were still 6.25 ns. Its global route ended with 17 overflows after
30 extra iterations, which rose and fell between 6 and 16 violations, and
the run was stopped. Every overflowed gcell lay in the row at y = 628 to
635 um, beneath the north pin rows of the configuration (x = 255 to
393 um) and the candidates (x = 565 to 614 um):

.. code-block:: text

   violation type: Vertical congestion
           comment: capacity:14 usage:15 overflow:1
           bbox = (255.3000, 627.9000) - (262.2000, 634.8000) on Layer -

Run q11 had the same gcells as its last to clear, in its 21st extra
iteration. Those pins stand on every other met2 track, so their straight
wires take half of met2 there, and the router had 55% of met2 and 85% of
met4. The rows beneath hold the port buffers and the hold delay cells of
the configuration inputs (``dlygate4sd3_1``, up to 11 in 40 um of one
row). A region adjustment cannot give that band more room, since
``set_global_routing_region_adjustment`` lowers the layer's adjusted
capacity further. In two trial sessions with a region reduction of 0.214
on the rest of the die, met2 fell from 64,676 tracks to 46,034 with the
layer at 0.45 and to 55,174 with it at 0.30, and the overflow rose to 205
and 238. Run q12a gave the router 60% of
met2 everywhere and was left with 15 overflows in three of the same
gcells. Run q13 also gives it 95% of met4, whose usage was 27%, and
carries the frame-control budgets of section 7.4. Its global route ended
without overflow.

3 Result
========

The stages of q13 are given in the following table, at the slow corner in
``func``, beside q11.

==================  ==============  ==============
Stage               q11             q13
==================  ==============  ==============
Placement setup     +2.293 ns       +1.054 ns
Placement hold      -0.055 ns       -0.225 ns
Clock tree area     201,483 um2     201,202 um2
Global route setup  +0.32 ns        +0.436 ns
Global route area   206,563 um2     206,355 um2
Detailed route      26 min, 0       29 min, 0
Sign-off setup      +0.564 ns       +0.401 ns
Sign-off hold       +0.081 ns       +0.080 ns
Routed utilisation  49.9%           50.3%
==================  ==============  ==============

Placement hold is the fast corner's before hold repair. The lower setup
margin at placement comes from the larger budgets, which leave the
partition less of the period on the state bus, the candidates and
``pix_abort``. The repair on the routed extraction changed no cell. The
sign-off run passed 29 groups with no item open:

.. code-block:: text

   SIGNOFF PASS trg_quadrant: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   figures: ... cell_area_um2=2.0237e+05 ... power_mw=15.888 period_ns=12.5
            setup_slack_ns=0.40072 hold_slack_ns=0.080306

The flat timing of both levels on this partition is in run record
top_route_9.
