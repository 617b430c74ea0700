..
   ----------------------------------------------------------------------
   top_eco_1.rst                     ECO rounds on the routed top
   ----------------------------------------------------------------------

=========================================
Run top_eco_1: ECO on the routed top, t13
=========================================

1 Set-up
========

Run t13 starts from the detailed route of run t12 (``5_2_route.odb``)
and repairs it by the ECO stages of the top flow (``make eco-top``), in
rounds that each read the last round's detailed route. Each round was
judged by ``signoff run --only slack,clocks,electrical`` on its detailed
route, before fill, with the partition's views of run q10 (6 to 7
minutes on 4 cores). The rounds and their settings are given in the
following table.

=====  ===================  ==================================================================
Round  Parasitics           Edits
=====  ===================  ==================================================================
1      global route         3 register clock pins from branch nets to leaves, 21 clock
                            buffers on long leaves, 3 ahead of early port registers;
                            repair with 20% slew margin, 0.2 ns setup and 0.3 ns hold margin;
                            incremental global route, detailed route of every net on the
                            guides
2      extraction, OpenRCX  the delay cell ahead of the top root taken out (1.41 ns), 55
       maximum and minimum  ``clkbuf_16`` repeaters on long clock nets, 4 leaf buffers; repair
                            with 0.1 ns margins; a new global route and detailed route
=====  ===================  ==================================================================

2 Result
========

The figures of the sign-off checks on each round's detailed route are
given in the following table, at the slow corner where no corner is
named.

=================================  ===============  ===============  ===============
Figure                             t12              Round 1          Round 2
=================================  ===============  ===============  ===============
Setup WNS                          -5.53 ns         -1.659 ns        -11.867 ns
Setup endpoints missing            160              34               250
Hold WNS, worst corner             -0.88 ns         +0.201 ns        -0.157 ns (tt)
Pins over the slew limit           1,371            301              561
Port registers over 0.5 ns         10               1                0
Clock pins over 150 ps, typical    61               5                0
Nets over the antenna rule         1,365            1,268 (router)   1,278 (router)
=================================  ===============  ===============  ===============

Round 1 cleared the detoured nets of t12 and the hold of the candidate
registers. Its worst setup path runs from the ingress's ``valid_q`` to
the NW partition's ``pix_valid`` through 8.3 ns of repeaters, launched
by top registers that the routed tree clocks 1.2 ns after the
partitions' registers: the global route had read this path as met. The
slew misses left are the clock nets of the clock-gate tree and of the
entry buffer, which reach 1.55 ns at the slow corner, and about a
hundred data nets that the global route read at half their extracted
slew.

Round 2 balanced the top's tree against the partitions and cleared every
clock check, but its new global route detoured other nets across the die,
which its repair had estimated without wires: the worst path, from the
register file's ``state_addr`` to ``pmt_write``, misses by 11.9 ns, and
its repeaters drive up to 860 fF. The detailed route reached 0
violations in both rounds. Antenna repair on the detailed wires of
round 2 placed 3,821 diodes, and its detailed route stopped at once on a
register pin left without an access point (DRT-1231); antenna repair on
its global routes, and an incremental global route of its new clock
nets, did not end within 15 minutes. Both rounds were therefore kept
without antenna repair.

A third round with the first round's settings on the second round's
route read -8.31 ns with the global route's parasitics, and its setup
repair stopped at -2.29 ns on the register file's ``pmt_write``, because
the detours of the new global route stand whatever the repair buffers.
It was stopped before its detailed route, and round 1 was kept: its
detailed route was filled and streamed to GDS as the routed top of t13,
and the top flow's ``eco-top`` runs that round alone.

The ECO's repair also buffered the driver chains of the SRAM address
pins, whose nets lose their dont-touch marks before detailed routing:
the routed floorplan check finds 79 of 128 address pins without their
own register and ``inv_16`` within 20 um.
