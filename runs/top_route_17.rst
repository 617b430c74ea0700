..
   ----------------------------------------------------------------------
   top_route_17.rst                  Snapshot index copies and run c6
   ----------------------------------------------------------------------

==========================================================================
Run top_route_17: snapshot index copies, tree leaves, run c6
==========================================================================

1 Causes
========

Run c5 (run record top_route_16) left five groups of sign-off open or
failing, with these causes read from its database and reports.

- Setup, -1.221 ns at ss on 21 endpoints of ``u_merge_south.snap_data``.
  The register file's one copy of ``snap_entry`` was decoded once for
  both merge pairs. The decode stood beside the north pair, so the south
  pair's selects ran from the register at (1,627, 160) um to the north
  edge of the cluster and back down the west edge, through 14 repeaters.
- Clock pin slew at tt, 184 ps against 150 ps on 139 pins. The
  photomultiplier gates drove their 16 registers on one net of up to
  210 um after ``gate_leaves.tcl`` had taken their builder trees down.
- Slew at ss, 0.868 ns against 0.75 ns, on the loads of one net of the
  clock-gate tree. ``split_far_gates`` had put the leaves of two far
  gates beside the gates and fed them from that net, 1,000 um away.
- Routing and LVS, two met2 shorts of one repeater net against the NW
  partition's edge after the last ECO's full route.
- Antenna, 340 nets. The last ECO's rounds, which ran
  ``repair_antennas`` on the global routes, had not been run.

2 Fixes
=======

- RTL (commit 49e2d6a): each merge pair has its own kept copy of
  ``snap_east``, ``snap_sum`` and ``snap_entry``.
- Tree stage (commits 8099113, fdc4fc7 and 162e788): a collapsed gated
  tree gets one ``clkbuf_8`` at its registers' centre, and a far gate's
  own leaf stands halfway from the nearest leaf.
- Last ECO (commits eb45513, 85ba25c and 4e53c47): antenna rounds put a
  diode beside each failing pin and route only the diode nets, the nets
  that the router's last report names are routed again, and violations
  are read from the router's last pass. The rounds and the slew round
  are off by default, for the reason in section 4.
- Bench (commit 22a7b4b): a sweep in ``resets_core`` asserts ``rst_n``
  20 ps after the ``pclk`` edge that ends a write's setup phase and
  releases it 20 ps before a ``clk`` edge. It catches the one mutant of
  the top that survived run c5's sign-off (design review, section 3).

3 Antenna rounds on run c5
==========================

Two variants of the last ECO's antenna rounds were run on run c5's
last-ECO route (340 nets over), on 8 and 6 threads.

==================================  ========  ==============================  ================
Variant                             Diodes    Route, violations by pass       Nets over after
==================================  ========  ==============================  ================
``repair_antennas`` on the global   3,212     10,802, 2,356, 2,144, 1,065,    stopped
routes, diode nets routed                     832, then 684 after the 9th
One diode beside each failing pin,  357       4,556, 745, 608, 108, 77, 75,   93, 68, 59 after
diode nets routed                             then 0                          rounds 1 to 3
==================================  ========  ==============================  ================

Of the 93 nets over after the first round, 92 were over before it, and
all 68 after the second were over after the first. A failing pin is
typically the input of a small cell at the end of a long met1 wire (side
area ratio 557 against 400), which the diode beside it joins from
another layer. The slew round of commit 10ba2a3 on the third round's
result split the 59 that were left and one slew net, and left 3 nets
over; its routes ended at 4 to 13 violations, all of one repeater net
routed through the NW partition's edge.

4 Run c6
========

Run c6 is the top from commit 8099113 on 8, 10 and 14 threads, with the
partition's databases, views and sign-off of run c4 copied in: no input
of the partition changed. The tree stage took ``gate_tree.tcl`` of
commit fdc4fc7 and ``gate_leaves.tcl`` of commit 162e788, and the last
ECO the scripts of commit 85ba25c with two antenna rounds.

The first antenna round's route stopped on the ``RESET_B`` pins of three
registers without access point (DRT-1231). With their cells' nets taken
up, reset nets among them, it stood at 6,028 violations from its sixth
pass to its 64th, and the clean-up then stopped on a net marked
``dont_touch``. A second start, which took out the two diodes beside the
first such register, stopped on the same pin. The last ECO's route of
the whole top, saved before the rounds, was then taken on without any
round (``ECO_FINAL_ANTENNA_ROUNDS=0``), filled by
``eco-top-final-fill``, finished and signed off. Commit 4e53c47 makes
that the default.

The stages compare with run c5 as the following table gives.

==========================================  ====================  ====================
Step                                        c5                    c6
==========================================  ====================  ====================
Placement, setup / hold func at ss          +2.008 / +0.506 ns    +0.846 / +0.472 ns
Hottest 50 um tile after the tree stage     69.9% (1,500, 50)     78.1% (500, 50)
First ECO on the global route, setup        -0.91 ns              +0.31 ns
First ECO, hold after repair                +0.15 ns              +0.14 ns
First ECO's antenna stage                   298 nets over         285 nets over
First finish on sign-off's parasitics       -1.52 / +0.08 ns      +0.04 / +0.06 ns
Last ECO after repair, setup / hold         -1.32 / +0.05 ns      +0.18 / +0.05 ns
Last ECO's full route                       2 violations          0 violations
==========================================  ====================  ====================

Sign-off of run c6, with the testbench of commit 8099113, gives
``SIGNOFF FAIL`` with 23 groups passed, among them DRC, crossings (13
items), the bench, gate-level simulation, equivalence, IR drop, ``sdc``,
``constrained``, ``exceptions`` and ``mutants`` (with mutant 8 still a
survivor on that testbench). The groups that did not pass give the
following lines.

.. code-block:: text

   OPEN  antenna      nets: 320 nets break an antenna rule: _00271_ on met2 at
                      place16897/A (ratio 696.59, at most 400.00) and 319 more
   OPEN  electrical   slew/func/ss_100C_1v60: 16 pins over; worst place17638/A 1.239 ns
                      (at most 0.75), ANTENNA_ECO1_1_381/DIODE; 2 pins over at tt
   OPEN  slack        setup/func/ss_100C_1v60: -0.040862 ns, u_regfile.state_addr[6] to
                      u_ingress.g_frame[0].run; 1 of 9189 endpoints miss
                      hold/func/tt_025C_1v80: -0.10149 ns, u_cfg_nw.g_pmt[8].offset_q[4]
                      to u_cfg_nw.read_data[13]/SCD; 4 of 9117 endpoints miss
                      hold/func/ff_n40C_1v95: -0.091816 ns, the same path; 7 miss
   OPEN  clocks       slew/func/tt_025C_1v80: 198.45 ps (at most 150),
                      u_cfg_ne.g_pmt[0].offset_q[7]/CLK; 223 of 3666 pins over
   FAIL  routing      pending/*: nothing fails under the pending row kylite_trg:routing
   OPEN  lvs          inside/trg_quadrant: no subcircuit trg_quadrant in trg_quadrant.v
   OPEN  record       13 of 17 items passed

The ``routing`` failure is the pending row of run c5's shorts, which
this route no longer has. The ``lvs`` item failed because the partition's
sign-off report of run c4 had not been copied into run c6's build
folder, so the partition was neither a passed black box nor compared.
With it copied, ``signoff run --only lvs,levels`` in a folder of its own
passed 11 of 12 items, the twelfth being run c5's pending row for the
shorts (``nothing fails under the pending row kylite_trg:lvs``). Port
register skew, which failed on run c5 at 1.209 ns, passes.

5 Left open
===========

- Antennas: 320 nets. Rounds routed on the diode nets alone stop on
  register reset pins without access point, and one diode beside a pin
  does not mend a long met1 wire that joins the pin away from it.
- Clock pin slew at tt is worse than run c5's: one ``clkbuf_8`` at the
  centre of a photomultiplier gate's 16 registers does not keep them
  within 150 ps. Two leaves, or a ``clkbuf_16``, were not tried.
- Hold at tt and ff on scan-shift paths into ``u_cfg_nw.read_data``, and
  setup of 0.041 ns on the NW frame-control copy's ``run`` register,
  which placement already gave the least slack (+0.846 ns).
- The slew at ss on the inputs of a repeater whose net carries the first
  ECO's antenna diodes.
- The hottest tile after the tree stage moved to the SW configuration
  bank (78.1%), where five delay cells ahead of the photomultiplier
  gates stand beside their four leaves.
- The top's views, flat timing and own checks were not run on this RTL,
  and ``runs/signoff.csv`` still holds run t32's figures.
