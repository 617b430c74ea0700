..
   ----------------------------------------------------------------------
   top_route_18.rst                  Last ECO, touch-ups and run c7
   ----------------------------------------------------------------------

==========================================================================
Run top_route_18: clock splits, touch-ups on sign-off's parasitics, run c7
==========================================================================

1 Causes
========

Run c6 (run record top_route_17) left five groups of sign-off open. Its
database and reports gave these causes.

- Clock pin slew at tt, 198 ps against 150 ps on 223 pins. The first
  ECO's long-leaf stage had put one ``clkbuf_8`` at the centre of each
  photomultiplier gate's registers: 11 to 17 clock pins spread over up
  to 160 x 95 um, 0.08 to 0.10 pF, 0.24 to 0.33 ns at ss.
- Slew at ss, 16 pins. Ten were the loads of one net of the clock-gate
  tree, ``clknet_1_1_0_clk_top_net``, 2,452 um long, with one load
  1,230 um from its ``clkbuf_16``; the others were repeater inputs on
  nets of 1,600 to 2,074 um routed round the partitions, which the
  last ECO's repair did not buffer.
- Hold at tt and ff (-0.101 and -0.092 ns) on paths into
  ``u_cfg_nw.read_data``, whose clock comes 1.2 ns after that of the
  photomultiplier registers; the repair had left them +0.05 ns at ff
  and the route of the whole top that follows it took 0.14 ns.
- Setup, -0.041 ns on one endpoint; the repair had left +0.18 ns.
- Antenna, 320 nets. 154 of them had been over the rule on the last
  ECO's input route as well; 127 of the 334 pins had a side-area ratio
  over 2,600, where one diode raises the limit from 400 to about 2,774
  (the kit's table for the diode's 0.435 um2).

2 Changes
=========

- ``clock_split.tcl`` (commit f03c951, 20e9d29): clock tree nets with a
  load over ``ECO_FINAL_CLOCK_NET_SLEW`` at ss get a ``clkbuf_16``
  halfway to their loads beyond 400 um; register leaves over 0.21 ns at
  ss are split into groups of at most 8; a register more than 250 um
  from its leaf gets a ``clkbuf_4`` below the leaf.
- Last ECO (commit f03c951): setup and hold margins 0.1 and 0.15 ns;
  nets left over the slew limit are split; every pin over the antenna
  rule on the input route gets a diode before the route, and its net is
  split first where its ratio is over 2,400.
- ``eco_split_net`` (commit 20e9d29) puts its buffer halfway along the
  route, found by shortest paths on the wire's points.
- Antenna rounds leave nets that reach a register reset pin, on which
  the rounds of runs c5 and c6 stopped with DRT-1231, and run two rounds
  by default.
- Touch-up (``eco-top-touch``, commits 20e9d29 to f15b9c4): the last
  ECO once more on sign-off's parasitics of the finished top, routing
  only the nets that it changes; reset nets and their drivers are held;
  late port registers get a ``clkbuf_8`` leaf of their own
  (``port_balance_split_late``); a run's own clock edits are read from
  ``ECO_FINAL_EDITS``.

3 Stages of run c7
==================

Run c7 starts from run c6's databases up to its first finish (the first
ECO's route, ``5_5_eco1_routed.odb``) and sign-off's parasitics of that
finish, with the partition of run c4, whose inputs these commits do not
change. Every stage ran on 8 or 10 threads. The stages and their
sign-off figures are given in the following table. Setup is ``func`` at
ss, hold the worst corner's, port skew at ss; a dash marks a stage that
was not signed off.

=====  ===================================  =======  ========  ========  =======  =========  ========  =======
Stage  Made by                              Antenna  Slew pins Setup     Hold     Port skew  Clock     Commit
                                            nets     at ss     (ns)      (ns)     (ns)       slew, tt
=====  ===================================  =======  ========  ========  =======  =========  ========  =======
c7a    last ECO, route of the whole top     230      13        met       -0.030   0.551      1 pin     f03c951
c7r    two antenna rounds on c7a            21       9         met       -0.055   0.624      met       f03c951
c7t    touch-up 1 on c7r, no round          22       0         -0.294    met      0.568      met       20e9d29
c7u    touch-up 2 on c7t                    5        0         met       met      0.530      met       f2b2067
c7v    touch-up 3 on c7u, windows 0.35      0        0         met       met      0.679      met       f2b2067
c7w    touch-up 3 on c7u, clk_route_7 back  1        0         met       met      met        met       f15b9c4
c7x    touch-up 4 on c7w                    see 4    see 4     see 4     see 4    see 4      see 4     f15b9c4
=====  ===================================  =======  ========  ========  =======  =========  ========  =======

- c7a: the clock splits added two ``clkbuf_16`` on ``clknet_1_1_0`` and
  30 cells on 29 leaves; 122 nets were split and 413 diodes placed for
  the 285 nets over the rule on the input route; the route of the whole
  top went from 28,202 violations to none. Of the 230 nets over the
  rule after it, 11 had been over on its input. Its worst slew, 1.381
  ns at ss, was a net split at the point as far from its driver as
  from its load in a straight line, on a route of 1,869 um round the
  partitions, which led to the route-length midpoint of commit 20e9d29.
- c7r: the rounds took 230 nets to 41 and 21; each route ended at none.
- c7t: the first touch-up's port balance hung ``clk_route_7`` on the
  net of ``clkbuf_3_0_0_clk_top_net_regs``, and the 820 um of wire that
  this added slowed that net's other branch by 0.38 ns; a path from
  ``u_state_nw.init_active`` to ``u_ingress.idle`` lost 0.3 ns against
  the repair's estimate. Its antenna rounds stood at 311 shorts of diode
  nets in the west strip, where its own route of 599 changed nets had
  ended at none, so the stage was finished without a round.
- c7u: the route of 96 changed nets stopped on ``RESET_B`` of
  ``u_ingress.g_frame[1].prime_left[0]``, whose nets were all unchanged
  (DRT-1231); the fall-back stood at 656 violations and the clean-up of
  ``eco_final_antenna.tcl`` ended at none.
- c7v and c7w: two variants of the third touch-up. With the port
  balance acting from 0.35 ns, c7v's late-register leaves made port
  skew worse (0.679 ns); c7w put ``clk_route_7`` back
  (``touch_c7.tcl``) and acted only beyond 0.45 ns.
- c7x: a diode for the one clock net over the rule, with the port
  balance only beyond 0.5 ns and the gate balance beyond 0.3 ns.

Sign-off runs c7a, c7t (as c7t3), c7u and c7w passed ``drc``, ``lvs``
and ``routing``; c7r and c7v were stopped before DRC.

4 Sign-off of c7x
=================

Sign-off of c7x, with an empty pending list and the partition's own
sign-off report of run c4 beside it, ended in ``SIGNOFF PASS`` with 29
groups passed. Its figures are given in the following table.

==========================  ==============
Figure                      c7x
==========================  ==============
Setup WNS, ss (ns)          +0.280
Hold WNS, worst corner (ns) +0.081
Cell area (um2)             292,389
Wire length (um)            3,258,920
Power (mW)                  148.676
Synthesised cells           9,562
Timed endpoints             39,040
==========================  ==============

5 Left open
===========

- Run c7 was not built from a clean checkout. It starts from run c6's
  stages, and its touch-ups ran on successive commits, the third with
  the run's own clock edit (``touch_c7.tcl``). Its databases were not
  kept.
- The antenna rule was judged only by OpenROAD's check on the top's own
  metal. The partition's abstract then stated the diffusion of every
  port's driver and diodes whatever the layer at which they join the
  port net, and none of the partition's own metal, so nets across the
  partition's edge went unchecked with the metal inside it. The GDS of
  c7x was not measured with the metal and gates inside the macros.
- Flat timing and the hand-off views were not run on c7x.
