..
   ----------------------------------------------------------------------
   top_route_9.rst                   Top on the budgets by group
   ----------------------------------------------------------------------

=============================================================
Run top_route_9: run registers and budgets by group, t23, t24
=============================================================

1 Causes and changes
====================

Flat timing of run t22f met setup and hold across both levels but put 11
partition ports over a single budget of 6.25 ns (run record
clean_checkout_1, section 4). Two changes answer it (design review L16).

- Each frame-control copy of the ingress holds its own ``run`` register,
  loaded by the control write together with the register file's ``run``
  (specification, section 5.1). On t22f the NE frame controls started at
  the register file's ``run``, crossed the die through 11 repeaters and
  reached the NE pins 1.34 ns over the budget. The copies change no cycle
  of behaviour: the top bench passed 16 of 16 runs with a latency of 23
  cycles, and the sign-off mutant sample caught every mutant but the
  control survivor 96 of earlier runs.
- The partition's budgets are set by group (specification, section 7.4):
  9.25 ns for the state requests, 8.00 ns for the state read data,
  9.00 ns for the candidates with a minimum of -0.25 ns, 8.50 ns for
  ``scan_in`` in ``func`` and 25 ns in the test modes, 7.00 ns for
  ``pix_valid`` and ``pix_sof`` and 6.50 ns for ``pix_abort``. The
  partition was rebuilt on them as run q13 (run record
  quadrant_route_5).

The top's flow now runs on 8 threads instead of 4, fixed in
``flow/kylite_trg/top.mk`` so that a run repeats.

2 Run t23
=========

Run t23 built the top with the ``run`` registers on the views of q11, to
its clock tree, and timed both levels flat there on placement parasitics
(``make flat-timing-dev``). It was judged against the first budgets by
group, which still held the frame controls to 6.25 ns. The frame
controls' slow maximum in ``func``, per placement, is given in the
following table beside t22f's routed figures.

==============  ==========================  ==========================
Port            t22f, routed (ns)           t23, clock tree (ns)
==============  ==========================  ==========================
``pix_valid``   6.46, 7.33, 5.31, 4.91      6.21, 4.74, 2.06, 3.54
``pix_sof``     6.33, 7.59, 4.49, 7.30      6.17, 5.55, 1.99, 3.47
``pix_abort``   5.60, 6.47, 4.81, 4.39      5.72, 3.98, 1.79, 3.54
==============  ==========================  ==========================

NE, SW and SE gained 1.1 to 3.8 ns, but NW kept 6.21 ns, 0.04 ns inside
6.25 ns before routing. Its copy stood at (46, 731), halfway between the
two groups of west pins whose ``valid`` and ``sof`` every copy registers
(y = 19 to 139 um and 1490 to 1576 um), 750 um below the NW partition's
pixel pins. The top's timing sees the partition's own setup at those
pins, not the budget, so nothing draws the copy nearer. The frame
controls therefore got the budgets of section 7.4, and t23 went no
further. Every other port met its maximum. Four fell below their
minimum, ``st_rd_data`` at NE by 0.41 ns at the slow corner and 0.11 ns
at the fast one, and ``st_rd_en``, ``st_wr_data`` and ``scan_out`` by up
to 0.04 ns at the fast one, since the top's hold is repaired after the
clock tree.

3 Run t24
=========

Run t24 is the whole top on the views of q13, built with the targets of
``make signoff`` after the partition's sign-off, from a clone of commit
7f8ea14. Its stages are given in the following table, beside t22f, whose
clean-checkout rebuild ran on 4 threads.

=========================  ======================  ======================
Stage                      t22f                    t24
=========================  ======================  ======================
Placement setup, ss        +2.134 ns (t18)         +0.382 ns
Global route overflow      0                       0
ECO on the global route    +0.25 ns, +0.14 ns      +0.04 ns, -0.05 ns
ECO detailed route         0 violations, 68 min    0 violations, 32 min
Nets over the antenna      247 after the last      640 after the ECO
rule                       ECO's route             route, 194 after one
                                                   round
Last ECO, sign-off         +0.06 ns, +0.05 ns      +0.17 ns, +0.05 ns
parasitics
=========================  ======================  ======================

The ECO rows give setup at the slow corner and hold at the fast one,
after each stage's repair. The last ECO took 43 delay cells out ahead of
late clock gates and left 237 nets over the antenna rule after its
route.
