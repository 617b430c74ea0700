..
   ----------------------------------------------------------------------
   top_route_15.rst                  First-ECO antennas and run c4
   ----------------------------------------------------------------------

==========================================================================
Run top_route_15: first-ECO antenna diodes, run c4
==========================================================================

1 Cause
=======

Run c3 (run record top_route_14) stopped in the first ECO's antenna
stage, whose full detailed route was still at 12 violations after more
than three hours. The stage checked the routed wires, which broke the
antenna rule on 611 pins of 598 nets, and then called ``repair_antennas``.
That command judges the global routes, not the wires, and it found 1,109
nets and inserted 3,835 diodes.

.. code-block:: text

   eco_antenna: 598 nets break the antenna rule after the ECO route
   [INFO GRT-0012] Found 1109 antenna violations.
   [INFO GRT-0015] Inserted 3835 diodes.

The violations of that route gathered in 50 um tiles at the corners of
the SE and NW frame-control copies (x 1,450 to 1,600 um, y 0 to 150 um,
and x 150 to 250 um, y 1,450 to 1,600 um), where the first ECO's route
had also spent most of its passes before it converged. The 12 that
remained were shorts and spacing on met1 and met2 between nets of
``u_ingress.g_frame[3]``, all within 30 um of (1,520, 100).

2 Fix
=====

The stage now puts one diode beside each pin that the check of the
routed wires names, with one free site on each side and every placed
cell held, and routes the whole top again on its guides, as before
(commit 98849f0). Four variants were routed from c3's first-ECO route,
which run c4 rebuilt byte for byte. Each started from the same database.

==================================  ========  ==================================
Variant                             Diodes    Violations after the passes
==================================  ========  ==================================
``repair_antennas``, full route     3,835     18,103 after 3, 3,022 after 9,
(c3)                                          12 after 40 and stalled
``repair_antennas``, diode nets     3,835     15,196 after 4, stopped
only
One per pin, diode nets only        611       8,502 after 6, stopped
One per pin, diode nets and every   611       13,983 after 5, stopped
net in the 9 congested tiles
One per pin, full route             611       970 after 9, 341 after 13
(the fix)
==================================  ========  ==================================

The partial routes were slower than the full one because the new wires
met the unchanged ones in the same congested corners. Each partial route
first stopped on two ``RESET_B`` pins without an access point (DRT-1231)
and went on once the nets at those pins were taken up.

3 Run c4
========

Run c4 is ``make signoff`` from a clean clone of commit 73dc1d2 with an
empty home folder on 14 cores. The clone took commit 98849f0 before the
top reached the first ECO's antenna stage, which is the only stage that
the commit changes. The partition and the top up to the first ECO's
detailed route were the same as run c3's byte for byte (the same
database checksums in the stage table). The run was stopped in the last
ECO's detailed route, which was not converging. The top as finished after
the first ECO was signed off on its own, in a folder of its own.

================================================  ==========================================
Step                                              Result
================================================  ==========================================
Partition sign-off                                ``SIGNOFF PASS``, 29 groups; setup
                                                  +0.401 ns at ss, hold +0.080 ns at ff,
                                                  IR drop 0.023%
First ECO, on the global route                    setup -1.20 ns (``scan_out[3]``), hold
                                                  -0.25 ns, 2 slew pins
First ECO's antenna stage                         598 nets over the rule, 611 diodes, full
                                                  route converged to 0 violations after 27
                                                  passes in 55 minutes; 308 nets over the
                                                  rule after it
Sign-off of the first finish                      ``SIGNOFF FAIL``; see below
Last ECO, repair on sign-off's parasitics         ``scan_tail`` took 12 repeaters off
                                                  ``scan_out[3]`` (-1.194 ns) and 11 off
                                                  ``scan_out[6]`` (+0.170 ns); setup
                                                  +0.10 ns and hold +0.05 ns after repair,
                                                  2,178 changed nets
Last ECO, detailed route of the changed nets      43,602 violations after the first pass,
                                                  24,627 after five; stopped
================================================  ==========================================

The sign-off of the first finish failed on the following five groups,
and passed the other 25, LVS, crossings (12 items), the bench, gate-level
simulation and IR drop among them.

.. code-block:: text

   FAIL  antenna      nets: 308 nets break an antenna rule
   FAIL  electrical   slew/func/ss_100C_1v60: 20 pins over; worst ANTENNA_ECO1_1_99/DIODE 0.9407 ns
   FAIL  slack        setup/func/ss_100C_1v60: -0.19176 ns, u_regfile.state_wdata0[10] to
                      u_state_sw.g_half[0].din0_q[10]
                      output_setup/func/ss_100C_1v60: -1.1937 ns, u_state_se.st_rd_data[31] to scan_out[3]
                      hold/func/ss_100C_1v60: -0.26802 ns, u_ingress.pix_data[56] to u_quad_ne/pix_data[24]
                      setup/capture/ss_100C_1v60: -39.066 ns, scan_en to u_apb.apb_prdata[14]/SCE;
                      467 of 12848 endpoints miss
   FAIL  clocks       port_skew/func/ss_100C_1v60/clk: 2.051 ns, u_state_se.st_rd_data[31] at 9.137, mean 7.085
   FAIL  record       setup_slack_ns: -39.066, recorded as 0.35946 (within 0.25), and 5 more

The last ECO exists to mend the first four (diodes in rounds, slew,
``scan_tail``, port balance and hold on sign-off's parasitics), as it
did on run t32. The ``scan_en`` misses in ``capture`` are not
in its reach, and are the following.

- ``scan_en`` reaches its loads through one chain of about 50 buffers
  (``place22127`` to ``place21988``) that placement's repair strung up,
  behind two hold delay cells. The chain
  takes 33 ns, so the last ``clk`` scan flops see ``scan_en`` 60.47 ns
  after the launching edge against 55.01 ns required: -5.46 ns. The
  flow's own ``func`` constraints cut setup from ``scan_en``, so no
  repair ever saw a required time on this net.
- The 91 ``pclk`` registers see ``scan_en`` under the ``clk`` to ``pclk``
  maximum delay of 12.5 ns, since its input delay is given against
  ``clk``: -39.07 ns. The constraint does not give the settling time
  that the integration notes state for these registers.

4 The last ECO's route
======================

The incremental routes of this top converge far more slowly than full
ones. The last ECO's route of 2,178 changed nets began with 43,602
violations. On the first-ECO result, an antenna round that routed only
the 308 nets of its 310 diodes began with 10,886 (21,603 with
``repair_antennas``' diodes) and kept about 5,600 after seven passes. The violations gather
at (1,500, 50) to (1,550, 150) um, south-east of the partition cluster,
where the configuration registers of the SE partition (``u_cfg_se``) and
the SE frame-control copy stand. The cell area in the 50 um tile from
(1,500, 50) grew through the flow as the following table gives; the
next densest tile ends at 77%.

==========================  ===========  =================================
Database                    Cells        Added in the tile
==========================  ===========  =================================
Placement                   65.7%
Clock tree                  83.9%        eight ``clkbuf_16`` of the
                                         ``u_cfg_se`` gated trees, five of
                                         them roots of PMT clocks, beside
                                         four of their gates
First ECO                   94.0%        23 hold delay cells
First ECO's antenna stage   94.3%        3 diodes
==========================  ===========  =================================

A full route rebuilds that corner from its guides and converges; a
partial one keeps the unchanged wires round it and does not.

5 Left open
===========

- The top is not signed off on the repaired RTL. The last ECO's route
  did not end, so the last ECO's antenna, slew and port-balance figures
  and the top's views, flat timing and own checks on this RTL do not
  exist.
- ``scan_en`` in ``capture`` misses by 5.46 ns at the ``clk`` scan flops
  and by 39.07 ns at the ``pclk`` registers (design review V2). It needs
  a required time in the flow and a constraint for the ``pclk``
  registers. Two forms were tried on the first finish with
  ``--only slack,constrained,exceptions,sdc``. A false path for
  ``scan_en`` between the clocks left the crossing without a bound
  (``constrained`` failed), and a 50 ns maximum delay from ``scan_en`` to
  ``pclk`` is beyond the specification's 12.5 ns limit on maximum delays
  (``sdc`` failed). Neither was kept.
- The SE corner's density is the cause of the slow incremental routes.
  The gated clock roots and the hold cells need room there before the
  first ECO's route, which means a new top layout.
- The two ``RESET_B`` pins that every incremental route of this top
  stopped on first (DRT-1231) have no diode beside them. Their cells
  abut a tap cell on the left.
