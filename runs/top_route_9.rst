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

4 Sign-off of t24
=================

The last ECO's route ended without violation, and five antenna rounds
left no net over the rule. The second round stopped on a pin without an
access point (DRT-1231) and the stage's restart took up the wires of the
six nets at that pin and routed again, the first time that restart has
run. Sign-off then failed on ``electrical`` and ``clocks``:

.. code-block:: text

   FAIL  electrical   22 of 28 items passed
         fail slew/func/ss_100C_1v60: 45 pins over; worst u_cfg_nw.read_data[5]$_DFF_PN0_/CLK
              1.121 ns (at most 0.75), ANTENNA_ECO_1_29/DIODE 1.121 ns (at most 0.75)
   FAIL  clocks       19 of 24 items passed
         fail port_skew/func/ss_100C_1v60/clk: 1.3108 ns (at most 0.5),
              u_regfile.state_rdata[53]$_DFF_PN0_/CLK at 8.306, mean 6.996; 193 of 200 port
              registers over

The ``record`` group failed too, since t24's setup slack and excepted
endpoints differ from those of t22f in runs/signoff.csv, which a new
layout changes on purpose. The run gave 27 groups passed, setup met by
0.393 ns at the slow corner and hold by 0.045 ns at the fast one, in
every mode, with antenna, routing, DRC, LVS and IR drop clean, a cell
area of 303,920 um2 and 148.48 mW:

.. code-block:: text

   SIGNOFF FAIL kylite_trg (not signed off): 27 passed; failed: clocks, electrical, record;
           not applicable: frozen, rebuilt, levels, faults

The causes were read from the stage logs and sign-off's sink arrivals.

- Gated registers late. Before the last ECO the registers behind every
  clock gate of the configuration banks, the register file and the state
  memories stood 1.4 to 2.9 ns after the ungated registers at ss, against
  0.1 to 1.6 ns on t22f. The stage takes out the one delay cell ahead of
  each late gate (43 here), about 1 ns each, which balanced t22f but left
  t24's gates up to 2.3 ns late. The mean of all sinks moved from 6.41 ns
  (t22f) to 7.00 ns, and the ungated port registers of the ingress and
  merge, at 6.33 ns, fell more than 0.5 ns early. What made the gated
  branches later than on t22f, whose tree stage placed the same delay
  cells, was not found in this run.
- Clock slew. The first ECO moved ``u_cfg_nw.read_data[5]`` off its branch
  net to a leaf 1,492 um away (t22f's moves were at most 442 um), and its
  clock pin sees 1.121 ns, as do the two antenna diodes on that net. The
  other 42 pins are 40 antenna diodes and the inputs of two repeaters
  (``place16127``, ``place19223``), at up to 0.798 ns, on signal nets
  whose diodes came after the repair that kept slew inside its margin.

5 Flat timing of t24
====================

Flat timing of both routed levels (``scripts/flat_timing.py`` on t24's
sign-off netlist and parasitics, with q13's) met setup by 0.092 ns and
hold by 0.045 ns, and put five ports over their budgets by group:

.. code-block:: text

   corner mode        setup       TNS     hold       TNS  over  margin   skew  time
   slow   func        0.092     0.000    0.293     0.000     5   -1.45   1.63   181
   fast   func        4.789     0.000    0.045     0.000     5   -0.16   0.58   164

The ports over, per placement NW, NE, SW and SE, are given in the
following table against t22f, which was judged against 6.25 ns and a
minimum of zero.

==============  ===================  ==========================  ==========================
Port            Budget (ns)          t22f (ns)                   t24 (ns)
==============  ===================  ==========================  ==========================
``pix_valid``   7.00                 6.46, 7.33, 5.31, 4.91      8.45, 5.24, 2.27, 4.01
``pix_sof``     7.00                 6.33, 7.59, 4.49, 7.30      7.69, 5.58, 2.28, 3.71
``cand_list``   -0.25 (minimum, ss)  -0.14, -0.15, -0.09, 0.00   -1.15, -1.13, -0.46, -0.45
``scan_out``    0 (minimum, ff)      0.21, 0.21, 0.21, 0.21      0.13, 0.09, -0.06, 0.09
``st_wr_data``  0 (minimum, ff)      0.39, 0.03, 0.42, 0.18      0.35, -0.01, 0.49, 0.02
==============  ===================  ==========================  ==========================

``cand_hits`` and ``cand_track`` fall with ``cand_list``, to -1.09 and
-1.09 ns. Every other port, the state bus, ``cand_done`` and ``scan_in``
among them, met its budget by group in every placement, corner and mode.
The NE, SW and SE frame controls gained 0.9 to 3.6 ns, but the NW copy,
halfway between the west pin groups, went from 6.21 ns at the clock tree
to 8.45 ns routed. The candidates' minimum was not traced path by path.
Their top end includes the north and south merges' snapshot registers,
whose gates stood 1.0 and 1.3 ns late with no delay cell to take out
(section 4), which would give a fall of that size.

6 Left open
===========

The views, the own checks and a clean-checkout run were not made on t24,
since it did not sign off. Each of the following needs a new top build.

- Pull each frame-control copy beside its partition's pixel pins in the
  top's placement, since its timing sees the partition's setup and not
  the budget. The NW copy misses by 1.45 ns.
- Find why the gated branches of t24 are 1.4 to 2.9 ns late before the
  last ECO, and let that stage balance more than one delay cell. This
  also decides the candidates' minimum.
- Keep the first ECO from moving a register to a leaf more than a few
  hundred um away, and repair slew on nets whose diodes come later.
