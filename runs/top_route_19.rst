..
   ----------------------------------------------------------------------
   top_route_19.rst                  Run c8 on partition q16
   ----------------------------------------------------------------------

==========================================================================
Run top_route_19: the top on the mended RTL and partition q16, run c8
==========================================================================

1 Set-up
========

Run c8 is the top on the RTL that carries the mend of the APB handshake
(design review, findings V1 to V4), built from synthesis on the views of
partition run q16 (run record quadrant_route_6), whose abstract states
antenna figures that hold with the partition's own metal. The SRAM's
abstract is the kit's with an ANTENNAGATEAREA of 0.06 um2 on every input
pin, which the kit's omits. Every stage ran on 12 threads.

The run was started with ``make signoff-top`` on the flow of commit
b4a0819. Its last ECO was stopped in its route and started again from
its saved input, with the same parasitics. Three faults of the flow stopped it later, each mended
by a commit, after which the run went on from the stage that had
stopped:

- commit 1f298fd: the last ECO's first antenna round stood at 5,613
  violations, and the rounds are off by default;
- commit 7594c33: the touch-up stopped on a slew violator at a bit of a
  partition's bus pin, which it could not find by name;
- commit 9687278: the touch-up held a new cell that had taken the name
  of a cell taken out, off the sites.

The touch-up then stopped in its route, and the run ends at the finish
after the last ECO (section 2).

2 Stages
========

The stages after the clock tree are given in the following table.
Antenna nets are OpenROAD's check of the top's own metal; a dash marks
a figure that the stage did not measure.

==================================  ===========  ============  ================================
Stage                               Route        Antenna nets  Note
                                    violations
==================================  ===========  ============  ================================
Global route, its antenna repair    --           1,290, 591    check of the global routes
First ECO, its route and round      0            698, 296      the first finish
Last ECO, route of the whole top    0 after 22   254           the second finish, the layout
                                    passes                     of record
Antenna round 1 of the last ECO     5,613        50            stopped; off since 1f298fd
Touch-up on sign-off's parasitics   6,097 at     --            stopped
                                    try 3
==================================  ===========  ============  ================================

- The last ECO, on sign-off's parasitics of the first finish, split 152
  nets over the antenna rule on its input route and put 457 diodes
  beside pins of 448 nets, legalised 1,086 new or resized cells and
  routed the whole top again: 29,741 violations after its first pass,
  none after its 22nd. Its repair left setup +0.57 ns and hold +0.15 ns
  by the flow's estimate.
- Its first antenna round put 258 diodes beside pins of 250 nets. The
  route of the nets that they join stopped on ``RESET_B`` of
  ``u_merge_south.east_snap_list[44]`` and
  ``u_state_nw.chain_data_out[55]``, then of ``u_cfg_se.cfg_offset[25]``,
  none of them with an access point (DRT-1231); its third try stood at
  5,613 violations, 5,196 of them shorts, from its 11th pass to its 60th.
  The second round (46 diodes) left 35 nets over the rule and the same
  violations, and the stage was stopped in its clean-up. The rounds are
  off by default since commit 1f298fd, and the run went on from the last
  ECO's route.
- The touch-up split 69 antenna nets, put 327 diodes beside pins of 319
  nets and routed 378 changed nets. Its route stopped on the same three
  ``RESET_B`` pins, and its third try began at 6,097 violations and rose
  to 8,550 in its first pass; it was stopped there.

3 Antenna with the macros' metal and gates
==========================================

``scripts/antenna_gds.drc`` measured the GDS at each finish, flat, with
the metal and gates inside the partitions, the SRAMs and the cells. The
results are given in the following table, beside OpenROAD's check of
the top's own metal on the same database.

=========================  ============  ======================================  =========
Database                   OpenROAD,     GDS with the macros' metal and gates    Time
                           nets          (met1, met2, met3, met4, via4)
=========================  ============  ======================================  =========
First finish               296           259 (45, 72, 101, 40, 1)                1,120 s
Last ECO's finish          254           239 (34, 71, 119, 14, 1)                1,136 s
=========================  ============  ======================================  =========

Each GDS run had 3 threads; ``make antenna-gds-top`` on the last ECO's
finish gave the same 239 places in 1,051 s. No violation lies on li1, mcon or met5 or on
the cuts below via4. Of the 259 markers of the first finish, 255 lie
outside the partitions and SRAMs and 4 over ``u_quad_nw``; those of the
last ECO's finish were not located. Which nets the markers belong to was
not traced, so the two counts are not compared net by net.

4 Sign-off
==========

The finish after the last ECO was signed off twice on the same files.
The first run, before ``signoff/pending`` and runs/signoff.csv held run
c8's items and figures, failed ``slack`` and ``clocks`` only on the
pending rows of run c6, under which nothing failed, and left
``antenna``, ``electrical`` and ``record`` open. The second, with
``signoff/pending`` holding the two rows of c8 and runs/signoff.csv its
figures, ended as follows:

.. code-block:: text

   SIGNOFF OPEN kylite_trg (not signed off): 28 passed; open: antenna, electrical; not applicable: frozen, rebuilt, levels, faults
   figures: ... cell_area_um2=2.8539e+05 wire_length_um=3.2689e+06 power_mw=148.85 period_ns=12.5
            setup_slack_ns=0.39682 hold_slack_ns=0.097769 timed_endpoints=39013

Its figures are given in the following table.

==========================  ==============
Figure                      c8
==========================  ==============
Setup WNS, ss (ns)          +0.397
Hold WNS, worst corner (ns) +0.098
Port register skew (ns)     0.463
Clock pin slew (ps)         133
Cell area (um2)             285,387
Wire length (um)            3,268,896
Power (mW)                  148.853
Static IR drop              0.43%
Synthesised cells           9,562
Timed endpoints             39,013
Mutants, all and control    30 of 30, 19 of 20
==========================  ==============

``antenna`` names 254 nets, the worst ``_00328_`` at ``place16202/A``,
1186 on met3 against 400. ``electrical`` names 12 pins over the 0.75 ns
slew limit at ss in each mode, the worst ``place15130/A`` and the diode
``ANTENNA_ECO1_1_109`` on its net at 0.801 ns; tt and ff pass. The
surviving control mutant of the top is mutant 96 of the partition's
state buffer (``stage2_valid`` stuck at 1 into ``corner_pers``).

5 Left open
===========

- The top is not signed off: 254 nets over the antenna rule on the top's
  own metal and 239 places on the GDS with the macros' metal and gates,
  and 12 pins over the slew limit at ss. The antenna rounds and the
  touch-up, which would repair them, stop on register ``RESET_B`` pins
  without access point, and their routes then do not converge; the
  cause of the thousands of violations after those stops was not found.
- Run c8 was not built by one ``make signoff`` from a clean checkout,
  and no clean-checkout run of this commit was made.
- Flat timing with extracted parasitics across both levels, the budgets
  against it and the hand-off views were not run on c8, nor were the own
  checks other than the GDS antenna checks.
- The last ECO's log, ``5_6_eco_final.log``, was written over by the
  touch-up, which has the same name; the figures of the last ECO above
  are from the run's console output.
